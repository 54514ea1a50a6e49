Read-back of the hand-off views
===============================

We read each hand-off view back the way chip integration will, with the
targets of flow/readback.mk, on the views of the runs `base_rebuild` and
`final_layout` in the existing build (build/base/views and build/final/views,
with the routed databases and SPEF in build/REVISION/final). The block's own
figures come from those routed databases with the functional SDC, one corner
a session, and are held against the full sign-off report of the same layouts.
Everything ran on one core with one thread.

Timing
------

scripts/readback_timing.tcl builds a top from the LEF view, in which every
pin of `cerise_rdoq` is a top port of the same name, and reads the tech LEF,
the cells' LEF and Liberty of the corner and the block's LEF and Liberty view.
The top is constrained by constraints/cerise_rdoq_func.sdc itself, less the
crossings (which name registers inside the block) and the derates (which would
scale the view's arcs as if the block were one cell), so the views are read as
written. The budgets count from the reference register
that `at_mean_arrival` picks inside the block, which the top cannot see, so
each port delay is moved by that register's arrival at the same corner: the
late one for `-max` and the early one for `-min`, as the timer takes it. The
block session reads the routed database and SPEF as sign-off does and reports,
for each port, the worst path of every check.

The block side agrees with sign-off to the tenth of a picosecond at every
corner where both were compared: the mean clock arrivals (321.4 and 182.0 ps
for clk and hclk at slow in final), the worst output setup and output hold,
the recovery check from `rst_n` and the input paths that sign-off names
(for example hold from `scan_in[16]`, 16.9 ps at slow).

The views do not agree with the block. Every group shows the view optimistic,
by more than 5 ps everywhere but the AHB output setup. Worst slack by group
in final at slow and typical, view under the top against the routed block
(ps, `make readback-timing`, output in the build folder):

=========  =====  ======  ======  ======  ======  ======  ======
Group      Check  Slow                    Typical
---------  -----  ----------------------  ----------------------
\                 View    Block   Diff    View    Block   Diff
=========  =====  ======  ======  ======  ======  ======  ======
tu_in      setup  290.7   270.1   +20.6   385.9   367.3   +18.6
tu_in      hold   91.5    57.5    +34.1   50.4    29.9    +20.5
tu_ready   setup  171.3   135.8   +35.5   296.8   275.0   +21.8
tu_ready   hold   443.4   199.8   +243.7  312.2   143.2   +169.1
rd_in      setup  110.1   76.5    +33.6   288.5   261.1   +27.4
rd_in      hold   71.1    38.3    +32.8   41.8    22.2    +19.6
rd_out     setup  207.6   170.8   +36.8   346.4   324.0   +22.4
rd_out     hold   170.3   126.0   +44.3   119.3   84.7    +34.5
cl_in      setup  258.9   235.9   +23.0   383.6   364.4   +19.1
cl_in      hold   71.9    45.7    +26.1   44.2    28.3    +15.9
cl_out     setup  267.7   233.4   +34.3   380.7   359.7   +21.0
cl_out     hold   270.6   153.9   +116.8  191.3   104.1   +87.1
ahb_in     setup  430.2   404.3   +25.9   598.2   576.6   +21.5
ahb_in     hold   49.5    31.1    +18.4   34.4    24.0    +10.4
ahb_out    setup  648.6   638.3   +10.4   740.4   737.3   +3.0
ahb_out    hold   173.4   127.6   +45.8   120.7   85.7    +35.0
scan_in    setup  292.0   267.2   +24.8   415.3   394.0   +21.2
scan_in    hold   34.6    16.9    +17.6   26.6    16.7    +9.9
scan_out   setup  349.4   322.1   +27.3   431.3   414.2   +17.0
scan_out   hold   207.3   149.5   +57.8   152.5   109.5   +43.1
resets     setup  1154.7  961.9   +192.8  1150.0  1003.6  +146.4
=========  =====  ======  ======  ======  ======  ======  ======

At fast the picture is the same and smaller: the view is 6.7 to 23.2 ps
optimistic on the inputs, 0.4 to 15.3 ps on output setup and 27.5 to 123.9 ps
on output hold (`rd_in` hold 27.2 ps in the view against 13.9 ps in the block).
The run printed READBACK TIMING FAIL final with 61 problems over the three
corners, all of them group differences, and none in the comparison with the
sign-off report.

`scan_en` and `scan_mode` are held by case analysis on both sides, the clocks
are not port paths, and the SDC leaves the resets no hold check. The ports
without any path (`ahb_htrans[0]`, `ahb_hwdata[31:12]`, and the eight
`ahb_hrdata` bits that the block ties off) have none on either side.

Causes
------

Only the resets' difference is a limit of any timing model, and it is the one
row of scripts/readback_known.txt. Their bound is a max delay that ignores
clock latency, but the model's check arcs for them already have the
synchronizers' clock latency taken off, so the view gains that latency back.

The others come from the Liberty views as write_timing_model wrote them.

* Output hold. Each clock-to-output arc has one table, which holds the longest
  path. `tu_ready` has two: 716 ps from the reset synchronizer and 479 ps from
  `u_input.ready_reg` (block at slow, after the clock port). The view gives
  716 ps to the hold check, so its hold slack at the top is 243.7 ps too high.
  The same holds for `cl_X_ready`, `rd_X_valid`, `ahb_hreadyout` and the
  scan outputs. This can hide a hold miss in the neighbour's input registers.
* Input setup and hold, output setup. With the views' own SDC
  (build/final/views/model_slow.sdc) on the routed layout, `tu_valid` arrives
  at `u_input.port_valid_reg/D` 252.6 ps after the input delay, the register
  is clocked 272.0 ps after the edge, and its setup time is 19.5 ps, so its
  setup arc should be about +0.1 ps. The view has −26.3 ps (fall). Likewise
  the clock-to-output arc of `rd_d_valid` is 747.7 ps in the view and 775.5 ps
  in that session. The views lose 10 to 35 ps of each window at slow, about
  what the 5% derates of the clock and data paths amount to.

Neither can be mended in the read-back script, and flow/views.tcl was not
changed. Until the views carry minimum delays and the derated windows, the
timing read-back fails on them, as it should.

GDS
---

scripts/readback_gds.py reads the GDS and the LEF and takes the label and
outline layers from the LEF/DEF layer map of the platform's asap7.lyt (labels
on datatype 2 of each metal, the die outline on 235/0). We judge the outline
by the box on that outline layer, which the stream-out draws from the die
area, so it is the block's boundary as the LEF gives it. The bounding box of
all shapes is only required to lie inside it, because a shape outside the
outline would otherwise pass unseen. The LEF has supply pins (`VDD`, `VSS` on
M9) and the GDS labels them, so they are checked like the signal pins.

