# Floorplan: outline, rows and tracks, macros, pins and taps

set start synth
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-9)}
}

# Cell area with scan flops in
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [$db findMaster [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]]
  set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
}

# Macros, found by name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_bank_([a-z])\.u_ram([01])\.u_macro$} [$inst getName] -> lane ram]} {
    error "macro [$inst getName] is not a bank of a lane"
  }
  lappend macros [list $inst $lane $ram]
}
set lanes $::env(LANE_ORDER)
if {[llength $macros] != 2 * [llength $lanes]} {
  error "found [llength $macros] macros, expected two for each lane of $lanes"
}
set macro_master [$db findMaster $::env(MACRO_MASTER)]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Outline
# The utilization counts cells over the core less the macros and their halos. The north halo lies outside
# the core, since the macros are flush with its north edge. The core's height is a multiple of 2.16 um
# (8 rows, 45 M4 tracks), so the macros' north edges and M4 pins land on the track grid; its width is
# a multiple of 0.432 um, which is on the site, M1, M3 and M5 grids.
set halo $::env(MACRO_HALO)
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set halo_area [expr {[llength $macros] * (($macro_width + 2 * $halo) * ($macro_height + $halo) - $macro_width * $macro_height)}]
set core_area [expr {$cell_area / $::env(CORE_UTILIZATION) + $macro_area + $halo_area}]
set core_height [expr {2.16 * round(sqrt($core_area / $::env(CORE_ASPECT)) / 2.16)}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
# A frozen outline overrides the one from the cell area
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
set margin $::env(CORE_MARGIN)
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, halos %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $halo_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# Each lane's pair stands at the top of its column, upright. Bank 0 is mirrored so that both pin
# edges face the channel between the pair, which leads down into the lane.
set channel $::env(MACRO_CHANNEL)
set column_width [expr {$core_width / [llength $lanes]}]
foreach entry $macros {
  lassign $entry inst lane ram
  set center [expr {$core_left + ([lsearch $lanes $lane] + 0.5) * $column_width}]
  set west [snap_up [expr {$center - $macro_width - $channel / 2}] 0.432]
  if {$ram == 0} {
    set x $west
    set orientation MY
  } else {
    set x [snap_up [expr {$west + $macro_width + $channel}] 0.432]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $macro_height}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] pins.tcl]

# Taps
# Rows are cut at the macros' halos, which keeps cells out of them, and every row piece gets
# end caps and taps.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_$first_tag -endcap_master TAPCELL_ASAP7_75t_$first_tag \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/floorplan/$design.odb
