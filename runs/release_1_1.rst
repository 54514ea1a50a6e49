Release 1.1
===========

Release 1.1 was built by one `make signoff` on a clean clone of a9e5a0c,
with `build/` a link to an empty folder, followed by `make release`. Every
stage of both revisions ran, from synthesis and the patched copy of the final
RTL to GDS, the early and late Liberty views, the scan chain view, the clock
reports, the whole `signoff run` of each revision with the record compared,
the project's own checks, the read-backs, the DEF and pin-order comparisons
and the check of the base's DEF against release 1.0. `make signoff` ended
without an error, so release 1.1 is signed off by the project's own
definition.

Schedule
--------

Once the base's floorplan and grid existed, the two revisions were built side
by side, the base on cores 0 to 7 and the final on cores 7 to 14, each stage on
eight threads. Detailed routing ran on fourteen threads (cores 0 to 13) under a
lock, so the final's waited for the base's to end. The final's synthesis
started at 18:28, once the base's grid existed.

.. table:: Stage times (h:mm, start at 18:25)

   ========================== ============= =============
   Stage                      Base          Final
   ========================== ============= =============
   synthesis to scan          0:03          0:02
   placement                  0:14          0:15
   stitching and clock tree   0:04          0:06
   global routing             0:14          0:17
   wait for the route lock    0:00          1:25
   detailed routing           1:33          1:50
   views, sign-off, checks    1:02          0:55
   ========================== ============= =============

`make signoff` ran from 18:25 to 23:20, 4 h 55 min (295 minutes of
elapsed time, 2,762 of user time), and ended without an error. The base's half
ended at 21:35, and `make release-revision REVISION=base` then ran on core 14
alone, beside the final's detailed route and views. On one core it took
over two hours, so once the final's release run had ended at 23:44 its
processes were given all fifteen cores, and it ended at 00:08. `make
release-revision REVISION=final` followed `make signoff` on cores 0 to 13 and
took 18 minutes.

Same layouts as before
----------------------

Placement, the tree and global routing gave exactly the timing reports of
release_1_0 in the base and of final_recovery in the final, and so did
detailed routing. Its first pass left 15,969 markers in the base and 15,555 in
the final, and the passes that followed took the same course as in those
runs, down to 0.

.. code-block:: text

   base  [INFO DRT-0267] cpu time = 16:58:24, elapsed time = 01:28:31, memory = 22490.65 (MB), peak = 26093.57 (MB)
   final [INFO DRT-0267] cpu time = 17:08:20, elapsed time = 01:46:18, memory = 21846.54 (MB), peak = 26402.34 (MB)

The base's routed DEF has release 1.0's SHA-256, and the final's is the one
of final_recovery. Both are in runs/release_1_1_def.sha256.

.. code-block:: text

   7444331e792fa639766fab9690bfd983dd72b55e0a965c76da45be3c366968e7  base/final/cerise_rdoq.def
   3dad2e514fdbab688385e10a8e348ce385974204eaca7b813c2ecac9f8b61c8e  final/final/cerise_rdoq.def

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs compared their figures with runs/signoff.csv (`record`, 34 items in
the base and 36 in the final) and passed. Every figure of the two reports
equals that of release_1_0 (base) and final_recovery (final), except the RTL
simulation's run time, and the README's table gives them as release 1.1's.
The two `--release` runs:

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs passed every bar, the record included, with nothing open,
and their figures equal the sign-off runs' in both revisions (only the RTL
simulation's run time differs).

The project's own checks
------------------------

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 2475 bits compared
   SLVT PASS: 0.0% of 65868 cells (LVT 18027, RVT 47841, SLVT 0), limit 28%
   check_floorplan: 7 passed, 0 failed
   PORT SKEW PASS: clk at slow, 342 port registers, mean 307.5 ps, worst +45.6 ps at u_lane_h.u_traceback.g_level[6].level_entry[3]_reg/CLK (scan_in[9]), window 56.1 ps, 0 outside
   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
   SCAN VIEW PASS: 17 chains and 9901 flops of build/base/views/cerise_rdoq_scan.txt as traced in build/base/views/cerise_rdoq.v, from each scan_in to its scan_out
   READBACK TIMING PASS base: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.7 ps (tu_d[9], tu_in hold at slow)
   READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um at the origin, 302 LEF pins (2 supplies) with 302 labels, each on the pin's layer inside its shape (database unit 0.00025 um)

   SCAN SHIFT PASS: 17 chains, 2887 bits compared
   SLVT PASS: 0.0% of 69496 cells (LVT 19334, RVT 50162, SLVT 0), limit 28%
   check_floorplan: 7 passed, 0 failed
   PORT SKEW PASS: clk at slow, 343 port registers, mean 320.0 ps, worst +39.7 ps at u_lane_h.u_traceback.slot[1]_reg/CLK (scan_out[10]), window 56.1 ps, 0 outside
   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
   SCAN VIEW PASS: 17 chains and 10305 flops of build/final/views/cerise_rdoq_scan.txt as traced in build/final/views/cerise_rdoq.v, from each scan_in to its scan_out
   READBACK TIMING PASS final: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.8 ps (cl_v_last, cl_in hold at slow)
   READBACK GDS PASS: (the same line for the final)

   DEF COMPARE PASS
   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position
   BASE DEF PASS: SHA-256 of build/base/final/cerise_rdoq.def is release 1.0's

The first block is the base's, the second the final's. Port-register skew
passed at all three corners in both revisions, for `clk` and `hclk` (the
slow corner's `clk` line is shown). The final's floorplan check, which failed
in release 1.0 at 61.2%, now reads 59.3% of the free core:

.. code-block:: text

   PASS utilization: 57.7% of 17212 um2 free core (cells 9936 um2), limits 49.0% to 60.0%
   PASS utilization: 59.3% of 17212 um2 free core (cells 10202 um2), limits 49.0% to 60.0%

What was not run
----------------

The stages ran with the committed thread counts only. The DRC deck judged
58 of the 288 windows in each revision, as before.
