# Registers on port paths against their clock's mean arrival, at one corner
# The window is the specification's for ASAP7: 5% of the period or 30 ps, whichever is wider.

set start $::env(STAGE)
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl
set spef $build/$start/$design.spef
if {![file exists $spef]} {
  error "no parasitics at $spef"
}
read_spef $spef
report_worst_slack -max

proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  get_name [lindex $clocks 0]
}

# Mean arrival of each clock over its flops
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  dict lappend arrivals [clock_of $pin] [latency $pin]
}

# Port registers: the first flops after each timed input and the last before each output. Clocks,
# resets and the test controls under case analysis have no budget.
set untimed {clk hclk rst_n hresetn scan_en scan_mode}
set port_registers {}
proc register_clock_pin {pin} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return ""
  }
  get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"
}
foreach port [all_inputs] {
  if {[get_name $port] in $untimed} continue
  foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set clock_pin [register_clock_pin [get_property $path_end endpoint]]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] [get_name $port]
    }
  }
}
foreach port [all_outputs] {
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
    set clock_pin [register_clock_pin [get_property $path_end startpoint]]
    if {$clock_pin ne ""} {
      dict set port_registers [get_full_name $clock_pin] [get_name $port]
    }
  }
}

# Judgement
set report [open $build/$start/port_skew_$::env(CORNER).txt w]
set failed 0
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] && ![dict exists $arrivals [get_name $clock]]} {
    set line "PORT SKEW FAIL: [get_name $clock] at $::env(CORNER), no registers on the clock"
    puts $line
    puts $report $line
    incr failed
  }
}
foreach clock [dict keys $arrivals] {
  set values [dict get $arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  set worst 0.0
  set worst_name ""
  set count 0
  set outside 0
  dict for {name port} $port_registers {
    set pin [get_pins $name]
    if {[clock_of $pin] ne $clock} continue
    incr count
    set offset [expr {[latency $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name "$name ($port)"
    }
    if {abs($offset) > $window} {
      incr outside
    }
  }
  set verdict [expr {$outside ? "FAIL" : "PASS"}]
  if {$outside || !$count} {
    incr failed
    set verdict FAIL
  }
  set line [format "PORT SKEW %s: %s at %s, %d port registers, mean %.1f ps, worst %+.1f ps at %s, window %.1f ps, %d outside" \
    $verdict $clock $::env(CORNER) $count $mean $worst $worst_name $window $outside]
  puts $line
  puts $report $line
}
close $report
if {$failed} {
  exit 1
}
