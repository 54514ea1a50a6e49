# Session setup of every OpenROAD stage: views, the starting design and the cells that repair must not pick

source [file join [file dirname [info script]] platform.tcl]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)

# Slow corner, the cells first so that the session's units are ps and fF
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $macro_lib

# The synthesized netlist, or the database of the stage before
if {$start eq "synth"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_verilog $build/synth/$design.v
  link_design $design
} else {
  read_db $build/$start/$design.odb
}

set_dont_use [get_lib_cells $::env(SYNTH_DONT_USE)]
