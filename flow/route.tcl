# Detailed routing of the global routes, then antennas

set start groute
set corners {slow fast}
source [file join [file dirname [info script]] corners.tcl]
set report_dir $build/route

set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set started [clock seconds]

# Detailed routing
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10 \
  -verbose 1
puts "Elapsed: [expr {[clock seconds] - $started}] s to detailed routing"
if {[check_antennas -report_file $report_dir/antennas.txt]} {
  repair_antennas -iterations 5 -jumper_only
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

global_connect

write_db $build/route/$design.odb

# Reports
source [file join [file dirname [info script]] report.tcl]
