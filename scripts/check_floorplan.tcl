# Floorplan and scan targets, held against a database and the flow's settings

read_db $::env(CHECK_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results {}

proc judge {name passed detail} {
  lappend ::results $passed
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# The driver of a net, looked up through buffers and inverters; tie cells count as one constant each
proc root_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch [[$inst getMaster] getType] {
      CORE_TIELOW { return "constant 0" }
      CORE_TIEHIGH { return "constant 1" }
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
set halo_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]

# Macros: two per lane, upright, bank 0 mirrored, flush with the core's north edge, lanes west to east
set lanes $::env(LANE_ORDER)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
set pairs {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {^u_bank_([a-z])\.u_ram([01])\.u_macro$} $name -> lane ram] || $lane ni $lanes} {
    lappend problems "$name is no lane's bank"
    continue
  }
  set wanted [expr {$ram == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    lappend problems "$name is [$inst getOrient], not $wanted"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend problems "$name ends at y [um [$box yMax]], not at the core's north edge"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    lappend problems "$name is outside the core"
  }
  set grid [$tech getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  # Pins on M4 tracks; upright macros keep their pins' heights
  set tracks [$block findTrackGrid [$tech findLayer M4]]
  lassign [$tracks getGridPatternY 0] origin count step
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set center [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($center - $origin) % $step} {
      lappend problems "$name pin [$mterm getName] is off the M4 tracks"
      break
    }
  }
  dict lappend pairs $lane [list $ram [$box xMin] [$box xMax]]
}
if {[llength $macros] != 2 * [llength $lanes]} {
  lappend problems "[llength $macros] macros, not two for each lane"
}
set previous_east -1
foreach lane $lanes {
  if {![dict exists $pairs $lane] || [llength [dict get $pairs $lane]] != 2} {
    lappend problems "lane $lane has no pair"
    continue
  }
  lassign [lsort -index 0 [dict get $pairs $lane]] west east
  if {[lindex $west 1] > [lindex $east 1]} {
    lappend problems "lane $lane has bank 0 east of bank 1"
  }
  set channel [expr {[lindex $east 1] - [lindex $west 2]}]
  if {$channel < round($::env(MACRO_CHANNEL) * $dbu)} {
    lappend problems "lane $lane has a channel of [um $channel] um"
  }
  if {[lindex $west 1] - $previous_east < 2 * $halo_dbu} {
    lappend problems "lane $lane is not east of the lane before it with room for both halos"
  }
  set previous_east [lindex $east 2]
}
judge macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  "[llength $macros] macros in lanes $lanes west to east, upright, bank 0 mirrored, flush north"}]

# Keep-outs: no cell and no row within a macro's halo
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
  lassign $keep_out left bottom right top
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $left && [$other_box xMin] < $right && [$other_box yMax] > $bottom && [$other_box yMin] < $top} {
      lappend problems "[$other getName] in the halo of [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
      lappend problems "row [$row getName] in the halo of [$inst getName]"
    }
  }
}
judge keep-outs [expr {![llength $problems]}] [expr {[llength $problems] ? \
  "[llength $problems] intrusions, first [lrange $problems 0 4]" : "no cell or row within $::env(MACRO_HALO) um of a macro"}]

# Utilization on the plan's basis: standard cells, scan flops in, taps and fill out, over the core less
# the macros and their halos inside it
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH CORE_ANTENNACELL}} continue
  set twin [$db findMaster [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]]
  set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight]}]
}
set blocked 0
foreach inst $macros {
  set box [$inst getBBox]
  set width [expr {min([$box xMax] + $halo_dbu, [$core xMax]) - max([$box xMin] - $halo_dbu, [$core xMin])}]
  set height [expr {min([$box yMax] + $halo_dbu, [$core yMax]) - max([$box yMin] - $halo_dbu, [$core yMin])}]
  set blocked [expr {$blocked + $width * $height}]
}
set free [expr {double([$core dx]) * [$core dy] - $blocked}]
set utilization [expr {$cell_area / $free}]
set low [expr {$::env(CORE_UTILIZATION) - 0.02}]
set high $::env(UTILIZATION_LIMIT)
judge utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
  "%.1f%% of %.0f um2 free core (cells %.0f um2), limits %.1f%% to %.1f%%" [expr {100 * $utilization}] \
  [expr {$free / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100 * $low}] [expr {100 * $high}]]

# Outline: a rectangle of about 2.2 to 1, long edge south, and once frozen exactly the frozen core
set aspect [expr {double([$core dx]) / [$core dy]}]
set frozen_core 1
set frozen_note ""
if {[info exists ::env(CORE_SIZE)] && [llength $::env(CORE_SIZE)] == 2} {
  lassign $::env(CORE_SIZE) frozen_width frozen_height
  set frozen_core [expr {[$core dx] == round($frozen_width * $dbu) && [$core dy] == round($frozen_height * $dbu)}]
  set frozen_note ", frozen $frozen_width x $frozen_height um"
}
judge outline [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.1 && $frozen_core}] [format \
  "core %.3f x %.3f um, %.2f to 1%s" [um [$core dx]] [um [$core dy]] $aspect $frozen_note]

