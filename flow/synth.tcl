# Synthesis to ASAP7 at the slow corner

yosys -import
source [file join [file dirname [info script]] platform.tcl]
set top $::env(DESIGN)
set out $::env(BUILD_DIR)/synth

# Cells and macro as black boxes
foreach lib [concat $slow_libs [list $macro_lib]] {
  read_liberty -lib $lib
}
set liberty_args [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]

# Options
# Assertions are for simulation and stay out of the netlist.
set options {--ignore-assertions}
if {[info exists ::env(RATE_ENTRIES)] && $::env(RATE_ENTRIES) ne ""} {
  lappend options -G RATE_ENTRIES=$::env(RATE_ENTRIES)
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $constraints "set_load 3.0"
close $constraints
set abc_args [list -D $::env(SYNTH_ABC_DELAY_PS) -constr $out/abc.constr {*}$dont_use {*}$liberty_args]

# Cells by unit
# A first read keeps the hierarchy and is mapped module by module for the count alone; the netlist
# comes from a flat read below.
read_slang -top $top --keep-hierarchy {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top $top
synth -top $top -nofsm -run :fine
memory_map
techmap
opt -fast
dfflibmap -liberty $flop_lib -dont_use DFFHQx4*
abc {*}$abc_args
opt_clean -purge
tee -q -o $out/units.txt stat -top $top {*}$liberty_args
design -reset
foreach lib [concat $slow_libs [list $macro_lib]] {
  read_liberty -lib $lib
}

# RTL
read_slang -top $top {*}$options {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Coarse synthesis
# No FSM extraction: it drops the recovery from illegal states as unreachable.
synth -top $top -nofsm -run :fine
opt_clean -purge

# Mapping
memory_map
opt -full
techmap
opt -fast -purge

# Register names, kept for equivalence
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan step swaps them to SDFH.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4*
opt -fast

# Logic
abc {*}$abc_args
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y
opt_clean -purge

check
tee -q -o $out/stat.txt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noexpr -noattr -nohex -nodec $out/$top.v
