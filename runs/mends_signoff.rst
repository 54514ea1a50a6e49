Sign-off of the mended RTL
==========================

Run `mends_signoff` signs off both revisions of the mended RTL (commit
0a24c07) by one `make signoff SIGNOFF_FLAGS=--record` at commit a0749a2, on
the clone of run mends_layout (runs/mends_layout.rst) with its build folder.
Every stage reruns when the content of one of its inputs changes, and the
flow's changes since that run touch only the ECO round and the final stage,
so synthesis, the patched copy of the final RTL, the floorplan, placement,
the trees, global routing and detailed routing were taken from run
mends_layout as they were, and the ECO round, the final layout, the views,
the clock reports, both `signoff run`s, the project's checks and the
read-backs ran again. `make signoff` ran from 12:53 to 13:31 and ended
without an error.

ECO round
---------

Both routed databases missed hold by a few picoseconds at a handful of
endpoints (runs/mends_layout.rst). The ECO round now repairs them by
threshold-voltage swaps alone: a cell on the data path of an endpoint under
5 ps of hold slack at any corner is swapped from its LVT master to the RVT
master of the same name, which has the same size and the same pin shapes
(checked for each master), so no wire changes. A swap is kept only if setup
through the cell keeps 10 ps, or what it had, and a swapped register's own
inputs keep their hold. The timing is the flow's, on parasitics extracted
from the routed database, in slow, typical and fast corners at once.
Extraction drops the router's patches from the database in memory, so a
second session (`flow/eco_apply.tcl`) makes the listed swaps on the routed
database as detailed routing wrote it.

.. table:: ECO round, worst clk slack in the flow's timing (ps)

   ========= ============= ============= ============= =============
   Corner    Base before   Base after    Final before  Final after
   ========= ============= ============= ============= =============
   slow      setup +15.79, setup +15.79, setup +12.79, setup +12.79,
             hold −8.29    hold +5.61    hold +18.61   hold +18.61
   typical   hold +0.09    hold +6.95    hold +13.69   hold +13.69
   fast      hold −2.74    hold +5.16    hold −3.10    hold +5.24
   ========= ============= ============= ============= =============

The base took 17 swaps (four scan-input port buffers, eleven write-address
registers and one first-word register of the banks, and one traceback
register), the final 4 (three bank
registers and one trellis register). The base's list, as the round wrote it
(`build/base/eco/swaps.txt`: instance, masters, the endpoint, its hold slack
before and after the swap in ps):

.. code-block:: text

   port_buffer_177 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R u_lane_a.u_traceback.g_level[13].level_entry[1]_reg/SI -8.29 5.61
   u_bank_v.wr_addr[7]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_v.u_ram0.u_macro/addr_in[7] -2.74 6.57
   u_bank_v.wr_addr[6]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_v.u_ram0.u_macro/addr_in[6] -0.66 8.77
   u_bank_d.wr_addr[1]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_d.u_ram0.u_macro/addr_in[1] -0.44 3.84
   ... 12 more with a hold slack of +1.6 to +4.7 ps before
   u_bank_d.wr_first_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_d.u_ram0.u_macro/addr_in[7] 3.75 10.57

and the final's:

.. code-block:: text

   u_bank_v.u_ram0.write_data[56]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_v.u_ram0.u_macro/wd_in[56] -3.10 5.94
   u_bank_v.u_ram0.write_data[15]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_v.u_ram0.u_macro/wd_in[15] 1.23 10.20
   u_lane_v.u_trellis.cost[34]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_lane_h.u_traceback.path[49]_reg/SI 4.64 15.89
   u_bank_a.read_addr[2]_reg SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R u_bank_a.u_ram0.u_macro/addr_in[2] 4.70 16.76

Three attempts came first, at commits 031b4ad, 4766b0f and da170d2. The
first stopped in the final stage, which read the router's report from the
ECO stage's folder. The third stopped in `flow/eco_apply.tcl`, which looked
the instances up by the database's names, where brackets are escaped. The
second wrote the ECO database from the same session as the
extraction, so it had lost the router's patches: sign-off's routing check
then found 15,901 M2 minimum-area markers and more, its DRC 17,072
V1.M2.EN.2 markers, and its GDS check nine missing wires, in the base, and
the same kind in the final. With the swaps made in a session of their own,
all three pass.

