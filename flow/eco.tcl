# ECO round on the routed layout: hold repair by threshold-voltage swaps alone.
#
# A cell on the data path of an endpoint whose hold slack is under the target is swapped from its LVT
# master to the RVT master of the same name, which has the same size and the same pins in the same
# places, so no wire is touched and the routing stays as detailed routing left it. The RVT twin is
# slower, which is what hold wants. A swap is kept only if setup through the cell keeps at least
# ECO_SETUP_FLOOR (or what it had, if less), the endpoint's hold gets better, and the swapped cell's own
# data inputs, for a register, keep their hold slack above the target (or what they had). Clock
# networks are not touched. Every swap is listed in eco/swaps.txt, and flow/eco_apply.tcl makes them in a
# session of its own on the routed database as detailed routing wrote it: extraction, which this session
# needs for its timing, drops the router's patches from the database in memory.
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

# The RVT twin of an LVT master, checked to have the same size and the same pins in the same places
set twins {}
proc twin {master} {
  global twins
  set name [$master getName]
  if {[dict exists $twins $name]} {
    return [dict get $twins $name]
  }
  set result ""
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> stem]} {
    set other [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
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
  dict set twins $name $result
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

set swaps {}
file delete $report_dir/swaps.txt
set report [open $report_dir/swaps.part w]
puts $report "# Threshold-voltage swaps of the ECO round, written by flow/eco.tcl: instance, masters, endpoint,\
  its hold slack before and after (ps)"
set tried {}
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
      set other [twin $master]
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
        puts $report [format "%s %s %s %s %.2f %.2f" $name $old $other $end_name $end_slack $end_after]
        lappend swaps $name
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
close $report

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
file rename -force $report_dir/swaps.part $report_dir/swaps.txt
