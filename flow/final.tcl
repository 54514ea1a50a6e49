# Fill, final checks, database and DEF, then extraction and the timing at each corner

set start $::env(FINAL_START)
set corners {slow typical fast}
source [file join [file dirname [info script]] corners.tcl]
set report_dir $build/final

# Fill
# Every row is filled, in each threshold voltage's own filler so that the implants run on. Only filler
# cells go in after routing: decap cells carry metal that can break spacing to wires. The taps stay
# where the floorplan put them.
set fillers {}
foreach vt $::env(SYNTH_VT) {
  foreach cell $::env(FILL_CELLS) {
    lappend fillers ${cell}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}
filler_placement $fillers
global_connect

# Checks
# Every instance placed and legal, every supply pin on its net and every signal net routed
check_placement -verbose
set unconnected {}
set unrouted {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 4]"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets are not routed, first [lrange $unrouted 0 4]"
}
# The detailed router's report: the ECO round swaps cells of the same footprint and adds no wire
set drc_report [open $build/route/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
# Violations that the router left are counted here and judged by sign-off, so that a layout that is
# not yet clean still reaches GDS and a whole sign-off run.
puts "Final: $violations routing violations"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Database and DEF, ahead of extraction, which drops the router's patches
write_db $build/final/$design.odb
write_def $build/final/$design.def

# Extraction
# The kit has one set of extraction rules, so every corner reads the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $build/final/$design.spef
}

# Timing at each corner
set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source [file join [file dirname [info script]] report.tcl]
set summary [open $report_dir/corners.txt w]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
    set line [format "Timing: %s %s WNS %.1f ps" $corner $check [get_property $path slack]]
    puts $line
    puts $summary $line
  }
}
close $summary
