First routed base and sign-off
==============================

The base revision went from the frozen-outline placement through every back-end
stage to GDS with the flow of commit 263e24b (RTL of c6cfd65, eight threads on
cores 0 to 7), and the whole `signoff run` was run on the result twice. The
first run failed on one timing item in the shift mode, which was a fault of the
constraints. The second run, with the constraints fixed in 686417e and the layout
unchanged, is the one recorded in runs/signoff.csv.

Scan chains and clock trees
---------------------------

Seventeen chains were stitched by location: four on `clk` in each lane column
(562 to 631 flops each) and one on `hclk` (264 flops). Port buffers (158) went
in at the same stage.

.. code-block:: text

   CTS: macros of lane a on clknet_macro_a, fed beside clkbuf_leaf_16_clk_regs 6.9 um away
   CTS: macros of lane v on clknet_macro_v, fed beside clkbuf_leaf_12_clk_regs 4.3 um away
   worst slack max -90.09
   worst slack min -80.69
   [INFO RSZ-0032] Inserted 589 hold buffers.
   Timing: clk setup WNS 0.0 ps, TNS 0.0 ps, 0 endpoints failing
   Timing: hold WNS 10.0 ps

The macro clock pins were taken off the tree builder's nets and hung on a
buffer of their own beside a leaf of the register tree. With the constraints
read again after the tree, timing was met with estimated parasitics. Most of
the 589 hold buffers sit on the macros' inputs and on the scan inputs.

Routing
-------

.. code-block:: text

   M2              403513        159012           39.41%             0 /  0 /  0
   M3              705798        200583           28.42%             0 /  0 /  0
   Total          3214557        497337           15.47%             0 /  0 /  0
   [INFO RSZ-0094] Found 634 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 127 hold buffers.
   worst slack max -5.52
   [INFO DRT-0199]   Number of violations = 16670.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:14:07, elapsed time = 02:44:26, memory = 21747.22 (MB), peak = 24492.43 (MB)

Global routing had no overflow. Repair on the global routes took clk from
-44.3 ps to -5.5 ps and left hold at +10.0 ps. Detailed routing went from
16,670 markers after the first pass to 1,594, 940, 27, 8, 8 and 0 in seven
passes. It took 2 h 44 min, which is most of the run, and the first three
passes each took 25 to 45 minutes. The next route should be judged at global
route and restarted from a saved global-route database.

The final stage filled every row (254,491 fillers), found no router violation,
extracted the parasitics and wrote the GDS by KLayout with the platform's layer
map (324,810 instances, 157 cells).

