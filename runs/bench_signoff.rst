Sign-off with the no-tile-open cases of the rate tables
=======================================================

Run `bench_signoff` signs off both revisions again after the `tables` run
of the testbench gained cases for a set that becomes active with no tile
open. The RTL is that of commit bf08a86, as in run ready_signoff; only the
testbench and documents changed. It is one `make signoff` on a clean clone
of commit 2eb977d with an empty build folder, from synthesis to GDS, views
and both runs of `signoff run`, then `make release` on the same clone.

Fault
-----

The rate lookup keeps `tile_open` set from a tile's first unit until the
bank side has taken the tile's last unit. With

.. code-block:: text

   rtl/cerise_rate_lookup.sv, line 143
   old:  if (d_valid && d_first) begin
   new:  if (d_valid || d_first) begin

the flag is also set by the tile-start bit of the register in front of the
lookup while no unit is valid. After rst_n that register holds its reset
value, so the one case of the rule before (two sets back to back after
rst_n) passed. With the input idle after a tile the register keeps the last
unit's tile-start bit, which after a one-unit tile is set, so the lane
keeps a complete set waiting for the next tile start instead of making it
active at once (specification, Rate tables). The bench's model places each
set by the cycle in which its last length is taken, so it followed the late
swap, and every run of the bench passed on the fault.

Test
----

The `tables` run now sends, in every lane, two sets of uniform lengths back
to back with the input idle, after a one-unit Y tile (whose framing bits
must be ERR_LENGTH only) and after a 64-unit Y tile. The second set must be
taken 2 cycles after the first one's last length, as after rst_n, and the
next 64-unit tile must use the second set. The case after the 64-unit tile
passes on the fault, since there the flag is clear; it stays as the
companion of the first case.

`signoff run signoff/cerise_rdoq.toml --only design,bench` on a copy of
commit 2eb977d with the fault applied (for the final, after `make
final-rtl`), on this machine:

.. code-block:: text

   base   FAIL  bench        15 of 16 items passed, 43 s
          BENCH FAIL tables: two sets after a one-unit tile: lane A took the next set's first length -1 cycles after a set's last, expected 2 (cycle 13180, 14788.5 ns)
          BENCH FAIL tables: lane A: 3 of 4 code-length sets taken (cycle 13468, 15111.7 ns)
          BENCH FAIL tables: two sets after a one-unit tile: lane A tile 3 used table set 148 (1 possible), expected the second set sent, 149 (cycle 13628, 15291.2 ns)
          BENCH FAIL tables: 12 misses
   final  FAIL  bench        15 of 16 items passed, 37 s
          BENCH FAIL tables: two sets after a one-unit tile: lane A took the next set's first length -1 cycles after a set's last, expected 2 (cycle 13185, 14794.1 ns)
          BENCH FAIL tables: lane A: 3 of 4 code-length sets taken (cycle 13473, 15117.3 ns)
          BENCH FAIL tables: two sets after a one-unit tile: lane A tile 3 used table set 148 (1 possible), expected the second set sent, 149 (cycle 13634, 15297.9 ns)
          BENCH FAIL tables: 12 misses

Lanes H, V and D give the same three lines. Only `tables` fails. On the
unmodified RTL, `tables` passed at bench seeds 1 to 6 with Verilator seeds
1 to 6 in both revisions (36 runs each, own Verilator build).

The function checks of CI on a clean checkout of the same commit (`signoff
run --only lock,design,bench,mutants,coverage`) and of the sign-off below
passed in both revisions:
bench 16 of 16 items, 100% of lines and branches (773 of 773 and 325 of 325
in the final), and mutants 28 of 30 with 19 of 20 in control, with the same
three survivors as run ready_signoff (the reset value of the configuration
request toggle, the status launch and the `rd_d_last` reset). The bench's
`tables` run in the final ended at 61 us of simulated time, and the twelve
runs of the final at 240 us, as in run ready_signoff.

Layout
------

`make signoff` ran from 05:55 to 09:45. The base's detailed route took 73
minutes and the final's 84, one after the other on 14 threads under the
route lock, while the other revision's stages and checks ran beside them;
both ended with 0 violations. Every stage figure equals run ready_signoff's,
as the RTL, the flow and the thread counts are the same:

