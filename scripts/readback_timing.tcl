# Port timing at one corner, either of the hand-off views under a generated top or of the routed layout

set side $::env(READBACK_SIDE)
set corner $::env(READBACK_CORNER)
set out $::env(READBACK_OUT)
set corners [list $corner]
set ::clock_tree_built 1
file mkdir $out
set facts [open $out/${side}_$corner.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
}

proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

set faults {}
proc fault {text} {
  puts "FAIL $::side $::corner: $text"
  emit fault $text
  lappend ::faults $text
}

# The worst path of each path group from an input or to an output, with its check. The worst port of
# each prefix and direction gets its paths written out in full.
proc port_paths {pins} {
  set worst {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set direction [sta::pin_direction $pin]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      emit constant $name $direction
      continue
    }
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set found 0
    foreach side {max min} {
      set roles {}
      foreach path_end [find_timing_paths $where $pin -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        set role [string map {" " _} [$path_end check_role]]
        set slack [ps [$path_end slack]]
        if {![dict exists $roles $role] || $slack < [lindex [dict get $roles $role] 0]} {
          dict set roles $role [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        }
      }
      dict for {role path} $roles {
        lassign $path slack start end
        emit path $side $role $name $slack $start $end
        set key [list [lindex [split $name _] 0] $direction $side]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $where $pin]
        }
        incr found
      }
    }
    if {!$found} {
      emit nopath $name $direction
    }
  }
  set report $::out/${::side}_$::corner.rpt
  file delete $report
  dict for {key path} $worst {
    lassign $path slack where pin
    report_checks $where $pin -path_delay [lindex $key 2] -format full_clock_expanded -digits 3 >> $report
  }
}

# Top-level pins of the ports, clock inputs left out
proc port_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pins {}
  set iterator [[sta::top_instance] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] ni {input output}} continue
    if {[get_full_name $pin] in $clock_ports} continue
    lappend pins $pin
  }
  $iterator finish
  return $pins
}

if {$side eq "block"} {
  # Routed layout, read as sign-off reads it
  set start final
  source [file join [file dirname [info script]] .. flow corners.tcl]
  read_spef $build/final/$design.spef
  read_sdc constraints/cerise_rdoq_func.sdc
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  # The SDC asks for arrivals, after which the timer keeps each net's reduced load model until the
  # parasitics are read again.
  read_spef $build/final/$design.spef

  # Reference registers of the port budgets, with the early and late arrival of their rising edge
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin_name
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set arrival {}
    foreach edge_side {min max} {
      dict for {tag seconds} [::clock_arrival::edges $vertex rise $edge_side] {
        if {[lindex $tag 0] eq $clock} {
          dict set arrival $edge_side [ps $seconds]
        }
      }
    }
    if {[dict size $arrival] != 2} {
      fault "no arrival at the reference register $pin_name of $clock"
      continue
    }
    emit reference $clock $pin_name [dict get $arrival min] [dict get $arrival max] [mean_clock_arrival $clock]
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    emit port [$bterm getName] [string tolower [$bterm getIoType]]
  }
  port_paths [port_pins]
  emit end
  close $facts
  exit
}

# Views: the corner's cell Liberty as the flow reads it, which is flow/corners.tcl up to its database
set views $::env(READBACK_VIEWS)
set setup_file [file normalize [file join [file dirname [info script]] .. flow corners.tcl]]
set setup_channel [open $setup_file]
set setup_text [read $setup_channel]
close $setup_channel
set cut [string first "\nread_db " $setup_text]
if {$cut < 0} {
  error "$setup_file no longer reads a database, so its Liberty part can't be taken alone"
}
set caller [info script]
info script $setup_file
eval [string range $setup_text 0 $cut]
info script $caller

# Block views of the corner, as a chip reads the pair: the early view for the min analysis and the
# late one for the max
set models {}
foreach {view analysis} {early min late max} {
  set file $views/${design}_${corner}_$view.lib
  if {[catch {read_liberty -corner $corner -$analysis $file} message]} {
    fault "the $view Liberty view does not read: $message"
    exit 1
  }
  set library [sta::find_liberty ${design}_${corner}_$view]
  if {$library eq "NULL"} {
    fault "$file holds no library ${design}_${corner}_$view"
    exit 1
  }
  set model [$library find_liberty_cell $design]
  if {$model eq "NULL"} {
    fault "the $view Liberty view has no cell $design"
    exit 1
  }
  dict set models $view $model
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
if {[catch {read_lef $views/$design.lef} message]} {
  fault "the LEF view does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fault "the LEF view has no macro $design"
  exit 1
}

# Pins of the LEF, the Liberty views and the layout
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set view_pins {}
set view_arcs {}
dict for {view model} $models {
  set arc_pins {}
  set arcs {}
  foreach arc_set [$model timing_arc_sets] {
    set ends {}
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        lappend arc_pins [$end bus_name] [$end name]
        lappend ends [$end name]
      } else {
        lappend ends -
      }
    }
    lappend arcs "[join $ends { to }] ([$arc_set role])"
  }
  dict set view_arcs $view [lsort $arcs]
  set liberty_pins {}
  set iterator [$model liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      set name [$member name]
      # The supplies are kept out of the comparison as long as no arc touches them.
      if {$name in $supplies} {
        if {$name in $arc_pins} {
          fault "the supply $name has timing arcs in the $view Liberty view"
        } else {
          emit note "the $view Liberty view lists the supply $name as [sta::liberty_port_direction $member] without arcs"
        }
        continue
      }
      dict set liberty_pins $name [sta::liberty_port_direction $member]
    }
  }
  $iterator finish
  dict set view_pins "$view Liberty" $liberty_pins
}

