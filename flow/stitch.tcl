# Scan chains by location, port buffers and the scan enable tree

# Run alone on the placed database, or sourced by placement between global and detailed placement
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  set start place
  source [file join [file dirname [info script]] setup.tcl]
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_cell BUFx2_ASAP7_75t_$first_tag

# The driver of a net, followed back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $inversions]
}

# Scan flops by clock
set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inversions
  if {![dict exists $flops $root] || $inversions % 2} {
    error "scan flop [$inst getName] is clocked from '$root' with $inversions inversions"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}

# Chains
# Each of the four lane columns holds four clk chains in strips side by side, and the hclk flops form
# chain 16. Within a chain the flops behind one clock gate follow each other, because a step between
# two gates' trees carries their skew and needs hold buffers. Each gate's flops are taken in a
# serpentine over their rows, and the next gate is the one with an end nearest to the last flop.
set lanes $::env(LANE_ORDER)
set column_width [expr {double([$core dx]) / [llength $lanes]}]
set columns {}
foreach entry [dict get $flops clk] {
  set column [expr {int(([lindex $entry 1] - [$core xMin]) / $column_width)}]
  dict lappend columns [expr {min(max($column, 0), [llength $lanes] - 1)}] $entry
}
set chains {}
for {set column 0} {$column < [llength $lanes]} {incr column} {
  set members [lsort -integer -index 1 [dict get $columns $column]]
  for {set strip 0} {$strip < 4} {incr strip} {
    lappend chains [list clk [lindex $lanes $column] \
      [lrange $members [expr {$strip * [llength $members] / 4}] [expr {($strip + 1) * [llength $members] / 4 - 1}]]]
  }
}
lappend chains [list hclk ahb [dict get $flops hclk]]

proc serpentine {entries row_height} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set order {}
  set forward 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set in_row [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set in_row [lreverse $in_row]
    }
    lappend order {*}$in_row
    set forward [expr {!$forward}]
  }
  return $order
}

set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set ordered_chains {}
foreach chain $chains {
  lassign $chain clock column members
  set groups {}
  foreach entry $members {
    dict lappend groups [lindex $entry 3] $entry
  }
  set paths {}
  dict for {group entries} $groups {
    lappend paths [serpentine $entries $row_height]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
  set y [$core yMax]
  set order {}
  while {[llength $paths]} {
    set best_distance inf
    set index 0
    foreach path $paths {
      foreach end {0 end} {
        set point [lindex $path $end]
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $index $end]
        }
      }
      incr index
    }
    lassign $best index end
    set path [lindex $paths $index]
    if {$end eq "end"} {
      set path [lreverse $path]
    }
    lappend order {*}[lmap entry $path {lindex $entry 0}]
    lassign [lindex $path end] inst x y
    set paths [lreplace $paths $index $index]
  }
  # The crossing check wants no chain ending on a synchronizer's first stage, whose output would then
  # also reach a port.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
    set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    incr last -1
  }
  lappend ordered_chains [list $clock $column $order]
}

# Port buffers
# Every port that switches gets a buffer of its own. The clock ports are left to the tree and the
# supplies to the grid. A port already served by one buffer is kept as it is.
proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}
proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk hclk}} continue
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 0 || ([llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]])} continue
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location [port_location $bterm] \
      -buffer_name port_buffer_$buffered
  } else {
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [is_buffer [[lindex $iterms 0] getInst]]} continue
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] port_buffer_$buffered]
    set inner [odb::dbNet_create $block port_net_$buffered]
    foreach iterm $iterms {
      set pin [$iterm getMTerm]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm [$pin getName]] connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    lassign [port_location $bterm] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  incr buffered
}
puts "Stitch: $buffered port buffers inserted"

# Stitching
# scan_in feeds the first flop's SI through its port buffer, each QN feeds the next SI, and the last QN
# takes the place of the tie that held scan_out low, ahead of the port's buffer.
proc port_load_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength [$net getITerms]]} {
    error "port $name has loads but no buffer"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::buffer_cell] port_buffer_$::buffered]
  set inner [odb::dbNet_create $block port_net_$::buffered]
  incr ::buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  lassign [port_location $bterm] x y
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $inner
}
proc port_driver_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "port $name is not driven by a buffer"
}
file mkdir $build/stitch
set chain_file [open $build/stitch/chains.txt w]
puts $chain_file "# Generated by flow/stitch.tcl: scan chains in shift order, scan_in to scan_out, and the inversions on each"
set index 0
foreach chain $ordered_chains {
  lassign $chain clock column order
  set source [port_load_net scan_in\[$index\]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source
    set qn [$inst findITerm QN]
    set source [$qn getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block scan_net_${index}_[lsearch $order $inst]]
      $qn connect $source
    }
  }
  set output [port_driver_input scan_out\[$index\]]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $source
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts $chain_file "chain $index clock $clock column $column flops [llength $order] inversions [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts "Stitch: chain $index on $clock in column $column, [llength $order] flops"
  incr index
}
close $chain_file
global_connect

# Scan enable tree
# The functional constraints hold scan_en and scan_mode at 0, which would leave their nets of 13,000
# loads unrepaired, so the case analysis is lifted for this repair.
if {$standalone} {
  read_sdc constraints/cerise_rdoq_func.sdc
  unset_case_analysis [get_ports {scan_en scan_mode}]
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  repair_design
  detailed_placement
  check_placement -verbose
  write_db $build/stitch/$design.odb
}
