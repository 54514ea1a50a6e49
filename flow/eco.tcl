# ECO round on the routed layout: slew and hold repair by threshold-voltage swaps alone.
#
# Every swap exchanges a cell's master for the master of the same name in the other threshold voltage,
# which has the same size and the same pins in the same places, so no wire is touched and the routing
# stays as detailed routing left it. Clock networks are not touched.
#
# A cell that drives a load pin over its maximum slew is swapped first from RVT to LVT, which drives
# harder. The swap is kept only if the worst slew of its output nets gets better and hold through the
# cell keeps ECO_HOLD_TARGET (or what it had, if less).
#
# Then a cell on the data path of an endpoint whose hold slack is under the target is swapped from LVT
# to RVT, which is slower. That swap is kept only if setup through the cell keeps at least
# ECO_SETUP_FLOOR (or what it had, if less), the endpoint's hold gets better, the swapped cell's own data
# inputs, for a register, keep their hold slack above the target (or what they had), and no load pin of
# its output nets goes over its maximum slew, or further over.
#
# Every swap is listed in eco/swaps.txt, and flow/eco_apply.tcl makes them in a session of its own on
# the routed database as detailed routing wrote it: extraction, which this session needs for its timing,
# drops the router's patches from the database in memory.
#
# A round that inserts buffers needs new routing: OpenROAD's detailed router, run on this routed
# database after an incremental global route, routed every net again over the existing wires (1.6
# million markers in its first pass) and ended with connectivity breaks, so that round is not used.

set start route
set corners {slow typical fast}
source [file join [file dirname [info script]] corners.tcl]
set report_dir $build/eco

set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl

set target $::env(ECO_HOLD_TARGET)
set setup_floor $::env(ECO_SETUP_FLOOR)

# Parasitics of the routed layout, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/routed.spef
}
foreach corner $corners {
  puts "ECO before, $corner:"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}

proc fault {text} {
  puts "ECO FAIL: $text"
  exit 1
}

# The twin of a master in the other threshold voltage (L or R), checked to have the same size and the
# same pins in the same places, or "" if there is none
set twins {}
proc twin {master vt} {
  global twins
  set name [$master getName]
  if {[dict exists $twins "$name $vt"]} {
    return [dict get $twins "$name $vt"]
  }
  set result ""
  if {[regexp {^(.*)_ASAP7_75t_([LR])$} $name -> stem own] && $own ne $vt} {
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_$vt]
    if {$other ne "NULL"} {
      if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        fault "$name and [$other getName] differ in size"
      }
      foreach mterm [$master getMTerms] {
        set peer [$other findMTerm [$mterm getName]]
        if {$peer eq "NULL"} {
          fault "[$other getName] has no pin [$mterm getName]"
        }
        set shapes [lmap port [$mterm getMPins] {
          lmap box [$port getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }]
        set peer_shapes [lmap port [$peer getMPins] {
          lmap box [$port getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
        }]
        if {$shapes ne $peer_shapes} {
          fault "$name and [$other getName] differ in the shapes of pin [$mterm getName]"
        }
      }
      if {[llength [$master getMTerms]] != [llength [$other getMTerms]]} {
        fault "$name and [$other getName] differ in their pins"
      }
      set result [$other getName]
    }
  }
  dict set twins "$name $vt" $result
  return $result
}

# Hold slack of a pin over every corner, or a large number if it has none
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}
proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}

proc end_pin {name} {
  if {[llength [get_ports -quiet $name]]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# Data inputs and outputs of an instance, and whether it is a register or on a clock network
proc pins_of {inst direction} {
  lmap pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne $direction} continue
    set pin
  }
}

# Endpoints whose hold slack is under the target, worst first: the endpoint pin's name, its slack and
# the instances that drive its worst path's data pins, the launching register's output included. Names only, since a swap deletes the path objects.
proc hold_ends {} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay min -slack_max $::target -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    # The path's pins run from the endpoint back to the startpoint and on into the launching clock's
    # network, which is left alone: the walk stops at the startpoint.
    set start [get_full_name [get_property $end startpoint]]
    set cells {}
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} break
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [$pin instance]]
      }
      if {[get_full_name $pin] eq $start} break
    }
    lappend found [list [get_full_name [$end pin]] [$end slack] $cells]
  }
  return $found
}

# Pins over their maximum slew at any corner, with their slack (ps), read from the timer's own report.
# A line that is neither a heading nor a pin stops the stage.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)$} $line -> pin slack]} {
      fault "unread line in the slew report: $line"
    }
    dict set found $pin $slack
  }
  return $found
}

# Pins of the nets that an instance drives, ports included
proc load_pins {inst} {
  set pins {}
  foreach out [pins_of $inst output] {
    set net [get_nets -quiet -of_objects $out]
    if {$net eq ""} continue
    lappend pins {*}[get_pins -quiet -of_objects $net] {*}[get_ports -quiet -of_objects $net]
  }
  return $pins
}

