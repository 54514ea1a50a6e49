Final revision: area recovery in the clock tree
================================================

Release 1.0's final revision routed at 61.2% of the free core, over the
project's ceiling of 60% (10,534 um2 of cells in 17,212 um2). The placed
netlist fills 55.3%, so about 5.9 points came from the stages after placement.
We broke that growth down from the stage databases of release_1_0 before
choosing a fix, then rebuilt the final revision from its scan-stitched
database with the fix (run `final_recovery`: the flow of commit 8413cfe,
cores 0 to 7, eight threads up to global routing, detailed routing on 14,
views and sign-off at da42628). Synthesis, the frozen floorplan, scan
insertion, placement and stitching are release_1_0's, whose inputs did not
change.

Where the area went
-------------------

Each cell that a stage added was classed by its name (the tree builder's
`clkbuf`, `clkload` and `delaybuf`, repair's `hold` and the rest) and its
master, and each cell that a stage resized was counted by its change of
area. Cells and um2 of release_1_0 and of this run, up to global routing
(detailed routing adds no cells):

.. table::

   ==========================================  ======  ========  ======  ========  ======  ========
   Stage and purpose                           Base              Final             Final, this run
   ------------------------------------------  ----------------  ----------------  ----------------
   \                                           cells   um2       cells   um2       cells   um2
   ==========================================  ======  ========  ======  ========  ======  ========
   placed netlist                              60,377  8,965.8   64,574  9,509.7   64,574  9,509.7
   scan enable tree (BUFx24, BUFx6f)           192     77.5      199     80.0      199     80.0
   port buffers (BUFx2)                        175     12.9      184     13.6      184     13.6
   clock tree buffers                          1,983   520.4     2,041   535.6     2,041   325.0
   clock tree dummy loads (INV, CKINVDC, BUF)  803     109.7     835     111.0     0       0.0
   clock tree delay buffers (BUFx12f)          117     30.7      150     39.4      146     38.3
   hold buffers after the tree (HB4xp67)       1,761   176.3     1,792   181.4     1,796   181.5
   setup buffers and clones after the tree     84      7.2       188     15.5      201     16.9
   setup upsizing after the tree               223     1.0       555     1.9       433     2.1
   setup buffers and clones at global route    271     21.7      287     22.7      311     25.3
   hold buffers at global route                127     9.3       279     20.3      73      5.3
   setup upsizing at global route              1,025   4.7       1,112   5.1       1,263   6.4
   removed at global route                     3       -0.3      7       -0.5      7       -0.6
   total at global route                       65,868  9,936.0   70,499  10,534.5  69,496  10,202.4
   ==========================================  ======  ========  ======  ========  ======  ========

The clock tree is two thirds of the growth in both revisions: 686 um2 of the
final's 1,025 um2 between placement and global routing. Every tree buffer was
BUFx12f (0.262 um2), the only size in the flow's list. The tree builder gives
each clock gate an H-tree of that buffer, so a gate of seven or eight
registers (the rate tables' 192 entry gates and the tracebacks' 128 level
gates) got three BUFx12f for its registers, and 835 dummy loads balanced the
branches. Hold repair is the next part, 202 um2, and it is mostly the scan
chains and register-to-register paths through one inverter: 672 of the hold
buffers drive an SI pin and 413 more drive an inverter into a D pin. Setup
repair added 45 um2 in all, design repair none after placement.

The hold buffer counts that the logs print (589 in base, 1,792 in final) are
repair's insertions, not its cells: the base's 589 insertions left 1,761 cells
in chains, the final's 1,792 left 1,792. The hold area is the same in both
revisions.

Fix
---

Experiments on release_1_0's final scan-stitched database (tree stage only,
two threads each, so their figures are close to but not those of an
eight-thread run):

.. table::

   ===================================================  ========  =====  ======  ======  ==========  ==========
   Tree settings                                        Area      Setup  Hold    Reg.    Clock slew  Port skew
                                                        after     WNS    WNS     skew    at slow     at slow
                                                        tree um2  ps     ps      ps      ps
   ===================================================  ========  =====  ======  ======  ==========  ==========
   release 1.0 (BUFx12f, dummy loads)                   10,487    0.0    10.0    103.3   55.7        pass
   BUFx4f, BUFx6f and BUFx12f listed                    10,491    0.0    10.0    \-      \-          \-
   BUFx6f leaf buffers                                  10,480    0.1    10.0    \-      \-          \-
   BUFx6f everywhere, no dummy loads                    10,127    -0.2   10.0    129.5   66.7        fail (15)
   BUFx4f everywhere, no dummy loads                    10,137    -2.5   -23.1   151.1   80.6        \-
   BUFx12f, no dummy loads                              10,383    0.0    10.0    105.3   55.7        pass
   no dummy loads, BUFx4f where 8 or fewer registers    10,166    0.0    10.0    92.7    55.6        pass
   the same where 16 or fewer                           10,101    0.1    10.0    99.1    79.6        pass
   ===================================================  ========  =====  ======  ======  ==========  ==========

A longer buffer list changed nothing: the tree builder characterizes with its
strongest buffer and uses it throughout. A weaker buffer everywhere saves the
most, but the clock slew at slow goes over the tree's 60 ps target and 15 port
registers leave the specification's skew window. So the final revision keeps
the tree as it is built and then gives each tree buffer with at most eight
registers below it a BUFx4f (1,445 buffers), without dummy loads
(flow/backend.mk, `CTS_SMALL_TREE_BUFFER`, `CTS_SMALL_TREE_SINKS`,
`CTS_DUMMY_LOADS`). The macro feed buffers stay BUFx12f. Sixteen registers is
too many for a BUFx4f at slow (79.6 ps). The base keeps its released tree:
with the changed flow/cts.tcl, its tree stage run again on release_1_0's
scan-stitched database of the base (eight threads) gave the same 65,473
cells, masters and locations as release_1_0's.

