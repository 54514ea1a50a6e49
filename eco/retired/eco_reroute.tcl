# Retired rerouting ECO round, kept as it ran with make eco at commit 90cc281 (flow/eco.tcl there); no make target reads it now

set start route
set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set report_dir $build/eco

set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Parasitics of the routed layout, read into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/routed.spef
foreach corner $corners {
  read_spef -corner $corner $report_dir/routed.spef
}
report_worst_slack -max
report_worst_slack -min

# Each net's pins and their places, to find the nets that the repair touches
proc pin_places {} {
  set places {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set places [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }]]
  }
  return $places
}
set before [pin_places]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalization of the new and resized cells alone: the others are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
    && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Rerouting of every net whose pins changed or moved
set changed 0
set after [pin_places]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO: $changed nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Supplies of the new cells; the final stage fills the rows again
check_placement -verbose
global_connect

write_db $build/eco/$design.odb