A hold target of 10 ps was tried on the same databases in the flow's
timing alone, after the run: the base took 113 swaps and its worst hold rose
only from +5.16 to +5.61 ps (slow, `scan_in[15]`, whose path has no LVT cell
left), the final took 75 and rose from +5.24 to +5.83 ps (fast, `wd_in[56]`
of lane V's first macro). It was not kept: the worst paths have nothing left
to swap, so more hold margin needs buffers and therefore routing.

The rerouting ECO round of run mends_layout is no longer in the flow: after
an incremental global route, OpenROAD's detailed router (26Q2) routed every
net again over the existing wires (1.6 million markers in its first pass)
and ended in connectivity breaks.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS cerise_rdoq-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cerise_rdoq-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

`record` is not applicable in a `--record` run, which writes
runs/signoff.csv anew. `make release` followed on the same clone and
layouts, from 13:33 to 13:50 on the whole machine, and compared the record:

.. code-block:: text

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       36 of 36 items passed, 0 s
   SIGNOFF PASS cerise_rdoq-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. table:: Sign-off figures (ps unless stated)

   ========================= ======================= =======================
   Figure                    Base                    Final
   ========================= ======================= =======================
   setup, func, SS / TT / FF +15.8 / +257.8 / +360.4 +12.8 / +244.7 / +350.9
   hold, func, SS / TT / FF  +5.3 / +5.7 / +4.7      +10.8 / +13.3 / +5.2
   setup, shift, SS          +949.6                  +954.2
   synthesized cells         60,456                  64,126
   placed cells, cell area   65,695, 9,923.5 um2     69,371, 10,208.5 um2
   router and DRC violations 0, 0                    0, 0
   power (workload, typical) 61.5 mW                 60.1 mW
   static IR drop            0.68% (4.8 mV)          0.83% (5.8 mV)
   clock slew                23.5                    28.5
   port skew, clk            31.0                    49.6
   mutants, control          28 of 30, 19 of 20      28 of 30, 19 of 20
   lines, branches           100%, 100%              100%, 100%
   ========================= ======================= =======================

The survivors are the status-launch and `rd_d_last` reset mutants of
`signoff/pending` and the request toggle's reset value (runs/design_mends.rst).

Project checks and read-backs
-----------------------------

.. code-block:: text

   base  XCHECK PASS base revision: no control output unknown after reset (17 RTL files, log in build/base/xcheck)
         SCAN SHIFT PASS: 17 chains, 2839 bits compared
         SLVT PASS: 0.0% of 65695 cells (LVT 18231, RVT 47464, SLVT 0), limit 28%
         check_floorplan: 7 passed, 0 failed   (utilization 57.7% routed)
         PORT SKEW PASS: clk at slow, 345 port registers, mean 316.7 ps, worst +31.0 ps, window 56.1 ps, 0 outside
         PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
         SCAN VIEW PASS: 17 chains and 9911 flops
         READBACK TIMING PASS base: 66 group checks at 3 corners within 5 ps or listed, largest port difference -4.2 ps (ahb_hwdata[6], ahb_in setup at typical)
         READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um, 302 LEF pins with 302 labels
   final XCHECK PASS final revision: no control output unknown after reset (18 RTL files, log in build/final/xcheck)
         SCAN SHIFT PASS: 17 chains, 3013 bits compared
         SLVT PASS: 0.0% of 69371 cells (LVT 18936, RVT 50435, SLVT 0), limit 28%
         check_floorplan: 7 passed, 0 failed   (utilization 59.3% routed)
         PORT SKEW PASS: clk at slow, 347 port registers, mean 324.4 ps, worst +49.6 ps, window 56.1 ps, 0 outside
         PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7
         SCAN VIEW PASS: 17 chains and 10315 flops
         READBACK TIMING PASS final: 66 group checks at 3 corners within 5 ps or listed, largest port difference +3.0 ps (ahb_hwdata[7], ahb_in hold at typical)
         READBACK GDS PASS: top cell cerise_rdoq, outline 237.168 x 110.16 um, 302 LEF pins with 302 labels
   DEF COMPARE PASS   (302 pins, 8 macros, 60,502 grid segments and 12 vias identical, outline equal)
   PIN ORDER COMPARE PASS: 300 pins with the same edge, order, layer and position
   FROZEN PASS base: build/base/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33)
   FROZEN PASS final: build/final/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33)

The port-skew lines of the other clock and corners passed as well (hclk
worst −6.5 ps in the base and −16.0 ps in the final, window 100 ps). Placed
utilization, from `make check-floorplan` on the placed databases after the
run: 52.0% in the base and 55.2% in the final.

The flow's own report of the final layouts (extracted parasitics, slow
corner) gives hclk setup slack +282.7 ps in the base and +245.0 ps in the
final.