Global routing
--------------

.. code-block:: text

   Size: 69496 cells (10202 um2), 4443 taps and end caps, 8 macros
   Timing: clk setup WNS -3.8 ps, TNS -23.8 ps, 20 endpoints failing
   Timing: hold WNS 10.0 ps
   PASS utilization: 59.3% of 17212 um2 free core (cells 10202 um2), limits 49.0% to 60.0%

Global routing had no overflow (16.2% of the resources used, as in
release 1.0). The setup miss before detailed routing is of the size that
release 1.0's final carried at the same point (-2.7 ps), which routed and
extracted at +9.1 ps at SS.

Routed layout and sign-off
--------------------------

Detailed routing on 14 threads took 7,132 s (beside other runs for its first
hour) and ended with no violation after its stubborn-tiles pass, as
release 1.0's did. `make signoff-revision REVISION=final
SIGNOFF_FLAGS=--record` then wrote the final layout, its GDS and views, and
ran the whole `signoff run` and the project's checks on it:

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS utilization: 59.3% of 17212 um2 free core (cells 10202 um2), limits 49.0% to 60.0%
   SCAN SHIFT PASS: 17 chains, 2887 bits compared
   SLVT PASS: 0.0% of 69496 cells (LVT 19334, RVT 50162, SLVT 0), limit 28%
   PORT SKEW PASS: clk at slow, 343 port registers, mean 320.0 ps, worst +39.7 ps at u_lane_h.u_traceback.slot[1]_reg/CLK (scan_out[10]), window 56.1 ps, 0 outside

.. table:: Final revision, release 1.0 against this run (sign-off figures unless named otherwise)

   ====================================  ===================  ===================
   Figure                                release_1_0          final_recovery
   ====================================  ===================  ===================
   cells, routed                         70,499               69,496
   cell area                             10,534 um2           10,202 um2
   utilization, plan's basis             61.2%                59.3%
   clock tree cells (after the tree)     3,026, 686.0 um2     2,187, 363.3 um2
   hold buffers (cells)                  2,071                1,869
   setup, SS                             +9.1 ps              +15.8 ps
   hold, FF                              +5.97 ps             +6.01 ps
   hold, SS                              +16.9 ps             +8.3 ps
   clock-pin slew, TT                    33.5 ps              41.9 ps
   clock-pin slew, SS (clock report)     37.5 ps              52.1 ps
   register clock skew, SS (report)      98.8 ps              87.6 ps
   port-register skew, SS                39.5 ps              39.7 ps
   power at the workload, TT             62.8 mW              60.2 mW
   of which the clock network            9.0 mW               6.5 mW
   leakage                               1.09 mW              1.08 mW
   IR drop VDD / VSS                     0.80% / 0.79%        0.71% / 0.75%
   wire length                           296,653 um           295,219 um
   ====================================  ===================  ===================

All figures rest on the SRAM's typical-only view where a path or the power
touches a macro, so they are estimates there. The new figures went into
runs/signoff.csv (`--record`).

Other candidates
----------------

* SLVT on the paths that repair works on. Setup repair is 51 um2 of the
  final's growth in this run, so no choice of threshold voltage can recover
  the 2 points that the ceiling needed. It was not tried. The final's cells
  stay LVT and RVT, and leakage was not compared.
* Area and power recovery on paths with slack after global routing was not
  needed for the ceiling and was not run.
* The macro clock feed of lanes D and H. In release_1_0 both revisions fed
  those macros from leaves 33 to 35 um away (base 34.4 um, final 33.3 and
  35.1 um), and lanes A and V from 2.5 to 6.9 um. The feed buffer itself
  stands beside the macros in all four lanes, so only its input wire is long.
  The far-fed macros are clocked earlier than lane A's, not later (table
  below).

.. table:: Release 1.0's routed final, functional constraints with derates and SPEF: worst setup at slow and hold at fast (ps)

   ========================  =======  =======  ==========  =========  ===========  ==========
   Macro                     Clock    Clock    Setup into  Hold into  Setup from   Hold from
                             at slow  at fast  macro       macro      macro        macro
   ========================  =======  =======  ==========  =========  ===========  ==========
   u_bank_a.u_ram0             378.3    233.1       333.0       13.0        663.7       206.6
   u_bank_a.u_ram1             379.3    234.1       339.5       11.3        691.7       196.6
   u_bank_d.u_ram0             363.0    220.8       220.6        9.3        630.9       218.4
   u_bank_d.u_ram1             364.8    222.4       313.2       12.7        661.8       208.1
   u_bank_h.u_ram0             361.5    215.5       223.9       11.4        650.6       211.7
   u_bank_h.u_ram1             365.0    218.7       341.9        8.6        678.3       203.8
   u_bank_v.u_ram0             357.0    215.0       214.8       10.9        675.9       187.7
   u_bank_v.u_ram1             356.6    214.6       226.5       12.3        705.6       175.2
   ========================  =======  =======  ==========  =========  ===========  ==========

A later macro clock helps setup into a macro and hold out of it, and costs the
other two. Only hold into the macros at fast is thin (8.6 ps at
u_bank_h.u_ram1, 9.3 ps at u_bank_d.u_ram0, 10.9 to 13.0 ps at the near-fed
macros), and the far-fed macros are not the late ones at either corner, so the
feed was left as it is.

Not run
-------

The experiments judged setup and hold on estimated parasitics after the tree
stage only. Port skew and clock slew there are on estimated parasitics too.
