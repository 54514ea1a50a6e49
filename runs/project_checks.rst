Project checks on good and broken inputs
========================================

We ran each of the project's own checks in scripts/ three ways: once on a good input, once on an
input broken on purpose, and once with an input file missing. Runs were pinned to cores 8 to 11
with ``openroad -threads 4``, and the flow settings came from flow/config.mk as make exports
them. A flow run rewrote the stitched and clock-tree databases under build/base/ while we worked,
so we first copied the inputs to build/checks/inputs/:

- ``cts_first.odb`` is the clock-tree database of the first clock tree run. Its estimated
  parasitics and the netlist and pin views written from it were used with it.
- ``chains_first.txt`` is the chain list of that layout.
- ``stitch_frozen.odb`` is the stitched database of the current run, in the frozen outline.

The broken inputs, and the scripts that made them, are in each check's folder under build/checks/.

Results
-------

.. table:: Verdicts (exit code 0 for a pass, 1 for a failure)

   ============ ========================================================== ======= ====
   Check        Input                                                      Verdict Exit
   ============ ========================================================== ======= ====
   scan shift   netlist view and chain list of the first layout            PASS    0
   scan shift   netlist with the SI of one chain 7 flop cut                FAIL    1
   scan shift   chain list with two neighbouring chain 5 flops swapped     FAIL    1
   scan shift   chain list with chain 3's inversions one short             FAIL    1
   scan shift   chain list with a line of text among the flops             FAIL    1
   scan shift   netlist or chain list missing                              FAIL    1
   SLVT         netlist view of the first layout                           PASS    0
   SLVT         the same with 19,000 RVT cells renamed to SLVT             FAIL    1
   SLVT         netlist missing                                            FAIL    1
   pin order    pin view of the first layout                               PASS    0
   pin order    names of tu_a[3] and tu_h[3] swapped                       FAIL    1
   pin order    cl_v_ready moved to the east edge                          FAIL    1
   pin order    hresetn left out                                           FAIL    1
   pin order    one line cut to five fields                                FAIL    1
   pin order    pin view missing                                           FAIL    1
   floorplan    stitched database in the frozen outline                    PASS    0
   floorplan    clock-tree database of the first clock tree run            FAIL    1
   floorplan    stitched database, bank 0 of lane H turned R0              FAIL    1
   floorplan    stitched database, bank 1 of lane V moved 10.8 um south    FAIL    1
   floorplan    stitched database, cl_v_ready moved to the east edge       FAIL    1
   floorplan    stitched database, SI of one chain 7 flop on a new net     FAIL    1
   floorplan    database missing                                           FAIL    1
   port skew    first clock-tree database, typical corner                  PASS    0
   port skew    the same with four BUFx2 ahead of the tu_valid register    FAIL    1
   port skew    constraints with a clock that reaches no register          FAIL    1
   port skew    parasitics missing                                         FAIL    1
   port skew    database missing                                           FAIL    1
   clock report first clock-tree database, after the tree and final stage  report  0
   clock report the same with one flop clocked through an AND2 gate        error   1
   clock report final stage without parasitics                             error   1
   clock report database missing                                           error   1
   ============ ========================================================== ======= ====

The clock report has no limit, so it has no bad input of its own. We hold it only to stopping when
it can't run.

Scan shift
~~~~~~~~~~

The good run flushed all 17 chains::

   chains: 17 in build/checks/inputs/cerise_rdoq.v as listed in build/checks/inputs/chains_first.txt, 9905 flops
   SCAN SHIFT PASS: 17 chains, 2641 bits compared

For the broken netlist, the SI of u_lane_v.b_delta_extend[1]_reg (the 300th flop of chain 7) was
tied to a new undriven net. In the broken chain lists, two neighbouring flops of chain 5 were
swapped, the inversion count of chain 3 was cut from 622 to 621, and a line of text was put in
place of a flop::

   SCAN SHIFT FAIL: build/checks/scan_shift/cerise_rdoq_cut.v: the SI of u_lane_v.b_delta_extend[1]_reg comes from scan_cut, neither a scan_in nor a scan flop
   SCAN SHIFT FAIL: chain 5 in build/checks/inputs/cerise_rdoq.v has 610 flops and differs from build/checks/scan_shift/chains_swapped.txt at position 100
   SCAN SHIFT FAIL: chain 3 in build/checks/inputs/cerise_rdoq.v has 622 inversions, build/checks/inputs/chains_bad.txt 621
   SCAN SHIFT FAIL: build/checks/scan_shift/chains_unparsed.txt line 2000 is neither a chain header nor a flop: garbage line here
   SCAN SHIFT FAIL: cannot run: [Errno 2] No such file or directory: 'build/checks/scan_shift/none.v'

