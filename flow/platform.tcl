# ASAP7 views, read where the platform keeps them

set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_lef $platform_dir/lef/$::env(MACRO_MASTER).lef
set macro_lib $platform_dir/lib/NLDM/$::env(MACRO_MASTER).lib

# Cell views by threshold voltage, slow corner
set vt_tags {LVT L RVT R SLVT SL}
set cell_lefs {}
set slow_libs {}
foreach vt $::env(SYNTH_VT) {
  set tag [dict get $vt_tags $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
set first_tag [dict get $vt_tags [lindex $::env(SYNTH_VT) 0]]
set flop_lib [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $::env(SYNTH_VT) 0]_SS_nldm_*] 0]