# Either view must serve alone, so both carry the same arcs.
foreach {one other} {early late late early} {
  set missing [lmap arc [dict get $view_arcs $one] {if {$arc in [dict get $view_arcs $other]} continue; set arc}]
  if {[llength $missing]} {
    fault "[llength $missing] arcs of the $one Liberty view are missing from the $other, first [lindex $missing 0]"
  }
}
set layout_pins {}
set block_facts [open $out/block_$corner.tsv]
foreach line [split [read $block_facts] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port { dict set layout_pins [lindex $fields 1] [lindex $fields 2] }
    reference { dict set references [lindex $fields 1] [lrange $fields 3 4] }
  }
}
close $block_facts
foreach {name pins} [list LEF $lef_pins {*}$view_pins] {
  dict for {pin direction} $layout_pins {
    if {![dict exists $pins $pin]} {
      fault "$pin of the layout is missing from the $name view"
    } elseif {[dict get $pins $pin] ne $direction} {
      fault "$pin is an $direction of the layout but an [dict get $pins $pin] in the $name view"
    }
  }
  dict for {pin direction} $pins {
    if {![dict exists $layout_pins $pin]} {
      fault "$pin of the $name view is no pin of the layout"
    }
  }
}

# The timer can't be trusted with a cell whose views disagree on the pins.
if {[llength $faults]} {
  close $facts
  exit 1
}

# Top with every pin of the block on a port of its own name
set buses {}
dict for {pin direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set top ${design}_top
set netlist [open $out/$top.v w]
puts $netlist "// Generated by scripts/readback_timing.tcl from the LEF view $views/$design.lef"
puts $netlist "module $top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base bits} $buses {
  set width ""
  if {[llength $bits]} {
    set width "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $netlist "  [dict get $directions $base] $width$base;"
  lappend connections ".$base\($base\)"
}
puts $netlist "  $design u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
if {[catch {read_verilog $out/$top.v; link_design $top} message]} {
  fault "the top does not link: $message"
  exit 1
}

# The functional SDC at the top, less the crossings, which name registers inside the block
set sdc_channel [open constraints/cerise_rdoq_func.sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
set top_sdc $out/top_$corner.sdc
set sdc_channel [open $top_sdc w]
puts $sdc_channel "# Generated by scripts/readback_timing.tcl from constraints/cerise_rdoq_func.sdc, without the crossings"
foreach line [split $sdc_text \n] {
  if {[regexp {^source .*asynchronous\.sdc} $line]} continue
  puts $sdc_channel [string map [list {[file dirname [info script]]} [file normalize constraints]] $line]
}
close $sdc_channel

# Budgets count from the reference register inside the block, which the top can't see. Each port delay
# is therefore moved by that register's arrival in the layout at this corner, the late one for -max and
# the early one for -min, as the timer takes a reference pin's arrival for either kind of delay.
proc shifted {command real args} {
  set clock ""
  set bound ""
  set options {}
  set objects {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    switch -- $word {
      -clock { set clock [lindex $args [incr at]]; lappend options -clock $clock }
      -reference_pin { incr at }
      -max - -min { set bound $word; lappend options $word }
      default {
        if {![info exists delay] && [string is double -strict $word]} {
          set delay $word
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend objects $word
        }
      }
    }
  }
  if {$clock eq "" || $bound eq "" || ![info exists delay] || [llength $objects] != 1} {
    error "$command $args: the read-back needs -clock, -max or -min, a delay and the ports"
  }
  lassign [dict get $::references $clock] early late
  set reference [expr {$bound eq "-max" ? $late : $early}]
  set delay [expr {$command eq "set_input_delay" ? $delay + $reference : $delay - $reference}]
  $real {*}$options $delay {*}$objects
}
foreach command {set_input_delay set_output_delay} {
  rename $command real_$command
  proc $command {args} "shifted $command real_$command {*}\$args"
}
source $top_sdc
# The views already hold the block's derates, so the top's own derates are kept off the block's cell.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$design]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$design]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
write_sdc -no_timestamp $out/top_${corner}_effective.sdc

port_paths [port_pins]
emit end
close $facts