The simulation also catches the cut chain by itself. The script as it stood gave this on the cut
netlist::

   chain 7: 611 flops, 611 inversions, 127 bits compared, 127 mismatches
   SCAN SHIFT FAIL: 1 of 17 chains
   SCAN SHIFT FAIL: simulation gave code 1, see build/checks/scan_shift/cut_simulation/simulation.log

SLVT share
~~~~~~~~~~

::

   SLVT PASS: 0.0% of 65285 cells (LVT 17262, RVT 48023, SLVT 0), limit 28%
   SLVT FAIL: 29.1% of 65285 cells (LVT 17262, RVT 29023, SLVT 19000), limit 28%
   SLVT FAIL: cannot read the netlist: [Errno 2] No such file or directory: 'build/checks/slvt/none.v'

Pin order
~~~~~~~~~

::

   PIN ORDER PASS: 260 south and 40 north pins in order on M5 and M7

   pin order: tu_a[4] is out of order on the south edge
   ...
   pin order: tu_a[3] is out of order on the south edge
   PIN ORDER FAIL: 11 problems

   pin order: cl_v_ready is on the east edge
   pin order: cl_v_data[0] is listed at 111 but lies at 110 on the south edge
   ...
   PIN ORDER FAIL: 150 problems

   pin order: no pin hresetn on the north edge
   PIN ORDER FAIL: 1 problems

   PIN ORDER FAIL: line 176 is no pin: ahb_hsel south 174 M5 205.404
   PIN ORDER FAIL: cannot read the pin file: [Errno 2] No such file or directory: 'build/checks/pins/none.txt'

Floorplan
~~~~~~~~~

The stitched database of the current run passed every item::

   PASS utilization: 52.6% of 17212 um2 free core (cells 9055 um2), limits 49.0% to 60.0%
   PASS outline: core 232.848 x 105.840 um, 2.20 to 1, frozen 232.848 x 105.840 um
   PASS scan: 9901 scan flops, 4 reset synchronizer flops without scan, chains stitched
   check_floorplan: 7 passed, 0 failed

The broken copies of it (build/checks/floorplan/make_bad.tcl) failed on the item that was
broken. The macro moves also put cells in the halo. The first clock-tree database fails the
outline (see below)::

   FAIL macros: u_bank_h.u_ram0.u_macro is R0, not MY; lane h has a channel of -4.496 um
   FAIL keep-outs: 1567 intrusions, first {place4568 in the halo of u_bank_h.u_ram0.u_macro} ...
   FAIL macros: u_bank_v.u_ram1.u_macro ends at y 97.2, not at the core's north edge
   FAIL pins: cl_v_ready is not on the south or north edge
   FAIL scan: chain 7 does not end at scan_out[7]; 332 scan flops on no chain
   FAIL outline: core 235.872 x 105.840 um, 2.23 to 1, frozen 232.848 x 105.840 um
   [ERROR ORD-0007] build/checks/floorplan/missing.odb does not exist.

Port skew
~~~~~~~~~

