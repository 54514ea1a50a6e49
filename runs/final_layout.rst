Final revision in the frozen floorplan
======================================

The final revision, with the weighting patch of eco/ applied to a copy of the
RTL and bench, was synthesized, placed, clocked and routed again inside the
base's frozen floorplan database. Synthesis and the stages up to global
routing ran with the flow of bf9d23f on four threads (cores 8 to 11), and
detailed routing and everything after it on fourteen (cores 0 to 13).

Frozen start
------------

The final revision has no floorplan or grid stage of its own. Its power stage
(flow/frozen.tcl) reads build/base/power/cerise_rdoq.odb, the base database
after taps and grid, makes its taps and supply nets under their own names in
the final netlist, and reads the outline, rows, tracks, pins, macro and tap
placement and the grid's special wiring from a DEF written from that database
with the base's own cells and signal wiring left out. It stops on a macro, port
or supply that does not carry over, and checks that every port keeps its net.

.. code-block:: text

   [INFO ODB-0252]     Updated 302 pins.
   [INFO ODB-0253]     Updated 4451 components.
   [INFO ODB-0132]     Created 2 special nets and 137322 connections.
   Frozen floorplan: 8 macros, 4443 taps, 302 ports, die 0 0 237168 110160

A first try that read the whole base DEF stopped with ODB-0421, because its
NETS section names base cells that the final netlist does not have (ODB-0099),
and a try without the taps and supply nets made first skipped them
(ODB-0248, ODB-0249). On the base netlist, the same start gave pins, special
nets, vias, rows and placed components identical to the base database's DEF.

Placement and the weight's fan-out
----------------------------------

Placement filled 55.3% of the free core on the plan's basis (9,509 um2 of
cells in 17,212 um2), against 52.1% for the base. Its worst paths are the
base's own, the lambda products into the trellis deltas and the relay's first
flag into the lanes' quantizers.

.. code-block:: text

   Timing: clk setup WNS -26.2 ps, TNS -1365.6 ps, 179 endpoints failing
   -26.2     clk    6      25     u_lane_v.u_rate_lookup.r_lambda[*]_reg/QN   u_lane_v.b_delta_two[*]_reg/D
   -21.4     clk    1      23     u_input.g_relay[*].unit_first_reg/QN        u_lane_d.u_quantizer.stage1_saturated_reg/D

The weight is formed once in the input stage and registered in each lane's
relay copy, and then travels with the lane's coefficient through the quantizer
and distortion stages to the weighting stage, where `d_weight` feeds the three
multipliers of the lane. We read these paths at the slow corner after
placement (placement parasitics, ideal clocks) and after global routing and
its repair (global-route parasitics, propagated clocks).

.. table:: Weight paths at the slow corner (slack in ps)

   ==== ================ ========================= ============ =========== ============
   Lane Relay copy at    `d_weight` at             Into relay,  Weighting,  Weighting,
        (x, y) um        (x, y) um                 groute       placed      groute
   ==== ================ ========================= ============ =========== ============
   A    (134.3, 22.1)    (183.3, 21.9)             +39.4        +6.5        +0.3
   H    (132.4, 21.9)    (136.3, 31.6)             +41.8        +9.6        -0.3
   V    (66.9, 22.4)     (78.0, 35.4)              +68.1        +3.5        +0.9
   D    (64.4, 19.7)     (59.9, 20.8)              +53.1        -4.8        +0.3
   ==== ================ ========================= ============ =========== ============

The transform pins lie at the west end (x from 2 to 21 um), the input stage's
hold register at x = 117 um, the relay copies of lanes A and H near x = 133 um
and those of V and D near x = 65 um. The weight's way east to lane A is split
between the relay stage and the quantizer, and the relay paths keep 39 to
68 ps. The tight part is inside each lane. `d_weight` drives 17 loads
from a scan flop of drive 1 (161 ps of slew after placement), so the
weighting stage starts 125 ps late and ends within 5 ps of the period in every
lane. Repair brought all twelve paths to within a picosecond of zero at global
route, none of them the design's worst. The same paths are read again on the
routed layout below.

Clock tree and global routing
-----------------------------

.. code-block:: text

   CTS: macros of lane d on clknet_macro_d, fed beside clkbuf_leaf_4_clk_regs 33.3 um away
   CTS: macros of lane h on clknet_macro_h, fed beside clkbuf_leaf_10_clk_regs 35.1 um away
   [INFO RSZ-0046] Found 1800 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1792 hold buffers.
   Timing: clk setup WNS 0.0 ps, TNS 0.0 ps, 0 endpoints failing
   Timing: hold WNS 10.0 ps

