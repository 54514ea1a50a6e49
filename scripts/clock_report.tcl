# Insertion delay, skew and slew of each clock at its registers and macros, at one corner

set start $::env(STAGE)
set corners [list $::env(CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]

set ::clock_tree_built 1
read_sdc constraints/cerise_rdoq_func.sdc
source $platform_dir/setRC.tcl
set spef $build/$start/$design.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} elseif {$start ne "cts"} {
  error "no parasitics at $spef"
} else {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  estimate_parasitics -placement
  set parasitics estimated
}
report_worst_slack -max

# Clock network, followed from the clock ports through buffers, inverters and clock gates
set tree_pins {}
set sinks {}
foreach port {clk hclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  if {[lindex $nets 0] eq "NULL"} {
    error "$port has no net"
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name [[$iterm getMTerm] getName]
      lappend tree_pins [list $port [$inst getName]/$pin_name]
      if {[$iterm isOutputSignal]} continue
      if {[$master isBlock]} {
        dict lappend sinks $port [list macro [$inst getName]/$pin_name]
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict lappend sinks $port [list register [$inst getName]/$pin_name]
      } else {
        error "$port reaches [$inst getName]/$pin_name of [$master getName], which the report does not follow"
      }
    }
  }
  if {![dict exists $sinks $port]} {
    error "$port reaches no register or macro"
  }
}

# Latency at each sink, midway between its early and late arrival
set report [open $build/$start/clock_$::env(CORNER).txt w]
puts $report "Clocks at the $::env(CORNER) corner, $parasitics parasitics"
puts $report [format "%-6s %-9s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]
dict for {clock entries} $sinks {
  foreach kind {register macro} {
    set latencies {}
    foreach entry $entries {
      lassign $entry sink_kind name
      if {$sink_kind ne $kind} continue
      set pin [get_pins $name]
      lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    if {![llength $latencies]} continue
    set sorted [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set line [format "%-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $latencies] [lindex $sorted 0] \
      $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    puts $report $line
    puts $line
  }
}

# Slew on the tree: worst at the registers' and macros' clock pins, and the worst pins of the tree
set slews {}
foreach entry $tree_pins {
  lassign $entry clock name
  lappend slews [list $name [get_property [get_pins $name] slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
dict for {clock entries} $sinks {
  foreach kind {register macro} {
    set worst {"" 0.0}
    foreach entry $entries {
      lassign $entry sink_kind name
      if {$sink_kind ne $kind} continue
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > [lindex $worst 1]} {
        set worst [list $name $slew]
      }
    }
    if {[lindex $worst 0] eq ""} continue
    set line [format "Clock slew: %s %s %.1f ps at %s" $clock $kind [lindex $worst 1] [lindex $worst 0]]
    puts $report $line
    puts $line
  }
}
foreach entry [lrange $slews 0 4] {
  puts $report [format "Tree slew: %.1f ps at %s" [lindex $entry 1] [lindex $entry 0]]
}
close $report
