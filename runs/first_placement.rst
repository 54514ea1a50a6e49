First placement
===============

The netlist of RTL 8e76044 (RATE_ENTRIES 16, 60,255 cells) went through ``make place``: floorplan, power
grid, scan flops, then timing-driven global placement, repair and legalization. The outline came to
235.872 by 105.840 um of core (2.23 to 1) from 8,930 um2 of cells with scan flops at 51%.

Results
-------

.. code-block:: text

   Size: 60307 cells (8960 um2), 4443 taps and end caps, 8 macros
   Timing: clk setup WNS -29.3 ps, TNS -811.9 ps, 105 endpoints failing
   Timing: hclk setup WNS 476.0 ps, TNS 0.0 ps, 0 endpoints failing
   Timing: hold WNS -7.0 ps
   PASS utilization: 51.1% of 17532 um2 free core (cells 8960 um2), limits 49.0% to 60.0%

clk is within the 56 ps aimed for at placement. The failing paths are of two kinds, in every lane:

.. table:: Worst path groups

   ========= ====== ===================================== ===============================================
   Slack     Cells  Startpoint                            Endpoint
   ========= ====== ===================================== ===============================================
   −29.3 ps  24     ``u_lane_X.u_rate_lookup.r_lambda``   ``u_lane_X.b_delta_*``, ``u_lane_X.b_value_*``
   −11.5 ps  24     ``u_lane_a.u_trellis.cost``           ``u_lane_a.u_trellis.cost`` (the trellis loop)
   ========= ====== ===================================== ===============================================

The lambda register drives about 30 loads, so two buffers take 175 ps before the product and the sum
start. A copy of the register for each product would take most of the 29 ps back. The trellis loop
misses by 11.5 ps in lane A alone.

The same flow on commit c6cfd65, from a clean checkout by ``make ci`` on four threads, took 28 min 48 s
in all (global placement 909 s). Its outline is 236.304 by 105.840 um and its worst paths have moved
into the trellis loop of lane H:

.. code-block:: text

   Timing: clk setup WNS -39.2 ps, TNS -1348.0 ps, 114 endpoints failing
   Timing: hclk setup WNS 444.4 ps, TNS 0.0 ps, 0 endpoints failing
   -39.2  clk  25 cells  u_lane_h.b_ahead[*]_reg/QN          u_lane_h.run_plus_two[*]_reg/D
   -32.8  clk  25 cells  u_lane_h.b_ahead[*]_reg/QN          u_lane_h.u_trellis.cost[*]_reg/D
   -20.8  clk  27 cells  u_input.g_relay[*].unit_first_reg/QN u_lane_h.u_quantizer.stage1_remainder[*]_reg/D
   -12.7  clk  25 cells  u_lane_d.u_trellis.cost[*]_reg/QN   u_lane_d.u_trellis.cost[*]_reg/D

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions,
constrained and sdc in 2 min 13 s. The floorplan check passed all seven items.

Runs that failed on the way
---------------------------

The first two attempts stopped in the timing report with ``Signal 11 received``. A slack was read from
a path that an earlier ``find_timing_paths`` had returned, and the next call frees those paths. The
report now reads each result at once, and the stage writes its database before it reports.

With SI tied to D until the chains are stitched, hclk failed by 143 ps on paths from clk registers to
the SI pins of the synchronizers' first stages and of the status capture register. The crossing
exceptions named the D pins, so the SI pins were timed as ordinary clk to hclk paths. They now name
the registers, which covers both pins.

Global placement takes most of the stage: 867 to 1,180 s on four threads, against 65 s without
``-timing_driven``. A single timing-driven pass instead of two took 1,009 s, since most of the time goes
into the rebuffering of every driver in the first pass. Timing-driven placement stays, and the stage
takes about 15 minutes.

Not run yet: clock tree, routing, extraction and every check after them. Hold is with ideal clocks.