=========  =========================================================
Revision   Result
=========  =========================================================
base       READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x
           110.16 um at the origin, 302 LEF pins (2 supplies) with 302
           labels, each on the pin's layer inside its shape
final      the same
=========  =========================================================

Pin order
---------

scripts/compare_pin_order.py compares the two revisions' pin-order views pin
by pin. scripts/check_pin_order.py still holds one file against the plan.

.. code-block:: text

   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position

Bad views
---------

Each check was run once on a view that we broke in the build folder. The
timing runs took the block's figures from the clean final run at slow.

=====================================  ===============================================
Bad view                               Line printed
=====================================  ===============================================
Liberty, `cl_v_last` removed           FAIL final slow: the view session stopped with
                                       exit 1 (...); cl_v_last of the layout is
                                       missing from the Liberty view
Liberty cut short                      ... the Liberty view does not read: STA-0164
LEF, `tu_last` renamed `tu_final`      ... tu_last of the layout is missing from the
                                       LEF view; tu_final of the LEF view is no pin
                                       of the layout
Liberty, `rd_h_data[7]` clock to       FAIL final slow: rd_out setup: view 207.6
output 20 ps later, against a table    against block 170.8, outside the listed 20.3
of the clean run's own ranges          to 37.8 ps: rd_h_data[7] +3.3
GDS, label `rd_a_valid` removed        FAIL gds: pin rd_a_valid (M5) has no label
GDS, top cell renamed                  FAIL gds: top cell cerise_rdoq_final is not
                                       the LEF macro cerise_rdoq
GDS cut short                          READBACK GDS FAIL: Unexpected end-of-file ...
LEF, `tu_valid` moved 2 um east        FAIL gds: label tu_valid at (2.172, 0.096)
                                       on M5 lies outside the LEF pin
