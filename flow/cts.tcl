# Clock trees of clk and hclk, then timing repair at the slow and fast corners

set start stitch
set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]

read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um, more than twice the M5 that the tree uses.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Macro clock pins
# The tree builder gives macros a tree of their own, which clocks them well ahead of the registers
# that they talk to, so their clock pins are taken off the clock net here and joined to the register
# tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# Trees
# The trees start at the north pins and use strong buffers only, spaced for the slew limit at the slow
# corner. Levels are balanced across the clock gates, so gated and free branches arrive together.
# The tree builder sizes the sink clusters itself: a fixed size and diameter left each last H-tree
# branch feeding about eleven cluster buffers across 70 um, with 147 ps of slew at the registers.
repair_clock_inverters
configure_cts_characterization -max_slew $::env(CTS_MAX_SLEW)
set buffers [lmap size $::env(CTS_BUFFERS) {string cat BUF$size _ASAP7_75t_$first_tag}]
set options {}
if {$::env(CTS_LEAF_BUFFER) ne ""} {
  lappend options -sink_clustering_buffer BUF$::env(CTS_LEAF_BUFFER)_ASAP7_75t_$first_tag
}
if {!$::env(CTS_DUMMY_LOADS)} {
  lappend options -dont_use_dummy_load
}
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] -sink_clustering_enable \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -balance_levels -repair_clock_nets {*}$options

# Small trees
# The tree builder gives every clock gate an H-tree of its characterization buffer, so a gate of seven
# registers gets three of the strongest buffers. A buffer with few registers below it takes a smaller
# size instead, which saves their area and keeps their arrival within a few picoseconds.
proc registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr count [registers_below [[$inst findITerm Y] getNet]]
    } else {
      incr count
    }
  }
  return $count
}
if {$::env(CTS_SMALL_TREE_BUFFER) ne ""} {
  set small [[ord::get_db] findMaster BUF$::env(CTS_SMALL_TREE_BUFFER)_ASAP7_75t_$first_tag]
  set resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[registers_below [[$inst findITerm Y] getNet]] <= $::env(CTS_SMALL_TREE_SINKS)} {
      $inst swapMaster $small
      incr resized
    }
  }
  puts "CTS: $resized clock buffers with at most $::env(CTS_SMALL_TREE_SINKS) registers below take [$small getName]"
}

# Macros on the register tree
# Each macro pair gets a clock buffer of its own at the top of the channel between its macros, next to
# their clock pins. It hangs on the net that feeds the nearest leaf buffer of the same clock with no
# clock gate above it, so the macros are clocked with the registers' leaves.
proc gate_free {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks [llength [lsearch -all [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] SDFH*]]
  if {$sinks} {
    lappend leaves [list $inst [gate_free $net] {*}[$inst getLocation]]
  }
}
set pairs {}
foreach entry $macro_pins {
  lassign $entry iterm clock
  regexp {^u_bank_([a-z])\.} [[$iterm getInst] getName] -> lane
  dict lappend pairs $lane $entry
}
dict for {lane entries} $pairs {
  set clock [lindex $entries 0 1]
  set points [lmap entry $entries {lrange [[lindex $entry 0] getAvgXY] 1 2}]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
  set y [[$block getCoreArea] yMax]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf inst root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq $clock && $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $clock near the macros of lane $lane"
  }
  set master [$best getMaster]
  if {$::env(CTS_MACRO_BUFFER) ne ""} {
    set master [[ord::get_db] findMaster BUF$::env(CTS_MACRO_BUFFER)_ASAP7_75t_$first_tag]
  }
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$lane]
  set net [odb::dbNet_create $block clknet_macro_$lane]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - 2 * [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts [format "CTS: macros of lane %s on %s, fed beside %s %.1f um away" $lane [$net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# Constraints again, with the tree built
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair
# The hold margin covers the step from estimated to extracted parasitics. The SI pins keep their
# checks under the functional case analysis, so shift paths get their hold repair here too.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Hold repair may use the kit's hold buffers, which the flow's list of cells otherwise bars.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

write_db $build/cts/$design.odb

# Reports
set report_dir $build/cts
source [file join [file dirname [info script]] report.tcl]
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
