Layout of the mended RTL
========================

Run `mends_layout` lays out both revisions of the mended RTL (commit 0a24c07)
in the frozen floorplan of releases 1.0 and 1.1, on a clean clone with
`build/` a link to an empty folder. It uses the flow of main, stage by stage,
the base on cores 0 to 7 and the final on cores 7 to 14, eight threads each,
detailed routing on fourteen threads under the route lock. It is not yet a
sign-off: `make signoff` has not run on it.

Frozen floorplan
----------------

The base's power stage, rebuilt from the mended RTL, gives the frozen
floorplan's digest (`scripts/compare_def.py --digest`), and so does its placed
database. The same stage rebuilt at commit f0242ae gives it too, and the two
DEFs compare equal item by item:

.. code-block:: text

   0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33  f0242ae, base power stage
   0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33  0a24c07, base power stage
   0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33  0a24c07, base placed
   pins: 302 in base, 302 in final, 0 differences
   macros: 8 in base, 8 in final (masters fakeram_256x64), 0 differences
   grid: nets VDD, VSS in base and VDD, VSS in final, 60502 and 60502 wire segments, 12 vias, 0 differences
   DEF COMPARE PASS

`make check-frozen` holds both routed DEFs to that digest. It was seen to fail
on a copy with one pin moved by 216 nm, one macro moved by 216 nm, one M5
stripe moved by 48 nm, a DEF cut short and a missing DEF.

Placement and global routing
----------------------------

.. table:: Worst slack at the slow corner (ps), no global-routing overflow in either

   ======================= ======= ======= =============== ===============
   Stage                   Base    Final   Base before     Final before
   ======================= ======= ======= =============== ===============
   placed, `clk` setup     -34.7   -24.4   -26.9           -26.2
   global route, setup     -4.6    -30.1   -5.5            -3.8
   global route, hold      +10.0   +10.0   +10.0           +10.0
   ======================= ======= ======= =============== ===============

The columns "before" are the layouts that release 1.1 reproduced: the base
of runs/base_rebuild.rst and the final of runs/final_recovery.rst (placed
figure from runs/final_layout.rst).

The base sits where release 1.1's did. The final's worst path at global route
is new: `u_input.g_relay[3].unit_first_reg` to lane D's quantizer stage 1
(8 endpoints, -30.1 ps, and -17.8 ps to its quotient bit). Repair stopped at
-25.7 ps on it. The launch register's clock arrives 425 ps after the pin,
behind the ten delay buffers that the tree builder put on the plain
registers' tree, and the capture register's arrives 356 ps after it through
its clock gate, so 69 ps of skew work against a 26-stage path. At the tree
stage, with placement parasitics, the same path had +0.3 ps.

Rebuilding the final's tree with `-delay_buffer_derate 0.6` gave a database
byte for byte the same (148 delay buffers again): those buffers balance the
clock gates' branches, not macros against registers, and the option does not
reach them. That change was not kept.

Detailed routing of the base
----------------------------

The base's detailed route ended with no violation, in 1 h 01 min on fourteen
threads (first pass 16,496 markers, then 1,584, 981, 37, 5, 5 and 0).

.. code-block:: text

   [INFO DRT-0267] cpu time = 11:08:08, elapsed time = 01:00:38, memory = 21165.75 (MB), peak = 25167.58 (MB)

With extracted parasitics, the routed database met setup at every corner but
not hold:

.. table:: Routed base, worst slack (ps), before the ECO round

   ======== ====== ======
   Corner   Setup  Hold
   ======== ====== ======
   slow     +15.8  -6.9
   typical  +258.7 +0.2
   fast     +360.5 -2.7
   ======== ====== ======

