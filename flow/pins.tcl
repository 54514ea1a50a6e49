# Pins on the south and north edges in the neighbours' order, found by query of the netlist's ports

# Order rules, west to east: a port takes the first rule that matches its name
set south_rules {
  transform {^tu_(?!a\[|h\[|v\[|d\[)}
  transform {^tu_a\[}
  transform {^tu_h\[}
  transform {^tu_v\[}
  transform {^tu_d\[}
}
foreach lane $lanes {
  lappend south_rules lane_$lane "^rd_${lane}_" lane_$lane "^cl_${lane}_"
}
lappend south_rules ahb {^ahb_}
set north_rules {
  north {^clk$}
  north {^rst_n$}
  north {^scan_}
  north {^hclk$}
  north {^hresetn$}
}

# Ports in order: by rule, then as the netlist's module header lists them, bits upwards
set netlist [open $build/synth/$design.v]
regexp "module $design\\s*\\((\[^)\]*)\\)" [read $netlist] -> header
close $netlist
set base_order {}
foreach port [split [string map {" " "" "\n" ""} $header] ,] {
  dict set base_order $port [dict size $base_order]
}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : 0}]
  set base [regsub {\[[0-9]+\]$} $name {}]
  set placed 0
  foreach edge {south north} {
    set rank 0
    foreach {group pattern} [set ${edge}_rules] {
      if {[regexp $pattern $name]} {
        lappend $edge [list $rank [dict get $base_order $base] $bit $name $group]
        set placed 1
        break
      }
      incr rank
    }
    if {$placed} break
  }
  if {!$placed} {
    error "port $name has no place in the pin order"
  }
}
# lsort is stable, so sorting by bit, then netlist order, then rule leaves the rule first
set south [lsort -integer -index 2 $south]
set south [lsort -integer -index 1 $south]
set south [lsort -integer -index 0 $south]
set north [lsort -integer -index 2 $north]
set north [lsort -integer -index 1 $north]
set north [lsort -integer -index 0 $north]

# Runs of pins: each group of the south edge starts where its logic is, then groups are pushed apart
# west to east, and back from the east end if they overrun it
set pitch $::env(PIN_PITCH)
set gap [expr {4 * $pitch}]
set groups {}
foreach entry $south {
  dict lappend groups [lindex $entry 4] [lindex $entry 3]
}
set starts {}
dict for {group names} $groups {
  set width [expr {([llength $names] - 1) * $pitch}]
  switch -glob $group {
    transform { set start $core_left }
    ahb { set start [expr {$core_right - $width}] }
    lane_* {
      set column [lsearch $lanes [string range $group 5 end]]
      set start [expr {$core_left + ($column + 0.5) * $column_width - $width / 2}]
    }
  }
  lappend starts [list $group $start $width]
}
set previous_end [expr {$core_left - $gap}]
set pushed {}
foreach item $starts {
  lassign $item group start width
  set start [expr {max($start, $previous_end + $gap)}]
  lappend pushed [list $group $start $width]
  set previous_end [expr {$start + $width}]
}
set next_start [expr {$core_right + $gap}]
set runs {}
foreach item [lreverse $pushed] {
  lassign $item group start width
  set start [expr {min($start, $next_start - $gap - $width)}]
  if {$start < $core_left} {
    error "the south pins do not fit along the core at a pitch of $pitch um"
  }
  set runs [linsert $runs 0 [list [dict get $groups $group] $start]]
  set next_start $start
}

# North pins share the gaps between the macro pairs
set pairs {}
foreach entry $macros {
  lassign $entry inst lane ram
  set box [$inst getBBox]
  dict lappend pairs $lane [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set spans {}
foreach lane $lanes {
  set edges [lsort -real [dict get $pairs $lane]]
  lappend spans [list [lindex $edges 0] [lindex $edges end]]
}
set names [lmap entry $north {lindex $entry 3}]
set gap_count [expr {[llength $spans] - 1}]
set north_runs {}
for {set index 0} {$index < $gap_count} {incr index} {
  set first [expr {$index * [llength $names] / $gap_count}]
  set last [expr {($index + 1) * [llength $names] / $gap_count - 1}]
  set run [lrange $names $first $last]
  set gap_west [expr {[lindex $spans $index 1] + $halo}]
  set gap_east [expr {[lindex $spans [expr {$index + 1}] 0] - $halo}]
  set width [expr {([llength $run] - 1) * $pitch}]
  if {$width > $gap_east - $gap_west} {
    error "[llength $run] north pins do not fit between the macro pairs at $gap_west to $gap_east um"
  }
  lappend north_runs [list $run [expr {($gap_west + $gap_east - $width) / 2}]]
}

# Pins alternate between the pin layers, each on its own layer's tracks
set length 0.192
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach {edge edge_runs y} [list south $runs [expr {$length / 2}] north $north_runs [expr {$die_top - $length / 2}]] {
  set count 0
  foreach run $edge_runs {
    lassign $run run_names start
    set x $start
    foreach name $run_names {
      set layer [lindex $::env(PIN_LAYERS) [expr {$count % [llength $::env(PIN_LAYERS)]}]]
      set tech_layer [[$db getTech] findLayer $layer]
      set tracks [$block findTrackGrid $tech_layer]
      lassign [$tracks getGridPatternX 0] origin track_count step
      set track_x [expr {($origin + $step * round(($x * $dbu - $origin) / $step)) / double($dbu)}]
      set width [expr {[$tech_layer getWidth] / double($dbu)}]
      place_pin -pin_name $name -layer $layer -location [list $track_x $y] -pin_size [list $width $length]
      set x [expr {$x + $pitch}]
      incr count
    }
  }
}
