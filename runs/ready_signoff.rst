Sign-off of the empty-bank rule for cl_X_ready
==============================================

Run `ready_signoff` lays out and signs off both revisions of the RTL that
mends the last fault found at the code-length ports (commit bf08a86), by
one `make signoff` on a clean clone with an empty build folder, from
synthesis to GDS, views and both runs of `signoff run`.

Fault
-----

In RTL simulation of the top level, with legal tiles of 64 to 256 units, Y,
U and V in turn, back to back, and in every lane a coder that takes a beat
on 30 to 70% of cycles, returns a tile's 144 lengths from the cycle after it
takes that tile's last beat and reads on only once they are taken, 171 of
800 sets were dropped in the base and 157 of 800 in the final. Every one
began in the cycle right after the lane took the last beat of the bank that
the bank hold awaited.

The specification keeps `cl_X_ready` high with a set waiting only in a cycle
in which the lane's own bank keeps the hold on. `bank_blocks`, which the
lane's `cl_X_ready` register loads, was formed from the target bank's state
before the edge, so at the edge that takes the bank's last beat it still
showed the bank as not empty. `cl_X_ready` therefore stayed high for one
cycle after the lane's bank had emptied, at the end of a hold and at its
start, and a set whose first length came in that cycle was dropped while
the waiting set was kept. The coder then had no set for that tile, since it
returns one set per tile and reads on.

Mend
----

`cerise_bank_control` gives `target_empty_next`, the target bank's state
after the edge, and the top forms `bank_blocks` from it. A lane whose coder
takes the awaited bank's last beat now has `cl_X_ready` low in the next
cycle while a set waits, and the set it offers then waits at the port until
the waiting set has swapped. The hold itself is unchanged. The new path runs
from `rd_X_ready` through the bank's last-beat logic to the `cl_X_ready`
register of the same lane.

Test
----

The reference model of the bench now decides the drop from the lane's copy
of the awaited bank, which is empty from the cycle after the lane takes its
last beat, and two cases close the `tables` run: the random traffic above
with 36 tiles, where every set must be stored and used, and a directed case
in which lane A takes the awaited bank's last beat at the edge just before a
hold's first cycle with a set waiting. On the RTL before the mend (commit
db806df) `tables` fails in both revisions and the other runs pass:

.. code-block:: text

   base   BENCH FAIL tables: lane H tile 6 (256 units, component 0) beat 0: read 0100, expected 0000 (1 table sets possible)
          BENCH FAIL tables: 103 misses
   final  BENCH FAIL tables: lane D: cl_X_ready high in cycle 33382 of a hold, after the lane took the awaited bank's last beat, with a set waiting
          BENCH FAIL tables: 65 misses

On the mended RTL every run passes in both revisions, with the same
survivors of the mutant draw as before:

.. code-block:: text

   base   PASS  bench        16 of 16 items passed
          PASS  coverage     4 of 4 items passed
          PASS  mutants      2 of 2 items passed
   final  PASS  bench        16 of 16 items passed
          PASS  coverage     4 of 4 items passed
          PASS  mutants      2 of 2 items passed

Layout
------

The first `make signoff` ran on a clean clone of commit bf08a86 with an
empty build folder, from 15:04 to 18:01, and rebuilt both revisions from
synthesis in the frozen outline, pins, macro placement and grid. The mend
added 11 cells to the base's synthesized netlist. Detailed routing took
59 minutes for the base and about an hour for the final, each on 14 threads
under the route lock, and both ended with 0 violations.

.. table:: Flow timing of the new layouts against run mends_layout (ps, slow corner, `clk`)

   ============== ============== ============== ============== ==============
   Stage          Base, before   Base, now      Final, before  Final, now
   ============== ============== ============== ============== ==============
   placement WNS  −34.7          −28.7          −24.4          −30.2
   tree WNS       0.0            +0.2           −0.1           +0.2
   groute WNS     −4.6           −4.1           −30.1          −3.7
   ============== ============== ============== ============== ==============