The broken database has four BUFx2 inserted ahead of u_input.port_valid_reg/CLK, the register
behind tu_valid. The constraints with a spare clock are a copy of the functional SDC with a clock
added on scan_en::

   PORT SKEW PASS: clk at typical, 343 port registers, mean 254.2 ps, worst +24.8 ps at u_lane_v.u_traceback.g_level[24].level_entry[6]_reg/CLK (scan_in[5]), window 56.1 ps, 0 outside
   PORT SKEW PASS: hclk at typical, 101 port registers, mean 143.4 ps, worst +4.2 ps at u_ahb.step_v[8]_reg/CLK (ahb_hwdata[8]), window 100.0 ps, 0 outside

   PORT SKEW FAIL: clk at typical, 343 port registers, mean 254.2 ps, worst +62.5 ps at u_input.port_valid_reg/CLK (tu_valid), window 56.1 ps, 1 outside
   PORT SKEW FAIL: spare_clock at typical, no registers on the clock
   Error: port_skew.tcl, 14 no parasitics at build/checks/port_skew/nospef/final/cerise_rdoq.spef
   [ERROR ORD-0007] build/checks/port_skew/nodb/final/cerise_rdoq.odb does not exist.

On the good database at every corner:

.. table:: Port registers against their clock's mean arrival, first clock-tree database

   ======= ===== ========= ======= ========= ========= ====
   Corner  Clock Registers Mean ps Worst ps  Window ps Exit
   ======= ===== ========= ======= ========= ========= ====
   slow    clk   343       346.6   +34.7     56.1      0
   slow    hclk  101       199.3   +5.8      100.0
   typical clk   343       254.2   +24.8     56.1      0
   typical hclk  101       143.4   +4.2      100.0
   fast    clk   343       204.1   +19.0     56.1      0
   fast    hclk  101       113.6   +3.5      100.0
   ======= ===== ========= ======= ========= ========= ====

Clock report
~~~~~~~~~~~~

On the first clock-tree database the report is the same as the one made for it after the tree
(clk: 9,643 registers, mean 254.2 ps, skew 67.3 ps; hclk: 266 registers, skew 7.6 ps). Where it
can't follow the tree or has no parasitics, it now stops::

   Error: clock_report.tcl, 58 clk reaches clock_and_gate/B of AND2x2_ASAP7_75t_R, which the report does not follow
   Error: clock_report.tcl, 20 no parasitics at build/checks/clock/nospef/final/cerise_rdoq.spef
   [ERROR ORD-0007] build/checks/clock/nodb/final/cerise_rdoq.odb does not exist.

Faults found and fixed
----------------------

.. table:: Before and after the fixes

   ============ ======================================= ============================ =========================
   Check        Input                                   Before                       After
   ============ ======================================= ============================ =========================
   scan shift   two chain 5 flops swapped in the list   SCAN SHIFT PASS, exit 0      SCAN SHIFT FAIL, exit 1
   scan shift   netlist or chain list missing           Python traceback, exit 1     SCAN SHIFT FAIL, exit 1
   SLVT         netlist missing                         Python traceback, exit 1     SLVT FAIL, exit 1
   pin order    hresetn left out                        PIN ORDER PASS, exit 0       PIN ORDER FAIL, exit 1
   pin order    short line, or pin view missing         Python traceback, exit 1     PIN ORDER FAIL, exit 1
   floorplan    first clock-tree database               PASS outline, exit 0         FAIL outline, exit 1
   port skew    a clock that reaches no register        no line for it, exit 0       PORT SKEW FAIL, exit 1
   clock report one flop behind an AND2 gate            9,642 registers, exit 0      error, exit 1
   ============ ======================================= ============================ =========================

The scan shift check read only the chain headers, so the order of the flops in the chain list
was never compared with the netlist, and a flush can't see it. The script now follows each scan
flop's SI back through buffers and inverters to a scan_in port or to the QN of the flop before
it. It then rebuilds the chains and requires each chain's order, flop count and inversions to
match the list before the simulation runs. A line of the list that is neither a header nor a flop
now fails. Verilator's closing lines are no longer printed, so the verdict is among the last three
lines that make's scan-shift target shows.

The floorplan check judged the outline by its aspect ratio alone, and the first clock-tree
database passed although its core is 3.024 um wider than the frozen one. The outline is now also
held to CORE_SIZE when it is set, which flow/config.mk always does. That database was built on
the provisional core of the first placement, as its run record says, so this failure is expected.

The pin-order check now also fails when no pin matches one of the specification's groups, as
when hresetn is left out. A single bit left out of a bus still passes.

