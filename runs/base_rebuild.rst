Base rebuilt from its own files
===============================

The base layout of first_signoff was built with the flow of 263e24b and judged
with the constraints of 686417e, so its stage stamps no longer matched the
files. The base was rebuilt from placement on, with stage scripts and
constraints identical to those of bf9d23f (`make final views clock-reports
REVISION=base`), and `make signoff-revision REVISION=base
SIGNOFF_FLAGS=--record`, the base half of `make signoff`, then ran on the
result in the project's checkout. That make found every stage up to date by
content and rebuilt nothing but the picture, so the layout and its constraints
come from the same files. This is the run that runs/signoff.csv now records
for the base.

Placement, the tree and global routing ran on eight threads (cores 0 to 7) and
repeated first_signoff's figures exactly. Detailed routing ran on eleven
threads (cores 0 to 10) and took a different course: the router's result
depends on the thread count.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15969.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:59:27, elapsed time = 02:00:16, memory = 21450.58 (MB), peak = 24899.66 (MB)
   Final: 0 routing violations
   Timing: slow setup WNS 20.4 ps
   Timing: fast hold WNS 6.2 ps

The router went from 15,969 markers after its first pass (16,670 on eight
threads) to 1,600, 872, 30, 10, 10 and 0 in seven passes, in 2 h 0 min. Its
peak of 24.9 GB kept the two revisions' detailed routes from running side by
side on this machine.

.. table:: Base, first_signoff against this run (slow corner unless named)

   ============================= ============== ==============
   Figure                        first_signoff  base_rebuild
   ============================= ============== ==============
   clk WNS placed (ps)           -26.9          -26.9
   clk WNS, global route (ps)    -5.5           -5.5
   hold WNS, global route (ps)   +10.0          +10.0
   setup slack, sign-off (ps)    +20.3          +20.4
   hold slack, sign-off (ps)     +4.0 (FF)      +6.2 (FF)
   shift setup slack (ps)        +930           +927
   clock-pin slew, TT (ps)       25.3           26.2
   port-register skew (ps)       45.4           45.6
   wire length (um)              283,233        283,302
   cells, routed                 65,868         65,868
   ============================= ============== ==============

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1856 s
   PASS  gatesim      24 of 24 items passed, 3060 s
   PASS  drc          3 of 3 items passed, 3431 s
   PASS  mutants      2 of 2 items passed, 3570 s
   SIGNOFF PASS cerise_rdoq-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took about an hour on three cores (12 to 14), beside the final
revision's detailed routing. Hold at the fast corner came out at +6.2 ps, above
the first layout's +4.0 ps, so no hold path needed a fix. Setup is +20.4 ps at
SS, +274.5 ps at TT and +368.1 ps at FF, and hold +26.1 ps at SS and +15.1 ps
at TT. The DRC deck ran on 58 of the 288 windows, and its 40,705 markers lie in
the 16 rules that stock blocks break too. IR drop is 0.68% (4.8 mV) and power
61.4 mW, both estimates with the macros' typical-only views.

The project's own checks then ran on the same layout and views, and all
passed: scan shift through the 17 chains (2,475 bits compared), SLVT 0.0% of
65,868 cells, the floorplan check (7 passed, 57.7% routed on the plan's basis),
port-register skew at the three corners (worst +45.6 ps at the slow corner
against a window of 56.1 ps) and the pin order (260 south and 40 north pins).

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 2475 bits compared
   SLVT PASS: 0.0% of 65868 cells (LVT 18027, RVT 47841, SLVT 0), limit 28%
   PORT SKEW PASS: clk at slow, 342 port registers, mean 307.5 ps, worst +45.6 ps at u_lane_h.u_traceback.g_level[6].level_entry[3]_reg/CLK (scan_in[9]), window 56.1 ps, 0 outside
   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