LEF, `tu_last` renamed                 FAIL gds: label tu_last on M7 at (3.344,
                                       0.096) is no LEF pin
Pin order, `tu_a[0]` and `tu_a[1]`     FAIL pin order: tu_a[0] order 6 against 7
swapped                                (and five more lines)
=====================================  ===============================================

The shifted arc is caught only against a table of the clean run's own
differences, which lives in the build folder and is not committed. With the
committed table it is lost among the views' own differences. The same table
let the clean final run pass at slow, which is the only timing run that
passed.

Release 1.0
-----------

The same read-backs ran on the views and sign-off reports of release_1_0
(commit a0fd382), whose routed layouts are byte for byte those of
base_rebuild and final_layout. `make readback-timing readback-gds` ran from
this checkout with `BUILD_ROOT` set to the release's build folder, on one core.

.. table:: Base, worst slack by group, view under the top against the routed block (ps)

   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Group      Check  Slow                    Typical                 Fast
   ---------  -----  ----------------------  ----------------------  ----------------------
   \                 View    Block   Diff    View    Block   Diff    View    Block   Diff
   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   tu_in      setup  306.5   286.6   +19.9   384.3   365.9   +18.4   425.1   408.2   +16.8
   tu_in      hold   68.8    36.4    +32.4   46.7    25.6    +21.1   25.1    9.7     +15.4
   tu_ready   setup  243.2   211.2   +32.0   329.1   309.1   +20.0   382.3   368.1   +14.2
   tu_ready   hold   375.6   218.8   +156.8  273.6   159.5   +114.1  214.1   126.2   +87.9
   rd_in      setup  135.5   104.2   +31.3   299.8   274.5   +25.2   390.6   369.4   +21.2
   rd_in      hold   67.5    34.0    +33.5   40.6    20.1    +20.6   23.6    9.4     +14.1
   rd_out     setup  236.6   201.2   +35.3   358.5   336.4   +22.0   428.8   413.6   +15.3
   rd_out     hold   171.3   127.5   +43.8   116.6   83.1    +33.5   85.5    58.5    +27.0
   cl_in      setup  261.1   236.9   +24.2   391.6   371.5   +20.1   461.3   444.2   +17.2
   cl_in      hold   90.9    57.0    +33.9   47.9    26.9    +21.0   25.8    11.4    +14.4
   cl_out     setup  238.0   202.7   +35.2   359.2   337.2   +22.0   429.3   414.0   +15.2
   cl_out     hold   326.3   154.6   +171.7  225.6   104.7   +120.9  166.4   77.1    +89.3
   ahb_in     setup  420.7   395.2   +25.5   593.0   572.2   +20.7   685.6   668.2   +17.4
   ahb_in     hold   48.6    29.7    +18.9   32.7    22.2    +10.5   20.6    13.6    +7.0
   ahb_out    setup  631.5   619.9   +11.7   729.3   724.9   +4.4    786.0   784.7   +1.3
   ahb_out    hold   169.7   125.4   +44.3   118.4   84.8    +33.6   87.6    61.2    +26.4
   scan_in    setup  324.3   301.5   +22.8   440.8   421.6   +19.2   503.3   486.4   +16.9
   scan_in    hold   62.3    35.8    +26.5   41.5    23.4    +18.1   25.1    12.2    +12.9
   scan_out   setup  359.2   330.1   +29.1   432.5   413.9   +18.6   477.3   464.4   +13.0
   scan_out   hold   145.0   96.0    +49.0   97.5    61.5    +36.1   70.1    42.1    +28.0
   resets     setup  1192.1  973.8   +218.4  1179.5  1013.3  +166.3  1172.3  1036.1  +136.2
   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======

.. code-block:: text

   READBACK TIMING FAIL base: 58 problems
   READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um at the origin, 302 LEF pins (2 supplies) with 302 labels, each on the pin's layer inside its shape (database unit 0.00025 um)

The base shows the same two causes as the final: every group is 10 to 35 ps
optimistic at slow, and output hold most of all where an output has a short
and a long path (`tu_ready` +156.8 ps, `cl_out` +171.7 ps). The block side
matched the sign-off report at every corner (mean arrivals, recovery, output
setup and output hold).

The final's read-backs on the release's views gave the figures of the final
table above to the tenth of a picosecond, except that the resets now fall under
their listed cause, and the pin-order views of the two revisions are
identical.