The port skew check printed a line only for clocks that had registers, so a clock with none
was left out. It now fails every clock that has a source port and no registers. The clock report
left out a sink without a word when the tree reached a cell that it doesn't follow, and fell back
to estimated parasitics at the final stage. It now stops on such a cell, on a clock port with no
net or no sinks, and, after the tree stage, on missing parasitics. The tree's dummy loads
(CKINVDCx8) are followed as inverters. The good report is unchanged.

Not checked
-----------

- The pin-order check holds each group of pins to the specification's order, but not the bits
  within a bus, which the specification doesn't give. A bus with two of its bits swapped passes.
- The inputs come from the first clock tree run, which has no routed database or extracted
  parasitics, so the port skew and clock report ran on estimated parasitics. No check has yet
  run on a final layout.
- With a wrong chain list the scan shift check now stops before the simulation, so that case
  was not simulated.

DEF comparison on the routed base
---------------------------------

scripts/compare_def.py holds the final revision to the base's frozen floorplan. It reads two
routed DEFs and compares the units and die area, every pin of PINS (net, direction, use, and
each port's shapes and placement), every component of a macro master (``fakeram_256x64`` unless
``--macro-master`` names others) with its master, status, location, orientation and halo, and
every wire segment of the special nets of USE POWER or GROUND, together with the definitions of
the vias that those wires use. Standard cells, signal nets and signal special nets are not
compared. The final revision has not been laid out yet, so we ran it on the routed base DEF of
the first_signoff run (build/base/final/cerise_rdoq.def, 302 pins, 8 macros, 60,502 grid
segments on VDD and VSS) against itself and against broken copies of it. The copies, and the
script that made them, are in build/defcmp/. Runs were pinned to core 14 and took 7 to 15 s
each, with at most 240 MB of memory.

.. table:: DEF comparison verdicts (exit code 0 for a pass, 1 for a failure)

   ====================================================================== ======= ====
   Second DEF                                                             Verdict Exit
   ====================================================================== ======= ====
   the base DEF itself                                                    PASS    0
   tu_a[3] placed 216 nm further east                                     FAIL    1
   cl_v_ready with its M5 rectangle 48 nm taller                          FAIL    1
   hresetn left out                                                       FAIL    1
   bank 1 of lane V placed 216 nm further south                           FAIL    1
   one M9 stripe of VDD moved 160 nm west                                 FAIL    1
   a filler moved, a signal wire changed and a signal special net added   PASS    0
   an antenna keyword among the shapes of tu_a[3]                         FAIL    1
   PINS section left out                                                  FAIL    1
   cut in the middle of a VSS line of SPECIALNETS                         FAIL    1
   END DESIGN left out                                                    FAIL    1
   file missing                                                           FAIL    1
   the base DEF itself, with ``--macro-master fakeram_512x64``            FAIL    1
   ====================================================================== ======= ====

The good run and the moved pin, macro and stripe::

   pins: 302 in base, 302 in final, 0 differences
   macros: 8 in base, 8 in final (masters fakeram_256x64), 0 differences
   grid: nets VDD, VSS in base and VDD, VSS in final, 60502 and 60502 wire segments, 12 vias, 0 differences
   outline: units 1000 and 1000, die ( 0 0 ) ( 237168 110160 ) and ( 0 0 ) ( 237168 110160 ), 0 differences
   DEF COMPARE PASS

   pin tu_a[3]: port 1 placed FIXED ( 5648 96 ) N in base, FIXED ( 5864 96 ) N in final
   DEF COMPARE FAIL: 1 difference

   pin cl_v_ready: port 1 shape LAYER M5 ( -12 -96 ) ( 12 96 ) in base only
   pin cl_v_ready: port 1 shape LAYER M5 ( -12 -96 ) ( 12 144 ) in final only
   DEF COMPARE FAIL: 2 differences

   macro u_bank_v.u_ram1.u_macro: location ( 95904 66000 ) in base, ( 95904 65784 ) in final
   DEF COMPARE FAIL: 1 difference

   grid VDD: 1 of 30281 wire segments in base only, 1 of 30281 in final only
   grid VDD: base only: ROUTED M9 1600 SHAPE STRIPE ( 232160 2151 ) ( 232160 108009 )
   grid VDD: final only: ROUTED M9 1600 SHAPE STRIPE ( 232000 2151 ) ( 232000 108009 )
   DEF COMPARE FAIL: 2 differences

