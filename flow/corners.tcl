# Session setup of the back-end stages: the corners in $corners, the database of the stage before

source [file join [file dirname [info script]] platform.tcl]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

# Liberty by corner, the cells first so that the session's units are ps and fF
source $platform_dir/liberty_suppressions.tcl
# The releases are the platform's own. The fast corner also holds a later release of some RVT cells,
# which would give them two views.
set corner_tags {slow SS typical TT fast FF}
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt $::env(SYNTH_VT) {
    dict for {group release} $releases {
      read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib*]
    }
  }
  read_liberty -corner $corner $macro_lib
}

read_db $build/$start/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
