First clock tree and route
==========================

The first placement (netlist of 8e76044, provisional core of 235.872 by
105.840 um) went on through scan stitching, the clock trees and routing with
the back-end stages of flow/ (stitch, cts, route), on eight threads. It is the
first look at the design after the tree; the frozen outline has not been
routed yet.

Scan chains
-----------

Seventeen chains were stitched by location: 16 on `clk`, four in each lane
column (610 to 640 flops each), and one on `hclk`. No chain mixes clocks. The
list with each chain's inversion count is written beside the database.

Clock trees
-----------

.. code-block:: text

   Clocks at the typical corner, estimated parasitics
   clock  sinks      count    min_ps   mean_ps    max_ps   skew_ps
   clk    register    9643     227.2     254.9     312.8      85.6
   clk    macro          8     274.6     300.3     320.8      46.3
   hclk   register     266     140.1     143.4     147.7       7.6
   Clock slew: clk register 146.7 ps at u_bank_a.skid_data\[8\]_reg/CLK
   Timing: clk setup WNS 0.1 ps, TNS 0.0 ps, 0 endpoints failing
   Timing: hclk setup WNS 424.2 ps, TNS 0.0 ps, 0 endpoints failing
   Timing: hold WNS 10.0 ps

Timing closed after the tree with estimated parasitics. The clock-pin slew at
the registers, 146.7 ps at the typical corner, is far over the specification's
60 ps: the leaf buffers drive up to the cluster limit and their input slew is
already about 217 ps. The next tree needs smaller clusters and stronger
leaves; this miss stands in signoff/pending.

Routing
-------

.. code-block:: text

   M2              409556        160271           39.13%             0 /  0 /  0
   M3              716855        196619           27.43%             0 /  0 /  0
   M4              551578         99107           17.97%             0 /  0 /  0
   Total          3260031        498491           15.29%             0 /  0 /  0
   [INFO RSZ-0094] Found 619 endpoints with setup violations.
       final |      10 |     918 |      258 |     10 |    82 |    +0.2% |  -16.571 | ...
   [INFO RSZ-0032] Inserted 60 hold buffers.
       Completing 100% with 9709 violations.

Global routing had no overflow on any layer. Repair on the global routes took
clk from -44.7 ps (619 endpoints) to -16.6 ps (2 endpoints), and hold to
+10.0 ps with 60 buffers, in 23 minutes. The first pass of detailed routing
ended with 9,709 markers and the optimization passes were still running
(about 20 GB) when the work of this session ended, so there is no routed
database, GDS or sign-off run yet.

.. table:: Before and after the tree and the global-route repair

   ===================== ========= ========== ============ ============
   Figure                placed    tree       global route after repair
   ===================== ========= ========== ============ ============
   clk WNS (ps)          -29.3     +0.1       -44.7        -16.6
   hold WNS (ps)         -7.0      +10.0                   +10.0
   overflow                                   0            0
   ===================== ========= ========== ============ ============