A file that can't be read fails before anything is compared. Each of the first five lines was
followed by ``DEF COMPARE FAIL: 1 DEF could not be read``::

   def compare: build/defcmp/pin_unparsed.def line 332947: pin keyword 'ANTENNAPINGATEAREA' is not understood (near '+ PORT + ANTENNAPINGATEAREA 100 + LAYER')
   def compare: build/defcmp/no_pins.def: no PINS section
   def compare: build/defcmp/truncated_grid.def: the file ends inside SPECIALNETS, with no END SPECIALNETS
   def compare: build/defcmp/no_end.def: no END DESIGN, so the file is cut short
   def compare: cannot read build/defcmp/none.def: [Errno 2] No such file or directory: 'build/defcmp/none.def'

   def compare: build/base/final/cerise_rdoq.def: no component of master fakeram_512x64
   def compare: build/base/final/cerise_rdoq.def: no component of master fakeram_512x64
   DEF COMPARE FAIL: 2 DEFs could not be read

Syntax that the routed base doesn't use (components over several lines, soft halos, points with
``*`` and an extension, via arrays with DO and STEP, RECT and POLYGON shapes in special nets, a
pin without a PORT line) was tried on a small DEF written by hand. Each of its changed copies
failed on the changed item, and an unknown component keyword stopped the reading.

Grid segments are compared exactly, one segment against one segment. A grid written with the
same metal split into other segments would therefore fail, although it is the same grid. A
special net without a USE is compared with the grid, because it can't be told apart from it. The
sections that the script does not compare (NETS, NONDEFAULTRULES and the like) are passed over to
their END line without being parsed. A via that the grid takes from the LEF would be compared by
name only, but in this DEF all 12 grid vias are defined in VIAS.

The first comparison of the two routed revisions (runs base_rebuild and final_layout) failed on
13 pins, each on the name of the net behind it::

   pin rd_a_last: net rd_a_last in base, rd_a_last6693 in final
   pins: 302 in base, 302 in final, 13 differences
   DEF COMPARE FAIL: 13 differences

Port buffering names the net between a pin and its buffer, and the two revisions' repairs buffered
different outputs. The net is the netlist's, not the floorplan's, so it is no longer compared. The
same comparison then passed, and the moved pin, the changed pin shape and the moved macro above,
run again against the rebuilt base's DEF, still failed on exactly their one item::

   pins: 302 in base, 302 in final, 0 differences
   macros: 8 in base, 8 in final (masters fakeram_256x64), 0 differences
   grid: nets VDD, VSS in base and VDD, VSS in final, 60502 and 60502 wire segments, 12 vias, 0 differences
   outline: units 1000 and 1000, die ( 0 0 ) ( 237168 110160 ) and ( 0 0 ) ( 237168 110160 ), 0 differences
   DEF COMPARE PASS

Four-state check of both revisions
----------------------------------

