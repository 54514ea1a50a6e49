# Global routing with repair and antennas

set start cts
set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set report_dir $build/groute

set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set started [clock seconds]

# Global routing
# Each layer keeps a share of its tracks back for the detailed router. M2 holds the most pins and
# vias, so it keeps the most.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
puts "Elapsed: [expr {[clock seconds] - $started}] s to global routing"

# Repair on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "Elapsed: [expr {[clock seconds] - $started}] s to repair"

# Antennas
# The kit's LEF has no antenna rules, so this finds nothing unless rules are added.
if {[check_antennas]} {
  repair_antennas -iterations 5 -jumper_only
  check_antennas -report_file $report_dir/antennas_global.txt
}

write_db $build/groute/$design.odb

# Reports
source [file join [file dirname [info script]] report.tcl]
