# Flow settings by stage, read by the Makefile and exported to the scripts

export DESIGN = cerise_rdoq
export REVISION ?= base
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Machine. Results repeat only at the same thread count, so the counts are fixed here and only the cores
# may change. Detailed routing peaks near 27 GB, so the two revisions route one after the other on most
# of the cores, and make signoff builds everything else for them side by side.
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
ROUTE_THREADS ?= 14
ROUTE_CPUS ?= 0-13
BASE_CPUS ?= 0-7
FINAL_CPUS ?= 7-14

# Synthesis
# LVT first gives the flops; SLVT is left to timing repair, which may use it where a path needs it.
export SYNTH_VT = LVT RVT
export SYNTH_ABC_DELAY_PS = 900
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
export CORE_UTILIZATION = 0.51
export UTILIZATION_LIMIT = 0.60
export CORE_ASPECT = 2.2
export CORE_MARGIN = 2.16
# Outline frozen at RTL freeze: the final revision's netlist fills 55% of it and the base's about 52%
export CORE_SIZE ?= 232.848 105.840
export MACRO_MASTER = fakeram_256x64
export MACRO_HALO = 2.16
export MACRO_CHANNEL = 12.0
export LANE_ORDER = d v h a
export PIN_LAYERS = M5 M7
export PIN_PITCH = 0.384
export TAP_DISTANCE = 25

# Power grid
export BUMP_PITCH = 40.0
export BUMP_SIZE = 16.0

# Placement and routing
export FUNC_SDC = constraints/cerise_rdoq_func.sdc
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export CLOCK_WIRE_LAYER = M5
export PLACE_DENSITY = 0.62
export SCAN_VT = LVT