The tree needed 1,792 hold buffers, against 589 in the base for 1,669
endpoints. The nearest register leaf to the lane D and H macros lay 33 to
35 um from them here (4 to 7 um in the base), so those macros are clocked
later and more of their inputs need a buffer of their own. Hold was met at
+10.0 ps after the tree and +9.6 ps after global routing.

Global routing had no overflow, with M2 at 41.9% and M3 at 29.6% (base 39.4%
and 28.4%). Repair on the global routes took clk from -52.8 ps to -2.7 ps
(17 endpoints) and inserted 279 hold buffers.

Detailed routing and the final layout
-------------------------------------

Detailed routing waited for the base's to end, because the router's peak of
about 25 GB leaves no room for two on this machine.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16157.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:21:22, elapsed time = 01:37:12, memory = 23196.26 (MB), peak = 26886.25 (MB)
   Final: 0 routing violations
   Timing: slow setup WNS 9.1 ps
   Timing: fast hold WNS 6.0 ps

The router went from 16,157 markers after its first pass to 1,673, 944, 26, 3,
3 and 0 in seven passes, in 1 h 37 min on fourteen threads. The final stage
filled every row (234,557 fillers) and found no router violation. With
extracted parasitics the flow's own report gave setup +9.1 ps at SS, +261.1 ps
at TT and +353.6 ps at FF, and hold +6.0 ps at FF.

The weight paths read again on the routed layout, with the extracted
parasitics at the slow corner, had gained what the rest of the design gained
from global to detailed routing.

.. table:: Weight paths on the routed layout, slow corner (slack in ps)

   ==== =========== ==========
   Lane Into relay  Weighting
   ==== =========== ==========
   A    +101.2      +31.0
   H    +104.5      +35.2
   V    +128.5      +25.0
   D    +112.9      +37.1
   ==== =========== ==========

Sign-off
--------

`make signoff-revision REVISION=final SIGNOFF_FLAGS=--record`, the final half
of `make signoff`, found the layout and views up to date and ran the whole
`signoff run signoff/cerise_rdoq.toml -D revision=final` on all fifteen cores,
in about 13 minutes.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 227 s
   PASS  frozen       3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  gatesim      24 of 24 items passed, 649 s
   PASS  drc          3 of 3 items passed, 694 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The `[frozen]` check found the pins, the pin order and the outline as in the
base's frozen database, and the goals of the drop held: 64,210 cells
synthesized (6.2% over the base), 10,534 um2 of cells routed, 6,832 and 9,232
beats read with the weighting on, and 44 and 50 cycles of latency. Setup is
+9.1 ps at SS, +261.1 ps at TT and +353.4 ps at FF, hold +6.0 ps at FF and
+16.9 ps at SS, and shift setup +964 ps. The clock-pin slew is 33.5 ps at
typical, port-register skew 39.5 ps, IR drop 0.80% (5.6 mV) and power
62.8 mW, the last two estimates with the macros' typical-only views. The DRC
deck ran on 58 of the 288 windows, with 40,260 markers in the rules that stock
blocks break too. The two surviving mutants are the base's two.

.. table:: Final against base, sign-off figures

   ============================= ============ ============
   Figure                        Base         Final
   ============================= ============ ============
   setup slack, SS (ps)          +20.4        +9.1
   hold slack, FF (ps)           +6.2         +6.0
   clock latency, SS (ps)        307          321
   cells, routed                 65,868       70,499
   cell area, routed (um2)       9,936        10,534
   wire length (um)              283,302      296,653
   power (mW, estimate)          61.4         62.8
   ============================= ============ ============

The project's own checks
------------------------

Scan shift passed through all 17 chains (2,887 bits compared), SLVT is 0.0%
of 70,499 cells, and port-register skew and pin order passed. The floorplan
check failed on one item:

.. code-block:: text

   FAIL utilization: 61.2% of 17212 um2 free core (cells 10534 um2), limits 49.0% to 60.0%
   check_floorplan: 6 passed, 1 failed

The routed cells fill 61.2% of the free core on the plan's basis, over the
project's ceiling of 60% that the check holds the routed layout to. The final
netlist starts 3.2 points above the base (55.3% placed against 52.1%), as the
plan has it, and the tree and repair then added 5.9 points, where the base's
added 5.6. A 55% start leaves 5 points below the ceiling, and the tree and
repair of this flow take about 6. The extra hold buffers of the final tree
(1,792 against 589) are not the cause: the hold repair's own table gives
+1.1% of cell area in both revisions, about 0.7 points each. The miss stays listed in
signoff/pending with its figure. The ceiling is the project's own, not the
specification's, and it is kept as it is.
