# ECO round, second session: the threshold-voltage swaps that flow/eco.tcl listed, made on the routed
# database as detailed routing wrote it, patches included. Each listed instance must exist with the
# listed master, and the listed twin must exist; anything else stops the stage.

set start route
set corners {slow}
source [file join [file dirname [info script]] corners.tcl]
set report_dir $build/eco

set list [open $report_dir/swaps.txt]
set count 0
foreach line [split [read $list] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name old new
  # Looked up by timing's hierarchical name, which the database stores with its brackets escaped
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1 || [get_full_name $cells] ne $name} {
    puts "ECO FAIL: no instance $name"
    exit 1
  }
  set inst [sta::sta_to_db_inst $cells]
  if {[[$inst getMaster] getName] ne $old} {
    puts "ECO FAIL: $name is [[$inst getMaster] getName], not $old"
    exit 1
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    puts "ECO FAIL: no master $new"
    exit 1
  }
  if {![$inst swapMaster $master]} {
    puts "ECO FAIL: $name did not take $new"
    exit 1
  }
  incr count
}
close $list
puts "ECO: $count swaps made"

write_db $build/eco/$design.odb