.. code-block:: text

   READBACK TIMING FAIL final: 58 problems
   READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um at the origin, 302 LEF pins (2 supplies) with 302 labels, each on the pin's layer inside its shape (database unit 0.00025 um)
   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position

Not run
-------

On the views of base_rebuild the timing read-back of base had not finished
when the first part of this record was written, and it was not run again
there; its table above comes from release_1_0. The block figures take about
four minutes a corner, the view under the top a few seconds.

Early and late Liberty views
----------------------------

The Liberty views now come from flow/liberty.tcl, which writes an early and a
late view of each corner from the routed layout's own timing, and the timing
read-back reads them as a chip reads such a pair: the early view with
`read_liberty -min`, the late one with `-max`, at the same corner. The top
keeps the functional SDC's derates for its own cells and sets the block's
cell to 1.0, because the views already hold the block's derates. We ran it on
the routed layouts of release_1_0 (commit a0fd382's, byte for byte those of
base_rebuild and final_layout), from this checkout. The build folder was one
of our own whose base/ and final/ linked final/ and stitch/ to the release's,
and `make views` ran there with `-o` on the routed database, the stitch
database and the final GDS, so that make took the layouts as built. A first
`make views` of base without `-o` on the GDS wrote base's final GDS again,
through the link, into the release's folder, from the same DEF. It differed
from the release's own copy (base/views/cerise_rdoq.gds) only in the GDS
timestamps, and that copy was put back in its place. `make readback-timing`
took the sign-off reports of release_1_0 (`SIGNOFF_OUT`).
Every openroad session had one thread, on four cores.

A first version measured every arc from a bare slew at the clock pins. At slow
in final it put every port group but the resets 4.3 to 7.3 ps off the
block, always as if the clock reached the port registers later at the top:

.. code-block:: text

   FAIL final slow: tu_in setup: view 277.3 against block 270.1, largest port difference 7.2 ps at tu_valid
   FAIL final slow: tu_ready hold: view 207.0 against block 199.8, largest port difference 7.3 ps at tu_ready
   FAIL final slow: ahb_out setup: view 632.1 against block 638.3, largest port difference 6.1 ps at ahb_hrdata[25]
   READBACK TIMING FAIL final: 19 problems

At the top the SDC's BUFx4 on `clk` drives the pin's 16.9 fF as one load and
arrives at the pin 29.5 ps after its input (early), and the bare slew then
needs 2.2 ps more to `delaybuf_135_clk/A`, the first buffer of the port
registers' tree. In the block the same cell drives the RC of the port net,
which reaches 12.4 fF of wire out to the lane trees, and gets to
`delaybuf_135_clk/A` at 24.6 ps. The generator now also times the block with
that driver on the clock ports, subtracts the driver's delay into the pin's
capacitance (from a probe port and load of its own in the same session), and
moves each arc's table by the difference at the slew that the driver gives
the pin. The bare-slew sweep still gives how each arc follows the clock pin's
slew.

With that, both revisions pass at every corner. Worst slack by group, the
pair under the top against the routed block (ps, `make readback-timing`):

