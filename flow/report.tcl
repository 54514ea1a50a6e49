# Size and timing of a stage, written beside its database

# Size
set counts {cells 0 taps 0 macros 0}
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    BLOCK { dict incr counts macros }
    CORE_WELLTAP { dict incr counts taps }
    CORE_SPACER { }
    default {
      dict incr counts cells
      set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
puts [format "Size: %d cells (%.0f um2), %d taps and end caps, %d macros" [dict get $counts cells] $cell_area \
  [dict get $counts taps] [dict get $counts macros]]

# Slack by clock
set summary [open $report_dir/timing.txt w]
# A call to find_timing_paths frees the paths of the one before, so each result is read at once.
foreach clock {clk hclk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0] slack]
  set failing [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set line [format "Timing: %s setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $clock $worst $tns \
    [llength $failing]]
  puts $line
  puts $summary $line
}
set hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
set line [format "Timing: hold WNS %.1f ps" $hold]
puts $line
puts $summary $line
close $summary

# Worst paths, gathered by register group: bit and generate indices are dropped from the names, and
# each group keeps its worst path's slack and cell count
set groups {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
  set from [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end startpoint]] {[*]}]
  set to [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
  if {[dict exists $groups [list $from $to]]} {
    dict set groups [list $from $to] count [expr {[dict get $groups [list $from $to] count] + 1}]
    continue
  }
  set stages 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr stages
    }
  }
  set clock [get_property $path_end endpoint_clock]
  dict set groups [list $from $to] [dict create slack [get_property $path_end slack] count 1 stages $stages \
    clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]]
}
set table [open $report_dir/worst_paths.txt w]
puts $table [format "%-9s %-6s %-6s %-6s %-70s %s" slack_ps clock ends stages startpoint endpoint]
dict for {key group} $groups {
  puts $table [format "%-9.1f %-6s %-6d %-6d %-70s %s" [dict get $group slack] [dict get $group clock] \
    [dict get $group count] [dict get $group stages] {*}$key]
}
close $table
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} \
  > $report_dir/worst_paths_full.txt