.. table:: Figures by stage (slow corner; clk WNS from the flow's own reports)

   ================= ======== ======== ============ ========= =========
   Figure            placed   tree     global route routed    sign-off
   ================= ======== ======== ============ ========= =========
   clk WNS (ps)      -26.9    0.0      -5.5         +20.3     met
   hold WNS (ps)     -7.2     +10.0    +10.0        +4.0      +4.0
   cells             60,377   65,473   65,868       65,868    65,868
   cell area (um2)   8,966    9,901    9,936        9,936     9,936
   ================= ======== ======== ============ ========= =========

Clocks on the final layout
--------------------------

.. code-block:: text

   Clocks at the typical corner, extracted parasitics
   clock  sinks      count    min_ps   mean_ps    max_ps   skew_ps
   clk    register    9639     197.7     226.6     261.1      63.4
   clk    macro          8     262.1     267.8     275.2      13.1
   hclk   register     266     125.8     129.8     139.1      13.3
   Clock slew: clk register 25.3 ps at g_lane_reset\[0\].stage\[1\]_reg/CLK
   Clock slew: clk macro 36.9 ps at u_bank_v.u_ram1.u_macro/clk

The clock-pin slew is 25.3 ps at the registers and 36.9 ps at the macros at the
typical corner (31.2 and 50.8 ps at the slow corner), against the 60 ps limit.
The macros are clocked about 41 ps after the registers' mean.

First sign-off run
------------------

.. code-block:: text

   OPEN  slack        39 of 42 items passed, 295 s
           fail output_setup/shift/SS: -3.3578 ns (at least 0), rst_n to rd_a_valid; 10 of 120 endpoints miss
   SIGNOFF FAIL cerise_rdoq-base (not signed off): 7 passed; failed: gatesim, equiv, rtl, ...

Every other check passed its items and failed only on rows of signoff/pending
under which nothing failed any more. The shift-mode miss came from the
constraints. Both modes shared the bound of one `clk` period on paths from the
reset ports. In the shift mode the resets bypass the synchronizers, so they
reach the coder's valid and ready outputs through logic, and a 1.122 ns bound
less the 4 ns output budget can't be met.

The tester holds both resets high during a shift, so the shift constraints now
hold `rst_n` and `hresetn` at 1 by case analysis, and the reset bounds moved
from the shared crossing file into the functional constraints, where they were
already in force. The functional mode is timed exactly as before, so the
layout did not change. The shift-mode [[crossing]] entry for the resets was
removed because no reset path is left in that mode. The stale rows were taken
out of signoff/pending.

Second sign-off run
-------------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 427 s
   PASS  lvs          7 of 7 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1061 s
   PASS  ir           2 of 2 items passed, 1157 s
   SIGNOFF PASS cerise_rdoq-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Main figures of the second run

   ================================== ===================== ==========================
   Figure                             Measured              Limit or target
   ================================== ===================== ==========================
   setup slack, func, SS / TT / FF    +20.3 / +267 / +364   0 ps
   hold slack, func, SS / TT / FF     +24.3 / +15.0 / +4.0  0 ps
   setup slack, shift, SS             +930 ps               0 ps
   clock-pin slew, typical            25.3 ps               60 ps
   port-register skew, worst corner   45.4 ps               5% of the period
   clock latency, slow corner         307 ps
   static IR drop                     0.68% (4.8 mV)        2% per rail
   power at the workload, typical     61.4 mW               estimate (macros at 3 mW)
   DRC markers in judged rules        0                     58 of 288 windows drawn
   wire length                        283,233 um            M2 to M7
   ================================== ===================== ==========================

The base revision is signed off on this layout. The antenna check had nothing
to judge, since the kit's LEF has no antenna rules, and `record` wrote the 32
figures of runs/signoff.csv from this run. The LVS check traced the GDS's metal
and vias to the cells' pins, since ASAP7 has no LVS deck. Paths, power and drop
at the macros rest on their typical-only views and are estimates.

Project checks on the final layout
----------------------------------

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 2475 bits compared
   SLVT PASS: 0.0% of 65868 cells (LVT 18027, RVT 47841, SLVT 0), limit 28%
   check_floorplan: 7 passed, 0 failed
   PORT SKEW PASS: clk at slow, 342 port registers, mean 307.4 ps, worst +45.4 ps at u_lane_h.u_traceback.g_level[6].level_entry[3]_reg/CLK (scan_in[9]), window 56.1 ps, 0 outside
   PORT SKEW PASS: clk at typical, 342 port registers, mean 226.6 ps, worst +33.6 ps at u_lane_h.u_traceback.g_level[6].level_entry[3]_reg/CLK (scan_in[9]), window 56.1 ps, 0 outside
   PORT SKEW PASS: clk at fast, 342 port registers, mean 183.0 ps, worst +27.9 ps at u_bank_h.state[1][0]_reg/CLK (rd_h_ready), window 56.1 ps, 0 outside
   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7

These ran on the final layout and its views before the constraints were
changed (`make backend-checks`). The floorplan check gives 57.7% of the free
core on the plan's basis for the routed base, against about 51% at the start:
the tree, the port and hold buffers and the repair added 5,491 cells.

Not run or not judged
---------------------

- The final revision has not been through the back end. Its outline and pins
  are the base's, so its layout is the next run.
- The deck ran on 58 of the die's 288 windows, which is what `signoff` draws.
- The macros are black boxes with typical-only timing views, so their paths,
  power and IR drop are estimates.
- `make signoff` after this change rebuilds from the scan stage, because the
  constraints are inputs of every back-end stage. The layout judged here was
  built with the constraints of 263e24b, whose functional mode is the same.