The slow-corner hold miss is `scan_in[15]` to the SI pin of a lane A level
register: the port's input delay is taken from the mean clock arrival at
the port registers (290 ps), and this register's clock arrives at 352 ps, so the
62 ps of skew outweigh the 65 ps of buffer and wire. At the fast corner the
misses are macro address pins (-2.7 ps at lane V's bank). Global routing's
repair had left +10.0 ps on its own parasitics. The release's base needed no
ECO round, so the final layout of the flow started from the routed database.
We moved it to the ECO round (`FINAL_START = eco`), which repairs setup and
hold on the extracted parasitics and routes the nets that it touched again,
and moved it back when the round failed in the final (below).

The base's first ECO round was killed by the kernel for lack of memory: it
ran beside the final's detailed route, and its own detailed routing holds the
whole design as well (11 GB when last read, against the route's 25 GB).
Before it ended, its repair had found hold at -8.3 ps with 127 endpoints
inside the 10 ps margin and added 42 hold buffers. The ECO round now takes the
route lock.

Detailed routing of the final
-----------------------------

The final's detailed route ended with no violation, in 1 h 05 min (first
pass 16,863 markers, then 1,843, and 24 before the last passes cleared them).
On extracted parasitics its worst setup slack is +12.8 ps, so the path from
the input relay to lane D's quantizer that global routing left at -30.1 ps
met once routed, and its worst hold slack is -3.1 ps.

.. code-block:: text

   [INFO DRT-0267] cpu time = 11:32:15, elapsed time = 01:04:38, memory = 22658.87 (MB), peak = 26414.86 (MB)
   ECO round, on extracted parasitics: worst slack max 12.79, worst slack min -3.10
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   ECO: 141 nets to route again

The ECO round's detailed routing does not stay with the 141 nets: its track
assignment takes every wire of the design (295,184 vertical and 207,192
horizontal), and its first pass runs over the whole die, as the detailed route
does. The stage stopped after 31 minutes on eight threads, about 20 of them in
routing, with 4,834 connectivity breaks
(`Error: checkConnectivity break, net rd_d_data[7]`, after
`Error2: bp.y() >= ep.y()` on points of zero length), and the stage failed.
The round destroys the wires of the nets that repair touched and routes
again from incremental global routing, and the router does not rebuild
those nets cleanly. The final layout therefore starts from the routed
database again, and the hold misses of both revisions stay open. A failing
round would stop `make signoff` before any check, while the routed databases
still reach a whole sign-off run that reports them.

The base's routed DEF keeps the frozen floorplan's digest (`make
check-frozen`):

.. code-block:: text

   FROZEN PASS base: build/base/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33)

Sign-off's slack check
----------------------

With the final layouts started from the routed databases, `signoff run
signoff/cerise_rdoq.toml -D revision=base --only slack` and the same for the
final (at commit 90cc281, cores 0 to 6) gave:

.. code-block:: text

   base   FAIL  slack        33 of 39 items passed, 140 s
          fail hold/func/SS: -0.008584 ns (at least 0), scan_in[15] to u_lane_a.u_traceback.g_level[13].level_entry[1]_reg/SI; 1 of 20742 endpoints miss
          fail hold/func/TT: -0.001144 ns (at least 0), the same path
          fail hold/func/FF: -0.002738 ns (at least 0), u_bank_v.wr_addr[7]_reg/QN to u_bank_v.u_ram0.u_macro/addr_in[7]; 3 of 20742 endpoints miss
          (the shift mode the same)
          figures: period_ns=1.122 setup_slack_ns=0.015786 hold_slack_ns=-0.008584
   final  FAIL  slack        37 of 39 items passed, 157 s
          fail hold/func/FF: -0.003105 ns (at least 0), u_bank_v.u_ram0.write_data[56]_reg/QN to u_bank_v.u_ram0.u_macro/wd_in[56]; 2 of 21562 endpoints miss
          (the shift mode the same)
          figures: period_ns=1.122 setup_slack_ns=0.012788 hold_slack_ns=-0.003105

Both routed DEFs keep the frozen floorplan and agree with each other:

.. code-block:: text

   FROZEN PASS base: build/base/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a...)
   FROZEN PASS final: build/final/final/cerise_rdoq.def keeps the frozen floorplan (0be0348a...)
   DEF COMPARE PASS

What was not run
----------------

No `make signoff` ran on these layouts as they stand here, so the views,
the rest of the sign-off checks, the project's backend checks and the
read-backs were not run on them. Run mends_signoff (runs/mends_signoff.rst)
repairs the hold misses on these routed databases by threshold-voltage swaps,
which add no wire, and signs off both revisions.