.. table:: Base, worst slack by group, early and late views under the top against the routed block (ps)

   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Group      Check  Slow                    Typical                 Fast
   ---------  -----  ----------------------  ----------------------  ----------------------
   \                 View    Block   Diff    View    Block   Diff    View    Block   Diff
   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   tu_in      setup  286.5   286.6   -0.1    365.8   365.9   -0.1    408.2   408.2   -0.1
   tu_in      hold   37.1    36.4    +0.7    26.7    25.6    +1.0    10.4    9.7     +0.6
   tu_ready   setup  211.2   211.2   +0.0    309.1   309.1   +0.0    368.1   368.1   +0.0
   tu_ready   hold   218.8   218.8   -0.0    159.5   159.5   -0.0    126.2   126.2   -0.0
   rd_in      setup  104.0   104.2   -0.2    274.4   274.5   -0.1    369.3   369.4   -0.1
   rd_in      hold   34.8    34.0    +0.8    20.6    20.1    +0.5    9.7     9.4     +0.3
   rd_out     setup  201.2   201.2   +0.0    336.4   336.4   +0.0    413.6   413.6   +0.0
   rd_out     hold   127.5   127.5   -0.0    83.1    83.1    -0.0    58.5    58.5    -0.0
   cl_in      setup  236.7   236.9   -0.2    371.4   371.5   -0.1    444.1   444.2   -0.1
   cl_in      hold   58.8    57.0    +1.7    27.8    26.9    +0.9    12.0    11.4    +0.6
   cl_out     setup  202.7   202.7   +0.0    337.2   337.2   +0.0    414.0   414.0   +0.0
   cl_out     hold   154.5   154.6   -0.0    104.7   104.7   -0.0    77.1    77.1    -0.0
   ahb_in     setup  395.2   395.2   -0.0    572.2   572.2   -0.0    668.2   668.2   -0.0
   ahb_in     hold   30.1    29.7    +0.4    22.5    22.2    +0.2    13.8    13.6    +0.2
   ahb_out    setup  619.9   619.9   -0.0    724.9   724.9   +0.0    784.7   784.7   +0.0
   ahb_out    hold   125.4   125.4   -0.0    84.8    84.8    -0.0    61.2    61.2    -0.0
   scan_in    setup  301.3   301.5   -0.2    421.5   421.6   -0.1    486.3   486.4   -0.1
   scan_in    hold   37.5    35.8    +1.7    24.5    23.4    +1.0    12.9    12.2    +0.7
   scan_out   setup  330.1   330.1   +0.0    413.9   413.9   +0.0    464.4   464.4   +0.0
   scan_out   hold   96.0    96.0    -0.0    61.5    61.5    -0.0    42.1    42.1    -0.0
   resets     setup  973.6   973.8   -0.2    1013.1  1013.3  -0.2    1035.9  1036.1  -0.1
   resets     hold   none    none    -       none    none    -       none    none    -
   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======

.. table:: Final, worst slack by group, early and late views under the top against the routed block (ps)

   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   Group      Check  Slow                    Typical                 Fast
   ---------  -----  ----------------------  ----------------------  ----------------------
   \                 View    Block   Diff    View    Block   Diff    View    Block   Diff
   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======
   tu_in      setup  270.0   270.1   -0.1    367.2   367.3   -0.1    422.9   422.9   -0.1
   tu_in      hold   58.2    57.5    +0.7    30.3    29.9    +0.4    17.3    17.0    +0.3
   tu_ready   setup  135.8   135.8   +0.0    275.0   275.0   +0.0    353.4   353.4   +0.0
   tu_ready   hold   199.8   199.8   -0.0    143.2   143.2   -0.0    109.7   109.7   -0.0
   rd_in      setup  76.3    76.5    -0.2    260.9   261.1   -0.1    367.0   367.1   -0.1
   rd_in      hold   39.1    38.3    +0.8    22.7    22.2    +0.5    14.2    13.9    +0.3
   rd_out     setup  170.8   170.8   +0.0    324.0   324.0   +0.0    410.0   410.0   +0.0
   rd_out     hold   126.0   126.0   -0.0    84.7    84.7    -0.0    59.3    59.3    -0.0
   cl_in      setup  235.7   235.9   -0.2    364.3   364.4   -0.1    434.0   434.1   -0.1
   cl_in      hold   46.5    45.7    +0.7    28.7    28.3    +0.4    16.9    16.6    +0.3
   cl_out     setup  233.4   233.4   +0.0    359.7   359.7   +0.0    428.3   428.3   +0.0
   cl_out     hold   153.9   153.9   -0.0    104.1   104.1   -0.0    73.5    73.5    -0.0
   ahb_in     setup  404.2   404.3   -0.1    576.6   576.6   -0.0    671.4   671.5   -0.0
   ahb_in     hold   31.5    31.1    +0.4    24.3    24.0    +0.3    15.9    15.7    +0.2
   ahb_out    setup  638.3   638.3   +0.0    737.3   737.3   +0.0    792.1   792.1   +0.0
   ahb_out    hold   127.6   127.6   -0.0    85.7    85.7    -0.0    62.0    62.0    -0.0
   scan_in    setup  267.0   267.2   -0.2    393.9   394.0   -0.1    468.7   468.7   -0.1
   scan_in    hold   17.6    16.9    +0.7    17.1    16.7    +0.4    14.1    13.8    +0.3
   scan_out   setup  322.1   322.1   +0.0    414.2   414.2   +0.0    466.8   466.8   +0.0
   scan_out   hold   149.5   149.5   -0.0    109.5   109.5   -0.0    81.1    81.1    -0.0
   resets     setup  961.7   961.9   -0.2    1003.4  1003.6  -0.2    1028.2  1028.3  -0.2
   resets     hold   none    none    -       none    none    -       none    none    -
   =========  =====  ======  ======  ======  ======  ======  ======  ======  ======  ======