.. table:: Flow timing (ps, slow corner, `clk`), both runs

   ============== ============== ==============
   Stage          Base           Final
   ============== ============== ==============
   placement WNS  −28.7 (−803)   −30.2 (−486)
   tree WNS       +0.2           +0.2
   groute WNS     −4.1 (−17)     −3.7 (−30)
   overflow       0              0
   after ECO      +16.5          +18.9
   hold after ECO +5.4           +1.2
   ============== ============== ==============

The ECO round made 11 hold swaps in the base, as many as in run
ready_signoff, and in the final the same six swaps as that run: five for
hold and the slew swap of `place5321` (338.17 to 312.80 ps). The layouts have 65,657 cells (9,917 um2) and 69,329
cells (10,201 um2).

Sign-off
--------

`make signoff` ended without an error:

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed        (both revisions)
   PASS  record       34 of 34 items passed        (base; the final's 36 of 36)

The base's run found no lock beside the clone when it started, so it
compared none, and its `[lock]` check is not applicable; the lock was in
place for the final's run and for `make release`. Both runs compared the
record of runs/signoff.csv, which was not written anew. The figures equal
run ready_signoff's:

.. table:: Sign-off figures (ps unless stated)

   ========================= ===================== =====================
   Figure                    Base                  Final
   ========================= ===================== =====================
   setup, func, SS           +16.5                 +18.9
   setup, func, TT / FF      +217.3 / +328.0       +232.5 / +334.3
   hold, func, SS / TT / FF  +17.9 / +13.6 / +5.4  +6.4 / +6.6 / +1.2
   setup, shift, SS          +924.5                +981.8
   synthesized cells         60,467                64,454
   placed cells              65,657                69,329
   cell area (um2)           9,916.6               10,201.0
   power (mW, typical)       61.5                  60.2
   static IR drop            0.71%                 0.70%
   clock slew, typical       29.9                  31.2
   port skew, clk, slow      37.6                  40.0
   mutants, control          28 of 30, 19 of 20    28 of 30, 19 of 20
   ========================= ===================== =====================

The project's checks and read-backs passed:

.. code-block:: text

   base  XCHECK PASS base revision: no control output unknown after reset (17 RTL files, log in build/base/xcheck)
         SCAN SHIFT PASS: 17 chains, 2482 bits compared
         SLVT PASS: 0.0% of 65657 cells (LVT 18302, RVT 47355, SLVT 0), limit 28%
         check_floorplan: 7 passed, 0 failed
         PORT SKEW PASS: clk at slow, 347 port registers, mean 315.2 ps, worst +37.6 ps, window 56.1 ps, 0 outside
         PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
         SCAN VIEW PASS: 17 chains and 9911 flops
         READBACK TIMING PASS base: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.8 ps (cl_a_last, cl_in hold at slow)
         READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um, 302 LEF pins with 302 labels
   final XCHECK PASS final revision: no control output unknown after reset (18 RTL files, log in build/final/xcheck)
         SCAN SHIFT PASS: 17 chains, 2826 bits compared
         SLVT PASS: 0.0% of 69329 cells (LVT 18792, RVT 50537, SLVT 0), limit 28%
         check_floorplan: 7 passed, 0 failed
         PORT SKEW PASS: clk at slow, 347 port registers, mean 316.5 ps, worst +40.0 ps, window 56.1 ps, 0 outside
         PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
         SCAN VIEW PASS: 17 chains and 10315 flops
         READBACK TIMING PASS final: 66 group checks at 3 corners within 5 ps or listed, largest port difference -8.8 ps (ahb_hwdata[4], ahb_in setup at slow)
         READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um, 302 LEF pins with 302 labels
   DEF COMPARE PASS   (302 pins, 8 macros, 60,502 grid segments and 12 vias identical, outline equal)
   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position
   FROZEN PASS base: build/base/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33)
   FROZEN PASS final: build/final/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33)

Placed utilization, from `make check-floorplan` on the placed databases
after the run: 52.1% in the base and 55.3% in the final (57.6% and 59.3%
routed).

Release
-------

`make release` followed on the same clone and layouts, from 09:45 to 10:11,
with the lock in place, and compared the record:

.. code-block:: text

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

The layout picture was not drawn again; the routed layouts' figures,
swaps, DEF comparison and frozen digest equal run ready_signoff's. The
case after a 64-unit tile does not fail on the fault above and was not
seen to fail on another. The bench's new cases ran in gate-level simulation
only inside sign-off.
