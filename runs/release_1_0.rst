Release 1.0
===========

Release 1.0 was built by one `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of a0fd382, with `build/` a link to an empty folder, followed by
`make release`. The checkout had no build products, so every stage of both
revisions ran, from synthesis and the patched copy of the final RTL to GDS,
views, clock reports, the whole `signoff run` of each revision with the
project's own checks, and the DEF comparison. The same clone's
runs/signoff.csv was renewed by the two `--record` runs and is the one in
this commit, as are the two routed pictures.

Schedule
--------

Once the base's floorplan and grid existed, the two revisions were built side
by side, the base on cores 0 to 7 and the final on cores 7 to 14, each stage on
eight threads. Detailed routing ran on fourteen threads (cores 0 to 13) under a
lock, so the final's waited 90 minutes for the base's to end.

.. table:: Stage times (h:mm, start at 03:04)

   ========================== ============= =============
   Stage                      Base          Final
   ========================== ============= =============
   synthesis to power         0:04          0:06
   placement                  0:15          0:16
   stitching and clock tree   0:04          0:06
   global routing             0:15          0:23
   wait for the route lock    0:00          1:30
   detailed routing           1:38          1:46
   views, sign-off, checks    0:57          0:47
   ========================== ============= =============

`make signoff` ran from 03:04 to 08:04, five hours. It ended with an error,
because the project's floorplan check failed on the final revision (below).
The final's detailed route shared the cores with the base's sign-off run and
took 1 h 46 min, against 1 h 37 min in final_layout.

Same layouts as before
----------------------

Placement, the tree and global routing gave exactly the figures of
base_rebuild and final_layout, and so did detailed routing. Its first pass
left 15,969 markers in the base (16,670 in first_signoff on eight threads) and
16,157 in the final, and the passes that followed took the same course as in
those runs. The base's routed DEF is byte for byte the one of base_rebuild,
whose detailed route ran on eleven threads, and the final's is the one of final_layout, whose detailed route ran on fourteen threads as here. So the router
gave the same result on eleven and fourteen threads here, and a different one
on eight.

.. code-block:: text

   base  [INFO DRT-0267] cpu time = 18:50:48, elapsed time = 01:38:10, memory = 22517.25 (MB), peak = 26318.68 (MB)
   final [INFO DRT-0267] cpu time = 17:58:26, elapsed time = 01:45:44, memory = 22678.07 (MB), peak = 26323.09 (MB)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cerise_rdoq-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of both runs equal those of base_rebuild and final_layout and are
in the README's table. The `--record` runs renewed
runs/signoff.csv with values equal to the committed ones.

`make release` was run as its two halves. `make release-revision
REVISION=base` started once the final's detailed route had ended, on cores 0
to 6 beside the final's last stages, and `REVISION=final` after `make signoff`
had ended.

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs passed every bar, the record included, with nothing open.
The final's took 16 minutes on all cores.

The project's own checks
------------------------

.. code-block:: text

   SCAN SHIFT PASS: 17 chains, 2475 bits compared
   SLVT PASS: 0.0% of 65868 cells (LVT 18027, RVT 47841, SLVT 0), limit 28%
   check_floorplan: 7 passed, 0 failed
   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
   SCAN SHIFT PASS: 17 chains, 2887 bits compared
   SLVT PASS: 0.0% of 70499 cells (LVT 19650, RVT 50849, SLVT 0), limit 28%
   FAIL utilization: 61.2% of 17212 um2 free core (cells 10534 um2), limits 49.0% to 60.0%
   check_floorplan: 6 passed, 1 failed
   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
   DEF COMPARE PASS

The first four lines are the base's and the next five the final's. Port-register
skew passed at the three corners in both revisions (worst +45.6 ps in the
base and -39.5 ps in the final, at the slow corner, against a window of
56.1 ps). The floorplan check failed on the final's routed layout alone, as
in final_layout, and this miss stays in signoff/pending.

Read-back of the views
----------------------

a0fd382 has no read-back of the views. The scripts of 427a5e6
(flow/readback.mk) were run on this run's views and sign-off reports,
pinned to one core, with `BUILD_ROOT` set to the release's build folder.

.. code-block:: text

   READBACK TIMING FAIL base: 58 problems
   READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um at the origin, 302 LEF pins (2 supplies) with 302 labels, each on the pin's layer inside its shape (database unit 0.00025 um)
   READBACK TIMING FAIL final: 58 problems
   READBACK GDS PASS: (the same line for the final)
   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position

The timing read-back fails in both revisions because the Liberty views are
optimistic at the block's edge, by 10 to 37 ps at slow in every group and up
to 248.9 ps on output hold (`rd_d_valid` in the final). runs/readback.rst
gives the tables and the causes, and signoff/pending lists the miss.

What was not run
----------------

The stages ran with the committed thread counts only, so a rebuild on
another count was not tried. The DRC deck judged 58 of the 288 windows in each
revision, as before.
