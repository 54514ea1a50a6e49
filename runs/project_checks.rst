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