The base passed its whole sign-off (SIGNOFF PASS, 29 checks, the record of
runs/signoff.csv compared) and every project check and read-back. The final
failed two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 231 s
           fail slew/func/SS: 28 pins over; worst _066657_/B 0.3382 ns (at most 0.32), _066655_/A2 0.3381 ns (at most 0.32)
   SIGNOFF FAIL cerise_rdoq-final (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
   READBACK TIMING FAIL final: 6 problems

The 28 pins are the loads of one net, `net5320`, which `place5321` (a
BUFx5 of RVT, placed by the placement's repair) drives to 75 loads. Its slew
was already over on the routed database, before the ECO round. The ECO round
now swaps the RVT driver of such a net to the LVT master of the same
footprint first, and keeps the swap if the net's worst slew improves and
hold through the cell keeps 5 ps. On the final's routed parasitics it took
`place5321` from 338.2 to 312.8 ps with no pin left over its maximum slew,
and the hold swaps stayed as they were. A hold swap that leaves a pin of its
nets over its maximum slew is now taken back.

The read-back's misses are two AHB inputs whose first cell sits about
60 um from the pin, which the Liberty view cannot show at a chip's timer
(runs/readback.rst). They are listed with their cause in
scripts/readback_known.txt, for the final's `ahb_in` group only.

The same `make signoff` on this build, at commit 6041d7b with the two
changes above, ran the ECO round, the final layout, the views and the
checks again on the routed databases. Both revisions then missed only the
gate-level simulation, at seeds other than the bench's default:

.. code-block:: text

   fail synth/test=tables: fails from seed3: BENCH FAIL tables: lane V tile 2: the reference accepts 2 table sets (cycle 48270, 54159.5 ns)

The new random case of `tables` required the bench's model to name one set
for every tile, and outside a hold the model accepts either set within 3
cycles of a swap point, so a set that completes there leaves it two. The
case now accepts two sets for a tile only when the newer one is stored
without doubt and completed within that window of the tile's table read,
and the older one is the set loaded just before it. It passes at bench seeds
1 to 6 and Verilator seeds 1 to 6 in both revisions and still fails on
db806df's RTL (commit 814a6f4 of the bench, b5c4494 on main). The design was
not changed for it.

Sign-off
--------

`make signoff SIGNOFF_FLAGS=--record` at commit b5c4494, on the same build,
ran from 18:41 to 19:07 and ended without an error. The stages up to the
final layout and the views were those of the run before, since their inputs'
content had not changed, and both runs of `signoff run`, the project's checks and
the read-backs ran again.

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cerise_rdoq-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO round made 11 hold swaps in the base and 6 swaps in the final, one
of them for slew:

.. code-block:: text

   place5321 BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L worst slew of its nets 338.17 312.80
   port_buffer_726307 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R u_lane_h.load_err_reg/D 0.57 3.48
   port_buffer_1186339 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R u_input.port_comp[1]_reg/D 2.80 6.34
   u_bank_v.wr_addr[4]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_v.u_ram1.u_macro/addr_in[4] 3.65 13.89
   u_bank_v.wr_addr[0]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_v.u_ram1.u_macro/addr_in[0] 4.59 14.79
   u_lane_d.u_rate_table.beat_length[3]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_lane_d.u_traceback.g_level[28].level_entry[0]_reg/SI 4.88 15.59

The final's worst hold endpoint, lane H's load-error register behind
`cl_h_last`, kept 3.5 ps in the flow's timing after its port buffer went to
RVT, and sign-off reads it at +1.2 ps at fast. Nothing else on that path
has an LVT cell to swap.

.. table:: Sign-off figures against run mends_signoff (ps unless stated)

   ========================= ===================== ===================== ===================== =====================
   Figure                    Base, mends_signoff   Base, ready_signoff   Final, mends_signoff  Final, ready_signoff
   ========================= ===================== ===================== ===================== =====================
   setup, func, SS           +15.8                 +16.5                 +12.8                 +18.9
   setup, func, TT / FF      +257.8 / +360.4       +217.3 / +328.0       +244.7 / +350.9       +232.5 / +334.3
   hold, func, SS / TT / FF  +5.3 / +5.7 / +4.7    +17.9 / +13.6 / +5.4  +10.8 / +13.3 / +5.2  +6.4 / +6.6 / +1.2
   setup, shift, SS          +949.6                +924.5                +954.2                +981.8
   synthesized cells         60,456                60,467                64,126                64,454
   placed cells              65,695                65,657                69,371                69,329
   cell area (um2)           9,923.5               9,916.6               10,208.5              10,201.0
   power (mW, typical)       61.5                  61.5                  60.1                  60.2
   static IR drop            0.68%                 0.71%                 0.83%                 0.70%
   clock slew, typical       23.5                  29.9                  28.5                  31.2
   port skew, clk, slow      31.0                  37.6                  49.6                  40.0
   mutants, control          28 of 30, 19 of 20    28 of 30, 19 of 20    28 of 30, 19 of 20    28 of 30, 19 of 20
   ========================= ===================== ===================== ===================== =====================

At typical and fast the worst setup path is now the new one, from
`rd_X_ready` to the lane's `cl_X_ready` register (+217.3 ps at typical in
the base); at slow it keeps +16.5 ps elsewhere.

Project checks and read-backs
-----------------------------

.. code-block:: text

   base  XCHECK PASS base revision: no control output unknown after reset (17 RTL files, log in build/base/xcheck)
         SCAN SHIFT PASS: 17 chains, 2482 bits compared
         SLVT PASS: 0.0% of 65657 cells (LVT 18302, RVT 47355, SLVT 0), limit 28%
         check_floorplan: 7 passed, 0 failed   (utilization 57.6% routed)
         PORT SKEW PASS: clk at slow, 347 port registers, mean 315.2 ps, worst +37.6 ps, window 56.1 ps, 0 outside
         PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
         SCAN VIEW PASS: 17 chains and 9911 flops
         READBACK TIMING PASS base: 66 group checks at 3 corners within 5 ps or listed, largest port difference +1.8 ps (cl_a_last, cl_in hold at slow)
         READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um, 302 LEF pins with 302 labels
   final XCHECK PASS final revision: no control output unknown after reset (18 RTL files, log in build/final/xcheck)
         SCAN SHIFT PASS: 17 chains, 2826 bits compared
         SLVT PASS: 0.0% of 69329 cells (LVT 18792, RVT 50537, SLVT 0), limit 28%
         check_floorplan: 7 passed, 0 failed   (utilization 59.3% routed)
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
after the run: 52.1% in the base and 55.3% in the final.

Not run
-------

The ECO round's take-back of a hold swap that puts a pin over its maximum
slew did not act in this run, and was not provoked on a bad input. The
start-of-hold bench case exists once, in lane A. Gate-level simulation of
the bench ran only inside sign-off.

Release
-------

`make release` followed on the same clone and layouts, from 19:07 to 19:29,
beside a CI run on a clean checkout of commit 343542d, and compared the
record:

.. code-block:: text

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
