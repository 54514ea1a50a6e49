# Placement: timing-driven global placement, electrical repair and legalization at the slow corner

set start scan
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Constraints
# read_sdc only warns about a name that matches nothing, so its messages are read back and any warning
# stops the stage. So does any endpoint that check_setup finds unconstrained.
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages found]} {
  error "constraints: $found"
}
# The resets have a set_max_delay in place of an input delay, so inputs without one are not reported.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [string trim [utl::teeStringEnd]]
if {$unconstrained ne ""} {
  error "constraints leave paths unchecked: [lindex [split $unconstrained \n] 0]"
}

# Supplies
# Every supply pin must be on its net and every grid on one piece, before placement and again after repair.
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
check_supplies

# Wire parasitics
# The platform's clock wire estimate is 51 ohm/um, more than twice the M5 that the tree will use.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Global placement
set started [clock seconds]
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
puts "Elapsed: [expr {[clock seconds] - $started}] s to global placement"

# Repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_$first_tag/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_$first_tag/H
global_connect
puts "Elapsed: [expr {[clock seconds] - $started}] s to repair"

# Legalization
detailed_placement
check_placement -verbose
puts "Elapsed: [expr {[clock seconds] - $started}] s to legalization"

# Supplies, also of the cells that repair added
check_supplies

write_db $build/place/$design.odb

estimate_parasitics -placement
set report_dir $build/place
source [file join [file dirname [info script]] report.tcl]
