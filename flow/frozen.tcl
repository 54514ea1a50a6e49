# A later revision's start: the base's frozen floorplan database with this revision's netlist

set start synth
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Frozen floorplan
# The floorplan DEF reader places only what the netlist already holds, so the taps and the supply
# nets of the frozen database are made first, under their own names. It then takes the outline, rows,
# tracks, pins, macro and tap placement and the grid's special wiring from the DEF.
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
set frozen [[$frozen_db getChip] getBlock]

set taps 0
set macros 0
foreach inst [$frozen getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set twin [$block findInst [$inst getName]]
    if {$twin eq "NULL" || [[$twin getMaster] getName] ne [$master getName]} {
      error "macro [$inst getName] ([$master getName]) of the frozen floorplan is not in this netlist"
    }
    incr macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    odb::dbInst_create $block [$db findMaster [$master getName]] [$inst getName]
    incr taps
  }
}
foreach net [$frozen getNets] {
  if {![$net isSpecial]} continue
  set supply [odb::dbNet_create $block [$net getName]]
  $supply setSpecial
  $supply setSigType [$net getSigType]
  foreach pin [$net getBTerms] {
    set bterm [odb::dbBTerm_create $supply [$pin getName]]
    $bterm setIoType [$pin getIoType]
    $bterm setSigType [$pin getSigType]
  }
}

# The base's own cells and signal wiring stay out of the DEF, so that the reader cannot join this
# netlist's nets to the base's. Each port keeps its net, and is checked to keep it.
foreach inst [$frozen getInsts] {
  set type [[$inst getMaster] getType]
  if {![[$inst getMaster] isBlock] && $type ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$frozen getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}
set port_nets {}
foreach bterm [$block getBTerms] {
  dict set port_nets [$bterm getName] [[$bterm getNet] getName]
}

set frozen_def $build/power/frozen.def
odb::write_def $frozen $frozen_def
read_def -floorplan_initialize $frozen_def
file delete $frozen_def
dict for {port net} $port_nets {
  if {[[[$block findBTerm $port] getNet] getName] ne $net} {
    error "port $port left its net $net"
  }
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Every macro, tap and pin of the frozen floorplan must now be placed, and the grid present
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed != $macros + $taps} {
  error "$placed instances placed, expected $macros macros and $taps taps"
}
foreach bterm [$block getBTerms] {
  if {[$frozen findBTerm [$bterm getName]] eq "NULL"} {
    error "port [$bterm getName] is not in the frozen floorplan"
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
foreach net {VDD VSS} {
  if {[llength [[$block findNet $net] getSWires]] == 0} {
    error "$net has no grid"
  }
}
if {[llength [$block getBTerms]] != [llength [$frozen getBTerms]]} {
  error "[llength [$block getBTerms]] ports, the frozen floorplan has [llength [$frozen getBTerms]]"
}
set die [$block getDieArea]
puts [format "Frozen floorplan: %d macros, %d taps, %d ports, die %d %d %d %d" $macros $taps \
  [llength [$block getBTerms]] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

write_db $build/power/$design.odb