.. code-block:: text

   READBACK TIMING PASS base: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.7 ps (tu_d[9], tu_in hold at slow)
   READBACK TIMING PASS final: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.8 ps (cl_v_last, cl_in hold at slow)

The outputs agree to the tenth of a picosecond, hold among them, because the
early view carries each output's earliest path: `tu_ready` hold in final at
slow is 199.8 ps in both, where the old view gave 443.4. Input setup reads at
most 0.2 ps tighter than the block and input hold up to 1.7 ps looser (see
below for what we traced of it). The resets agree to 0.2 ps. Their recovery arcs
hold the delay from the pin to the synchronizers without any clock latency,
as the block's bound on those wires ignores it, so the one row of
scripts/readback_known.txt is gone and the table is empty. The block side
matched the sign-off report at every corner in both revisions (mean
arrivals, recovery, output setup and output hold, and hold from `scan_in[16]`
at slow in final, 16.9 ps).

Input hold difference
~~~~~~~~~~~~~~~~~~~~~

Input hold reads looser under the top than in the block at every input, by 0.7
to 1.8 ps at slow for the `clk` inputs, 0.4 ps for the `hclk` inputs, and less
at the faster corners. We read two hold paths of final_recovery's read-back
at slow (`view_slow.rpt` and `block_slow.rpt`) step by step. Part of the
difference is the data input's driving cell. At the top, the constraints'
BUFx2 drives the view's pin capacitance, which is the whole net behind the
pin, as one load. In the block the same cell drives the RC of that net and
reaches the pin sooner:

.. code-block:: text

   view    3.450  296.992 ^ cl_v_data[0] (in)
   block   2.535  296.077 ^ cl_v_data[0] (in)
   view    1.359  172.266 v ahb_hwdata[10] (in)
   block   1.152  172.059 v ahb_hwdata[10] (in)

That is 0.92 of the 1.73 ps on `cl_v_data[0]` (view 39.03 ps, block 37.30)
and 0.21 of the 0.39 ps on `ahb_hwdata[10]` (24.06 and 23.67). The rest,
0.82 and 0.18 ps, lies on the clock side of the view's hold constraint and
was not traced. The views correct the clock pins' driver in this way, but
not the data inputs' drivers. Both parts are well inside the read-back's
5 ps, and the block's own input hold at fast is 9 ps or more, but a chip
that reads the early view sees its inputs' hold up to 1.8 ps better than
they are.

Bad views of the new kind
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran once at slow in base, with the block's figures taken from the clean
run (`--block-from`).

=============================================  ===============================================
Bad view                                       Line printed
=============================================  ===============================================
early view with the late view's `tu_ready`     FAIL base slow: tu_ready hold: view 403.3
tables (maximum clock-to-output for the        against block 218.8, largest port difference
minimum)                                       184.5 ps at tu_ready
late view written without the derates (the     FAIL base slow: rd_in setup: view 142.0
generator once with the derates left out of    against block 104.2, largest port difference
its SDC), with the good early view             37.7 ps at rd_a_ready (and ten more groups,
                                               READBACK TIMING FAIL base: 11 problems)
=============================================  ===============================================

In the second case every setup group failed, the resets by 6.6 ps and the
others by 23 to 38 ps, and every hold group read as in the clean run, so the timer took the hold checks from the
early view alone, as the pair is meant to be read.

Scan chain view
~~~~~~~~~~~~~~~

`make check-scan-view` traced every chain of the routed netlist against the
scan view of the same revision:

.. code-block:: text

   SCAN VIEW PASS: 17 chains and 9901 flops of .../base/views/cerise_rdoq_scan.txt as traced in .../base/views/cerise_rdoq.v, from each scan_in to its scan_out
   SCAN VIEW PASS: 17 chains and 10305 flops of .../final/views/cerise_rdoq_scan.txt as traced in .../final/views/cerise_rdoq.v, from each scan_in to its scan_out

