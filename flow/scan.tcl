# Scan flops: every DFFHQN becomes its SDFH twin, with the chains left for stitching

set start power
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# swapMaster refuses a master with more pins, so each flop is made again under its own name.
# Until the chains are stitched, SI takes the flop's own D, so shift keeps the function and no tie
# cells are needed. SE joins scan_en.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]_ASAP7_75t_.*)$} $master_name -> suffix]} continue
  set twin [$db findMaster SDFH$suffix]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ($master_name)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH"

# The reset synchronizers' flops have no scan twin
set unscanned {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
puts "Scan: [llength $unscanned] flops without a twin: [join $unscanned {, }]"
global_connect

write_db $build/scan/$design.odb