tests/xcheck/ simulates one revision's RTL in Icarus Verilog 13.0 from
unknown state, with both resets at their minimum lengths and then a burst of
two tiles. `make xcheck` takes the base's files from design.json, and `make
xcheck REVISION=final` takes the final's from designs/final.json, which names
the patched copy under build/final/rtl that `make final-rtl` writes first.
The bench writes `CONTROL` with both enables set, so the final's weighting
runs in the burst, and reads back `ID` and `CONTROL`, so each log shows the
revision that was simulated. We ran it on the RTL of commit f0242ae, pinned to
cores 12 to 14. Each run took about a second.

The broken inputs are copies of each revision's RTL files with the reset of
`rd_last` removed from the bank control, so every lane's `rd_X_last` has no
value after reset until its first beat. build/xcheck_bad/make_bad.sh wrote
them, with a file list for each revision. The bench's own injection
(``XCHECK_DEFINES=-DXCHECK_INJECT_X``) forces `tu_ready` to X for 3 ns. A
missing file and an empty file list stand for a check that can't run.

.. table:: Four-state verdicts (exit code of make, 0 for a pass, 2 for a failure)

   ======== ===================================================== ======= ====
   Revision Input                                                 Verdict Exit
   ======== ===================================================== ======= ====
   base     the files of design.json                              PASS    0
   base     the same with the reset of `rd_last` removed          FAIL    2
   base     `tu_ready` forced to X for 3 ns                       FAIL    2
   base     cerise_trellis.sv replaced by a file that is missing  FAIL    2
   base     an empty file list                                    FAIL    2
   final    the patched files of designs/final.json               PASS    0
   final    the same with the reset of `rd_last` removed          FAIL    2
   final    `tu_ready` forced to X for 3 ns                       FAIL    2
   ======== ===================================================== ======= ====

The good runs::

   make xcheck
   XCHECK all control outputs known from edge 4 of either clock
   XCHECK ID 0x43524401, CONTROL 0x00000001
   XCHECK 384 beats of 8 tiles read
   XCHECK PASS
   XCHECK PASS base revision: no control output unknown after reset (17 RTL files, log in build/base/xcheck)

   make xcheck REVISION=final
   XCHECK all control outputs known from edge 4 of either clock
   XCHECK ID 0x43524402, CONTROL 0x00000003
   XCHECK 384 beats of 8 tiles read
   XCHECK PASS
   XCHECK PASS final revision: no control output unknown after reset (18 RTL files, log in build/final/xcheck)

Since the third reset-synchronizer stage, each domain's reset is asserted at
a clock edge, so the check that `tu_ready`, `rd_X_valid`, `cl_X_ready` and
`ahb_hreadyout` are low in reset starts at the second edge of their own clock.
On the RTL of commit a86f173 both revisions pass and report every control
output known from edge 6 (was 4). A copy of the base RTL whose
`ahb_hreadyout` is not gated by the reset fails::

   make xcheck XCHECK_RTL="<the copy's files>" XCHECK_OUT=/tmp/xbad/out
   XCHECK FAIL ahb_hreadyout not 0 in reset at 3.300 ns
   ...

The broken copies, each reported from the first edge after the minimum reset
lengths until the lanes' first beats::

   make xcheck XCHECK_RTL="$(cat build/xcheck_bad/base/files.txt)" XCHECK_OUT=build/xcheck_bad/base/out
   XCHECK all control outputs known from edge -1 of either clock
   XCHECK FAIL rd_X_last unknown at 18.513 ns
   ...
   XCHECK FAIL 387 misses
   XCHECK FAIL base revision: 387 misses (17 RTL files, log in build/xcheck_bad/base/out)

   make xcheck REVISION=final XCHECK_RTL="$(cat build/xcheck_bad/final/files.txt)" XCHECK_OUT=build/xcheck_bad/final/out
   XCHECK all control outputs known from edge -1 of either clock
   XCHECK FAIL rd_X_last unknown at 18.513 ns
   ...
   XCHECK ID 0x43524402, CONTROL 0x00000003
   XCHECK FAIL 388 misses
   XCHECK FAIL final revision: 388 misses (18 RTL files, log in build/xcheck_bad/final/out)

The injected X and the inputs that can't run::

   make xcheck REVISION=final XCHECK_DEFINES=-DXCHECK_INJECT_X XCHECK_OUT=build/xcheck_bad/final/inject
   XCHECK FAIL tu_ready unknown at 403.300 ns
   ...
   XCHECK FAIL final revision: 5 misses (18 RTL files, log in build/xcheck_bad/final/inject)

   make xcheck XCHECK_RTL="(design.json's files, rtl/cerise_trellis.sv replaced by build/xcheck_bad/none.sv)" XCHECK_OUT=build/xcheck_bad/base/missing
   build/xcheck_bad/none.sv: No such file or directory
   XCHECK FAIL base revision: the RTL does not compile in Icarus (17 RTL files, log in build/xcheck_bad/base/missing)

   make xcheck XCHECK_RTL= XCHECK_OUT=build/xcheck_bad/base/empty
   XCHECK FAIL base revision: no RTL files in design.json (0 RTL files, log in build/xcheck_bad/base/empty)

The base's injection gave the same five misses and ``XCHECK FAIL base
revision: 5 misses``.

`make ci` was tried twice with every step but the four-state checks replaced
by a stand-in that returns at once (build/try/stubmake, given as ``MAKE``,
with ``BUILD_ROOT=build/try/ciroot``). In the first run the stand-in failed the
final's function checks, and the four-state check in the same lane still ran:
``CI FAIL function final``, ``CI PASS xcheck final`` and ``CI PASS xcheck``.
The second run, with the injection, gave ``CI FAIL xcheck final`` and ``CI
FAIL xcheck``, and make's exit code was 2 in both.

Not checked:

- `make signoff` was not run, so the check has not yet run inside
  `signoff-revision`. The summary's pattern was tried on the verdict lines
  above and shows only the two lines with the revision.
- A simulation that ends without a verdict line, or that passes the 300 s
  time-out, was not provoked.
- The bench asserts both resets together, once. Each reset alone is left to
  the top-level testbench.
- The bench connects every port of the top by name. The two revisions have
  the same ports, so every control output of each is checked, but an output
  added to a revision would stay unchecked until the bench connects it.

Frozen floorplan digest
-----------------------

`make check-frozen` takes `scripts/compare_def.py --digest` of each
revision's routed DEF, a SHA-256 over the items that `make compare-def`
compares (outline, pins without their nets, macros, grid wires and the vias
that they use), and holds it to runs/frozen_floorplan.sha256, the digest of
the base's power stage at commit f0242ae. The power stage and the placed
database of the mended base give the same digest (runs/mends_layout.rst).
We ran the target on a folder standing in for the build, with the power
stage's DEF as both revisions' routed DEF, and then on broken copies:

.. table:: Frozen floorplan verdicts

   ==================================================== =======
   Input                                                Verdict
   ==================================================== =======
   the power stage's DEF in both revisions              PASS
   one pin moved by 216 nm                              FAIL
   one macro moved by 216 nm                            FAIL
   one M5 stripe moved by 48 nm                         FAIL
   a DEF cut short after 100,000 bytes                  FAIL
   a missing DEF                                        FAIL
   ==================================================== =======

A failure prints the digest found, or `none` where the DEF cannot be read::

   FROZEN FAIL final: the digest of /tmp/fz/final/final/cerise_rdoq.def is 'ed1c53da...', the frozen floorplan's is '0be0348a...'
   FROZEN FAIL base: the digest of /tmp/fz/base/final/cerise_rdoq.def is 'none', the frozen floorplan's is '0be0348a...'


ECO round's checks
------------------

The ECO round (`flow/eco.tcl`, then `flow/eco_apply.tcl`) swaps a cell only
to a master of the same size whose every pin has the same shapes, and makes
only the swaps that its list names, each on an instance that has the listed
master. We ran both on the base's routed database of run mends_layout with
bad inputs:

.. table:: ECO round verdicts

   ============================================================== ==========================
   Input                                                          Verdict
   ============================================================== ==========================
   LVT twin looked up as BUFx3 (RVT) in place of the same name    ECO FAIL, exit 1
   a list that swaps port_buffer_177 from an RVT master it lacks  ECO FAIL, exit 1
   a list that names an instance the database does not hold       ECO FAIL, exit 1
   a slew report with a line that is neither a heading nor a pin  ECO FAIL, exit 1
   ============================================================== ==========================

.. code-block:: text

   ECO FAIL: BUFx2_ASAP7_75t_L and BUFx3_ASAP7_75t_R differ in size
   ECO FAIL: port_buffer_177 is BUFx2_ASAP7_75t_L, not BUFx2_ASAP7_75t_R
   ECO FAIL: no instance no_such_cell
   ECO FAIL: unread line in the slew report: max slew at a corner that the report does not name

The first ran on a copy of `flow/eco.tcl` of commit 031b4ad with the twin's
name changed and the parasitics read from the SPEF that the earlier round
had extracted, the other two on `flow/eco_apply.tcl` of commit a0749a2 with
the list in a scratch build folder. The pin-shape comparison was not provoked on its own: no two
masters of the same size and different pins were tried. The fourth ran on a copy of `flow/eco.tcl` of
commit 69b2a4c on the final's routed database of run ready_signoff, with a line added to the text of
the timer's slew report and the parasitics read from the SPEF of that run's ECO round.