# Pins: south and north only, on the pin layers, in the neighbours' order
set south_order {tu_valid tu_ready tu_tile_start tu_last tu_comp* tu_a* tu_h* tu_v* tu_d*}
foreach lane $lanes {
  lappend south_order rd_${lane}_* cl_${lane}_*
}
lappend south_order ahb_*
set north_order {clk rst_n scan_* hclk hresetn}
set problems {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend problems "$name has no single pin shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $::env(PIN_LAYERS)} {
    lappend problems "$name is on $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set base [regsub {\[[0-9]+\]$} $name {}]
  set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : 0}]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    lappend problems "$name is not on the south or north edge"
    continue
  }
  set rank -1
  foreach pattern [set ${edge}_order] {
    incr rank
    if {[string match $pattern $base]} break
  }
  if {![string match [lindex [set ${edge}_order] $rank] $base]} {
    lappend problems "$name has no place on the $edge edge"
    continue
  }
  lappend $edge [list $x $rank $name]
}
foreach edge {south north} {
  set previous -1
  foreach entry [lsort -integer -index 0 [set $edge]] {
    lassign $entry x rank name
    if {$rank < $previous} {
      lappend problems "$name is out of order on the $edge edge"
    }
    set previous $rank
  }
}
foreach entry $north {
  lassign $entry x rank name
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo_dbu && $x < [$box xMax] + $halo_dbu} {
      lappend problems "$name is above [$inst getName], not in a gap between the pairs"
    }
  }
}
judge pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : \
  "[llength $south] south and [llength $north] north on $::env(PIN_LAYERS), in order"}]

# Routing layers: signals and clocks up to M7; M8 and M9 carry only power
set top [[$tech findLayer M7] getRoutingLevel]
set problems {}
foreach {kind setting} [list signal $::env(SIGNAL_LAYERS) clock $::env(CLOCK_LAYERS)] {
  set highest [lindex [split $setting -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top} {
    lappend problems "$kind routing reaches $highest"
  }
}
foreach layer $::env(PIN_LAYERS) {
  if {$layer ni {M5 M7}} {
    lappend problems "pins on $layer"
  }
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $top} {
  lappend problems "the database routes signals up to level $max_layer"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top} {
        lappend problems "[$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : \
  "signals $::env(SIGNAL_LAYERS), clocks $::env(CLOCK_LAYERS), pins $::env(PIN_LAYERS)"}]

# Scan: every plain flop has its scan twin, and once stitched, every chain runs from its scan_in to its
# scan_out on one clock and ends on no synchronizer's first stage
set plain {}
set unscanned {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match DFFASRHQN* $master]} {
    lappend unscanned [$inst getName]
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
set problems {}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan, first [lrange $plain 0 2]"
}
foreach name $unscanned {
  if {![string match *reset* $name]} {
    lappend problems "$name has no scan twin and is no reset synchronizer"
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[root_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend problems "[$inst getName] has SE from [root_of [[$inst findITerm SE] getNet]]"
  }
  if {[root_of [[$inst findITerm SI] getNet]] ne [root_of [[$inst findITerm D] getNet]]} {
    incr stitched
  }
}
if {$stitched} {
  set next {}
  foreach inst $scan_flops {
    dict set next [root_of [[$inst findITerm SI] getNet]] $inst
  }
  set on_chain 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set source [$bterm getName]
    set clocks {}
    set last ""
    while {[dict exists $next $source]} {
      set inst [dict get $next $source]
      dict unset next $source
      incr on_chain
      set clock [root_of [[$inst findITerm CLK] getNet]]
      while {[string match *dbITerm $clock]} {
        set clock [root_of [[[$clock getInst] findITerm CLK] getNet]]
      }
      dict set clocks $clock 1
      set last [$inst getName]
      set source [$inst findITerm QN]
    }
    set output [$block findBTerm scan_out\[$chain\]]
    if {$output eq "NULL" || [root_of [$output getNet]] ne $source} {
      lappend problems "chain $chain does not end at scan_out\[$chain\]"
    }
    if {[dict size $clocks] != 1} {
      lappend problems "chain $chain mixes clocks [dict keys $clocks]"
    }
    if {[string match *first_stage* $last]} {
      lappend problems "chain $chain ends on $last"
    }
  }
  if {$on_chain != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - $on_chain}] scan flops on no chain"
  }
}
judge scan [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : \
  "[llength $scan_flops] scan flops, [llength $unscanned] reset synchronizer flops without scan, chains [expr {$stitched ? "stitched" : "not stitched yet"}]"}]

set failed [llength [lsearch -all $results 0]]
puts "check_floorplan: [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
