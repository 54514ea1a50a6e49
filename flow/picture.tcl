# Placed cells by unit, drawn by flow/picture.py for the documents

read_db $::env(BUILD_DIR)/place/$::env(DESIGN).odb
set block [ord::get_db_block]
set boxes [open $::env(BUILD_DIR)/place/boxes.txt w]

proc box {channel kind box} {
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {![regexp {^u_(lane_[avhd]|bank_[avhd]|input|ahb|config_send|config_receive)\.} $name -> kind]} {
    set kind other
  }
  box $boxes $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      box $boxes pin $shape
    }
  }
}
close $boxes
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] picture.py] $::env(BUILD_DIR)/place/boxes.txt \
  runs/$::env(DESIGN)_$::env(REVISION)_placed.png