# Worst slew (ps) on the nets that an instance drives
proc worst_slew {inst} {
  set worst 0
  foreach pin [load_pins $inst] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc on_clock_net {inst} {
  foreach pin [load_pins $inst] {
    if {[get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

set swaps {}
set lines {}
file delete $report_dir/swaps.txt

# Slew: RVT drivers of nets with a pin over its maximum slew go to LVT
set violators [slew_violators]
puts "ECO slew: [dict size $violators] pins over their maximum slew"
set drivers {}
dict for {name slack} $violators {
  set net [get_nets -quiet -of_objects [end_pin $name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_full_name [$driver instance]]
    if {$cell ni $drivers} {
      lappend drivers $cell
    }
  }
}
foreach name $drivers {
  set inst [get_cells $name]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set other [twin $master L]
  if {$other eq "" || [on_clock_net $inst]} continue
  set outputs [pins_of $inst output]
  set slew_before [worst_slew $inst]
  set hold_before [tcl::mathfunc::min {*}[lmap pin $outputs { hold_slack $pin }]]
  set old [$master getName]
  replace_cell $inst $other
  set slew_after [worst_slew $inst]
  set hold_after [tcl::mathfunc::min {*}[lmap pin $outputs { hold_slack $pin }]]
  if {$slew_after < $slew_before && $hold_after >= min($target, $hold_before)} {
    lappend lines [format "%s %s %s worst slew of its nets %.2f %.2f" $name $old $other $slew_before $slew_after]
    lappend swaps $name
  } else {
    replace_cell $inst $old
  }
}

# Hold
set tried $swaps
set hold_swaps {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [hold_ends]
  puts "ECO round $round: [llength $ends] endpoints under $target ps of hold slack"
  if {![llength $ends]} break
  set changed 0
  foreach end $ends {
    lassign $end end_name - cells
    set end_pin [end_pin $end_name]
    set end_slack [hold_slack $end_pin]
    if {$end_slack >= $target} continue
    foreach name $cells {
      if {$name in $tried} continue
      set inst [get_cells $name]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      set other [twin $master R]
      if {$other eq ""} continue
      lappend tried $name
      set outputs [pins_of $inst output]
      set inputs [pins_of $inst input]
      set setup_before [tcl::mathfunc::min {*}[lmap pin $outputs { setup_slack $pin }]]
      set hold_before [lmap pin $inputs { hold_slack $pin }]
      set old [$master getName]
      replace_cell $inst $other
      set setup_after [tcl::mathfunc::min {*}[lmap pin $outputs { setup_slack $pin }]]
      set hold_after [lmap pin $inputs { hold_slack $pin }]
      set end_after [hold_slack $end_pin]
      set keep [expr {$end_after > $end_slack && $setup_after >= min($setup_floor, $setup_before)}]
      foreach before $hold_before after $hold_after {
        if {$after < min($before, $target)} {
          set keep 0
        }
      }
      if {$keep} {
        lappend lines [format "%s %s %s %s %.2f %.2f" $name $old $other $end_name $end_slack $end_after]
        lappend swaps $name
        dict set hold_swaps $name $old
        set end_slack $end_after
        incr changed
      } else {
        replace_cell $inst $old
      }
      if {$end_slack >= $target} break
    }
  }
  if {!$changed} break
}

# A hold swap that leaves a pin of its nets over its maximum slew is taken back
set violators [slew_violators]
dict for {name old} $hold_swaps {
  set inst [get_cells $name]
  set over [lmap pin [load_pins $inst] {
    if {![dict exists $violators [get_full_name $pin]]} continue
    set pin
  }]
  if {[llength $over]} {
    puts "ECO: $name back to $old, [llength $over] pins of its nets over their maximum slew"
    replace_cell $inst $old
    set index [lsearch $swaps $name]
    set swaps [lreplace $swaps $index $index]
    set lines [lreplace $lines $index $index]
  }
}

set violators [slew_violators]
puts "ECO: [dict size $violators] pins left over their maximum slew"
set left [hold_ends]
puts "ECO: [llength $swaps] cells swapped, [llength $left] endpoints left under $target ps"
foreach end [lrange $left 0 9] {
  puts [format "  %s %.2f" [lindex $end 0] [hold_slack [end_pin [lindex $end 0]]]]
}
foreach corner $corners {
  puts "ECO after, $corner:"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}

# Written last, so that a session that stops early leaves no list for flow/eco_apply.tcl
set report [open $report_dir/swaps.part w]
puts $report "# Threshold-voltage swaps of the ECO round, written by flow/eco.tcl: instance, masters, then the\
  worst slew of its nets, or the endpoint and its hold slack, before and after (ps)"
foreach line $lines {
  puts $report $line
}
close $report
file rename -force $report_dir/swaps.part $report_dir/swaps.txt