=============================================  ===============================================
Bad scan view (base)                           Line printed
=============================================  ===============================================
chain 3, positions 17 and 18 swapped           FAIL chain 3 position 17:
                                               u_bank_d.last_addr[1][1]_reg in the netlist,
                                               u_bank_d.read_addr[1]_reg in the view
chain 5 cut short by its last three flops,     FAIL chain 5: 631 flops in the netlist, 628 in
its row in the table to match                  the view's table and 628 listed
=============================================  ===============================================

Run times
~~~~~~~~~

One Liberty session took 12 to 14 minutes a corner on one thread: seven
readings of the SPEF (one before the sweep and one for each output load) and
25 full timing updates. `make
views` of one revision took 14 to 17 minutes with its three corners side by
side. The timing read-back took 12.5 minutes for base and 13.2 for final over
the three corners, most of it in the block's sessions. The scan view and its
check take a few seconds.

Not run
~~~~~~~

The views were read only by OpenROAD's timer with `read_liberty -min` and
`-max`, not through `define_scene` and not by any other tool. No driver other
than the BUFx4 of the functional constraints was put on the clock pins, so
the error for a chip's own clock driver there (see doc/integration.rst) is an
estimate. The shift mode has no Liberty view. The GDS and pin-order
read-backs and the scan shift simulation were not run again on these views.

The final revision of final_recovery
------------------------------------

`make signoff-revision REVISION=final` of the run final_recovery
(runs/final_recovery.rst) wrote the final revision's views from its new
routed layout and read them back with the same scripts, on all cores of the
machine with eight threads a session:

.. code-block:: text

   READBACK TIMING PASS final: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.8 ps (cl_v_last, cl_in hold at slow)
   READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um at the origin, 302 LEF pins (2 supplies) with 302 labels, each on the pin's layer inside its shape (database unit 0.00025 um)
   SCAN VIEW PASS: 17 chains and 10305 flops of build/final/views/cerise_rdoq_scan.txt as traced in build/final/views/cerise_rdoq.v, from each scan_in to its scan_out
   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position

The pin orders were compared against the base's pin-order view of
base_rebuild, which release 1.0 reproduced.

The final revision of ready_signoff
-----------------------------------

In run ready_signoff (runs/ready_signoff.rst) the final's views missed the
read-back at two AHB inputs, at every corner, on the layout of commit bf08a86:

.. code-block:: text

   FAIL final slow: ahb_in setup: view 248.1 against block 248.1, largest port difference 8.8 ps at ahb_hwdata[4]
   FAIL final slow: ahb_in hold: view 28.8 against block 26.8, largest port difference 8.2 ps at ahb_hwdata[4]
   READBACK TIMING FAIL final: 6 problems

The view reads `ahb_hwdata[4]` 8.8 ps tighter for setup and 8.2 ps looser
for hold than the block (slack 506.9 against 515.7 ps, and 59.1 against
50.9 ps, at slow), and `ahb_hwdata[1]` 7.8 and 7.4 ps. Both are the later
arrival of the same cause that we traced in the input hold difference above,
grown with the net. The first cell behind each pin, a BUFx2, is placed about
60 um west of it (`_079182_` at x = 147.4 um for the pin at 211.2 um), so
the port net carries 16.5 fF of wire for `ahb_hwdata[4]` and 15.6 fF for
`ahb_hwdata[1]`. A chip's timer drives that capacitance from the functional
SDC's BUFx2 as one load, and the block drives the RC of the net, which
reaches the buffer sooner. `ahb_hwdata[0]` and `ahb_hwdata[7]` have 10.3 and
10.6 fF and read 4.5 and 5.0 ps. The base's largest port difference in the
same run was +1.8 ps (`cl_a_last`, hold at slow).

The two rows of scripts/readback_known.txt for the final's `ahb_in` group
accept view-minus-block differences from −9.5 to +0.5 ps for setup and from
−0.5 to +9.0 ps for hold, the sign that this cause gives, and every port of
the group must lie in them. The layout was not changed for it: the AHB
inputs keep about 250 ps of setup slack and 11 ps of hold slack in the block
at fast, and a flow that keeps each port's first cell at its pin would need
the layout to be placed and routed again.
