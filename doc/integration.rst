Cerise-RDOQ integration notes
=============================

Cerise-RDOQ (`cerise_rdoq`) is the rate-distortion optimized residual
quantizer of the LCEVC enhancement encoder. The chip gets it as a flat ASAP7
hard macro with eight 256x64 SRAM macros inside, clocked at 891 MHz on `clk`
and at 500 MHz on the AHB-Lite clock `hclk`. It is delivered in two revisions.
The base revision froze the outline, the pins and their order, the macro
placement and the power grid. The final revision adds activity-adaptive
distortion weighting and was placed and routed again inside that frozen
floorplan, so it takes the base's place at the chip without any change to the
chip's floorplan, pins or power hookup.

Every measured figure is kept in the tables under `Figures`_ at the end, with
the run that made it: ready_signoff (commit b5c4494, runs/ready_signoff.rst)
for both revisions, which laid out the delivered RTL again in the frozen
floorplan, repaired the last slew and hold misses by the ECO round on the
routed layouts and signed off both revisions.

Deliverables
------------

Both revisions are delivered as the same set of views. `make views` writes
the base's views to build/base/views/, and `make views REVISION=final` writes
the final's to build/final/views/.

.. table:: Views of one revision

   ============== ======================================== ==================================================
   View           Files                                    Contents
   ============== ======================================== ==================================================
   GDS            ``cerise_rdoq.gds``                      routed layout, with the SRAM macros as empty cells
   LEF abstract   ``cerise_rdoq.lef``                      outline, signal pins, M9 power pins, obstructions
   Liberty        ``cerise_rdoq_CORNER_early.lib``,        an early and a late timing view for each of the
                  ``cerise_rdoq_CORNER_late.lib``,         slow, typical and fast corners, read as a pair
                  CORNER = slow, typical, fast
   Netlist        ``cerise_rdoq.v``                        routed netlist, without taps and fillers
   SPEF           ``cerise_rdoq_slow.spef``,               parasitics of the routed layout
                  ``cerise_rdoq_typical.spef``,
                  ``cerise_rdoq_fast.spef``
   SDC            ``cerise_rdoq_func.sdc``,                the block's constraints of each mode, as read on
                  ``cerise_rdoq_shift.sdc``                the routed layout
   Pin order      ``cerise_rdoq_pins.txt``                 each signal pin's edge, place along it, layer and
                                                           center
   Scan chains    ``cerise_rdoq_scan.txt``                 each chain's ports, clock, length and flops in
                                                           shift order with their polarities, and the shift
                                                           protocol
   ============== ======================================== ==================================================

.. table:: Make targets

   ====================================== ==========================================================================
   Target                                 What it builds
   ====================================== ==========================================================================
   `make views`                           the base revision from its RTL to the routed layout, and its views
   `make views REVISION=final`            the final revision from the patched copy of the RTL (`make final-rtl`),
                                          starting from the base's frozen floorplan database, and its views
   `make clock-reports`                   the clock reports after the tree and on the routed layout, at each
                                          corner (add ``REVISION=final`` for the final revision)
   `make signoff`                         both revisions to their views, the whole sign-off of each with the
                                          project's own checks, and the DEF comparison
   `make compare-def`                     the DEF comparison of the two routed layouts
   `make check-scan-view`                 the scan view against the chains traced in the routed netlist (add
                                          ``REVISION=final`` for the final revision)
   ====================================== ==========================================================================

The Liberty views are written by flow/liberty.tcl, one corner to a session,
from the routed layout's own timing with its extracted parasitics, the
functional constraints and their derates (see `Timing with the Liberty
views`_). ASAP7 has one set of extraction rules, so the three SPEF files
hold the same extraction. The SDC views state each port delay against a
register inside the block (see `Clocks and port budgets`_), so they serve
timing with the netlist and SPEF, not with the Liberty view.

The netlist and the GDS keep the SRAMs as instances of the kit's
`fakeram_256x64`, whose LEF and Liberty lie in the ASAP7 platform. The kit has
no layout for it, so it is an empty cell in the GDS, and the chip's
stream-out must put the SRAM's own layout in its place.

Placement at the chip
---------------------

The block abuts the prefix coder along its south edge. The transform block
feeds the west end of that edge, and the AHB-Lite bridge reaches the east end
from across the die. The north edge carries the clocks, the resets and the
scan ports in the gaps between the SRAM pairs, and the east and west edges
have no pins. Signal pins alternate between M5 and M7. The block routes its
signals on M1 to M7 and uses M8 and M9 for power only. The abstract's
obstructions cover M1 to M9 over the core, so the chip routes nothing across
the block.

.. table:: Pin groups, west to east (pin-order file, the same in both revisions)

   ===== ================================================= ========= ========= =====
   Edge  Ports                                             From (um) To (um)   Count
   ===== ================================================= ========= ========= =====
   south `tu_*`, control first, then A, H, V, D            2.172     25.616    62
   south `rd_d_*`, `cl_d_*`                                27.132    37.520    28
   south `rd_v_*`, `cl_v_*`                                84.300    94.672    28
   south `rd_h_*`, `cl_h_*`                                142.524   152.848   28
   south `rd_a_*`, `cl_a_*`                                190.476   200.848   28
   south `ahb_*`                                           202.380   235.024   86
   north `clk`, `rst_n`, `scan_*`, `hclk`, `hresetn`       58.332    179.792   40
   ===== ================================================= ========= ========= =====

Clocks and port budgets
-----------------------

`clk` (1122 ps) and `hclk` (2000 ps) are asynchronous to each other, and the
block's crossings between them are inside. Each needs its own tree at the chip
up to the block's pin.

.. table:: Port budgets, as in the block's SDC

   ============================================ ====== ======================== ========================
   Ports                                        Clock  `func`, in and out       `shift`, in and out
   ============================================ ====== ======================== ========================
   `tu_*`                                       `clk`  505 ps (45%)             4 ns (40%)
   `rd_*`, `cl_*`                               `clk`  449 ps (40%)             4 ns (40%)
   `ahb_*`                                      `hclk` 1.0 ns (50%)             4 ns (40%)
   `scan_en`, `scan_mode`, chains 0 to 15       `clk`  449 ps (40%)             4 ns (40%)
   `scan_in[16]`, `scan_out[16]`                `hclk` 800 ps (40%)             4 ns (40%)
   ============================================ ====== ======================== ========================

The minimum delays are 0. `rst_n` and `hresetn` have no budget, because their
release is synchronized inside, and the block bounds their wires to one
`clk` period.

Port budgets count from the mean clock arrival at the block's own registers,
not from the clock pin. The block's SDC states each port delay against the
register whose clock arrives nearest that mean (a reference pin), at every
corner. A budget therefore holds at the chip only if the chip's registers on
the far side of each port are clocked together with the block's registers.
The chip must deliver `clk` and `hclk` to the block's pins earlier than to
those registers, by the block's own insertion delay from its pin. How far
the port registers lie from that mean is given under `Figures`_.

The Liberty views already include that insertion delay. Their arcs run from
the clock pin, so every setup, hold and clock-to-output value contains the
block's tree, and the pins `clk` and `hclk` carry it as `min_clock_tree_path`
and `max_clock_tree_path`. Timing with the views must not add a latency of its
own for the block's tree.

Timing with the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner has a pair of views of the same cell. The late view holds the
latest windows: the input setup constraints and each output's latest
clock-to-output delay. The early view holds the earliest: the input hold
constraints and each output's earliest clock-to-output delay over all its
paths. For `tu_ready` in the final revision at slow, with 80 ps at the clock
pin and 3 fF of load, the early view gives 489 ps falling and 483 ps rising
(the path from `u_input.ready_reg`) and the late view 677 ps falling and
702 ps rising (the path from the reset synchronizer's third stage). The chip reads the early view for
its min analysis and the late view for its max analysis, at the same corner:

.. code-block:: tcl

   read_liberty -corner slow -min cerise_rdoq_slow_early.lib
   read_liberty -corner slow -max cerise_rdoq_slow_late.lib

or, with scenes, ``define_scene slow -mode func -liberty_min {... cerise_rdoq_slow_early.lib}
-liberty_max {... cerise_rdoq_slow_late.lib}``, with the chip's own cell
libraries of the corner in both lists. Each file is a complete cell, with
every pin, the clock pins and the same arcs, so either also reads alone. Its
check arcs are the same in both files, setup from the late data path against
the early capture clock and hold from the early data path against the late
one, as sign-off takes them. The files differ only in the clock-to-output
delays and output transitions, so a tool that reads one file for both
analyses gets the late view's delays for hold, which are too late.

The views were written with the block's 5% derates, early and late. The
chip's own derates must therefore stay off the block's cell:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */cerise_rdoq]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */cerise_rdoq]

They hold no clock uncertainty. The chip's `set_clock_uncertainty` applies at
the block's pins as at its own registers.

The check tables run over the slew at the clock pin (20 to 120 ps) and at the
data pin (5 to 160 ps), and the clock-to-output tables over the clock pin's
slew and the load on the output (1 to 64 fF). Outside these ranges a timer
extrapolates. An input's capacitance is that of the whole net behind the pin
inside the block. An output's is 0, because its tables take only the load
outside the pin.

The clock ports need a word of warning. In the final layout of run
ready_signoff, `clk` runs about 60 um from its pin to the root of the lane
trees on a net of 12.3 fF, and the port registers' tree starts near the pin.
At slow, the BUFx4 that the functional constraints put on the pin reaches the
first buffer of that tree 24.9 ps after its input edge through the RC of the
net. The same cell into the pin's 16.8 fF taken as one load, as a chip's timer
takes it, followed by a bare slew from the pin to that buffer, gives 31.9 ps.
The views are therefore taken with that BUFx4 in place, less its delay into
the pin's capacitance, so a chip whose clock driver at the pin is a BUFx4 or
alike gets the block's own timing. A much stronger or weaker driver moves the
port registers' clock by part of those 7 ps, in either direction.

`rst_n` and `hresetn` carry a recovery arc against their own clock. Its value
is the delay from the pin to the synchronizers, with their recovery time, and
it holds no clock latency, because the block's bound on the reset wires
(`set_max_delay 1122 -ignore_clock_latency`) ignores it. A chip that bounds
its reset wires the same way gets the block's slack. A chip that times the
resets as clocked paths gets a result that is pessimistic by the block's
insertion delay. The resets have no hold arc, because their release is
retimed inside. `scan_en` and `scan_mode` have no arcs, because the
functional mode holds them at 0, and the scan ports are timed in that mode as
any other port. The `ahb_hrdata` bits that the block ties off have no arcs.

Read back under a top with the specification's budgets (runs/readback.rst,
`make readback-timing`), the views of run ready_signoff gave every port
group's worst slack within 1.7 ps (base) and 2.2 ps (final) of the routed
block's, at every corner. Every port's was within 1.8 ps in the base (largest
`cl_a_last`, hold at slow), inside the read-back's 5 ps. In the final,
`ahb_hwdata[1]` and `ahb_hwdata[4]` were over the 5 ps at every corner
(largest 8.8 ps at `ahb_hwdata[4]`, setup at slow), and every other port was
within 5 ps. The first cell behind each of these two pins is placed about
60 um away, so the port net holds up to 16.5 fF of wire. A chip's timer drives
that capacitance as one load, and the view reads the port up to 8.8 ps
tighter for setup and 8.2 ps looser for hold than the block does. The
read-back lists these two ports with that cause.

The clock reports (scripts/clock_report.tcl, `make clock-reports`) measure the
insertion delay at every register and macro clock pin with extracted
parasitics. They read the block's functional SDC, which drives each clock
port from a BUFx4, so their figures also hold that driver's delay and the
effect of its slew on the tree, and read higher than the views' clock tree
paths. Both are given under `Figures`_.

Resets and start-up
-------------------

Both resets are active low and may be asserted asynchronously, alone or
together. Each is synchronized inside the block. A reset must be held low at
the pin for at least its minimum length, with both clocks running, because
that length also covers the handshake of the crossing into the other domain.
At power-up `hresetn` must be low no later than `rst_n` is released, so that
the configuration crossing's request toggle has its reset value before the
`clk` side leaves reset.

.. table:: Minimum reset lengths (Cerise-RDOQ specification, section Resets)

   ========= ====== ==========================
   Reset     Clock  Minimum length, low at pin
   ========= ====== ==========================
   `rst_n`   `clk`  16 `clk` cycles
   `hresetn` `hclk` 8 `hclk` cycles
   ========= ====== ==========================

A reset of one domain alone leaves the other domain running (Cerise-RDOQ
interface, sections Resets and Requests that meet). `rst_n` alone empties the
pipeline and the banks and drops the rate tables, and `tu_ready` stays low
until `hclk` has resent its committed word. `hresetn` alone returns the
registers to their defaults and sends the default word, which the lanes apply
at a later frame start. `hresetn` is also the reset of the AHB-Lite bus that
the slave sits on, so no master may address the slave while it is low. An AHB
access in the first cycles after `hresetn` rises is extended with
`ahb_hreadyout` low, never lost. The specification's Resets section gives the
full effect of each.

`tu_ready`, `rd_X_valid`, `cl_X_ready` and `ahb_hreadyout` fall at a clock
edge after their reset pin falls, driven from a register, so the neighbours
sample them within the port budgets as any other output and the views give
them only their clock arcs. No path leads from `rst_n` or `hresetn` to an
output in the functional mode.

After reset the block keeps `tu_ready` low until its first configuration word
has arrived from `hclk`. The default word is sent by itself once `hresetn`
has ended, so software writes the registers and `COMMIT` only to change the
defaults. The coder returns one set of code lengths per lane after each tile
that it has read. It may wait until that set has been taken before it reads
the next tile, because `cl_X_ready` stays high while the lane's bank keeps the
bank hold on. A set sent then while an earlier set still waits is dropped, and
the earlier set is used. Once the coder has taken the last beat of that bank,
`cl_X_ready` is low until the earlier set has swapped, so the lengths of the
tile just read wait at the port and are used by a later tile. Until a lane
has a set, it writes the plain quantizer levels.

Power
-----

The block's grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh
on M8 and M9 (flow/power.tcl). Its power pins are the M9 straps, which run
north to south, 1.6 um wide, with VDD and VSS alternating 4 um apart, so each
net has a strap every 8 um across the block. The chip's bumps, or its own
supply straps above the block, land on the M9 straps of their net.

The block's IR drop was judged with modeled bump pads on M9: 16 um pads on a
20 um lattice centered on the die, VDD and VSS alternating like a
checkerboard, so each net has a pad every 40 um along each row and column.
The pad centers lie at x = 8.584 + 20i um (i from 0 to 11) and
y = 15.08 + 20j um (j from 0 to 4), with VDD where i + j is even. Each pad
feeds the grid at four points along every M9 strap of its net under it, and
signoff/power_sources.toml lists these points (240 for VDD and 228 for VSS).
The chip's bumps must sit on these sites at this pitch, or the block's drop
must be judged again with the chip's own feed points.

The specification's limit is 2% of the supply per rail, judged for the block
alone from ideal supplies at those feed points. In the chip the drop of the
chip's own grid and bumps up to the block's M9 straps adds to the block's, so
the chip's budget must cover both. The block's figures are estimates (see
`Estimates`_).

IR drop at the macros' estimated power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's 3 mW a macro is the sign-off's `power.macro_mw` setting
for `fakeram_256x64`, and the sign-off adds it to the power that the macro's
typical Liberty view gives on the workload. That view gives 2.53 mW a macro
(2.40 mW internal, 0.13 mW leakage), so each macro draws 5.53 mW in the IR
analysis and the eight together draw 44.2 mW. This is the macro figure of the
power report. The drop at the 44.2 mW estimate is therefore the drop that
each revision's sign-off judged, and no other configuration is needed for it.
The macro's current rests on that typical view and on an abstract with no
layout, so every figure here is an estimate.

.. table:: Static IR drop at the typical corner, 0.7 V supply, each macro at 2.53 mW from Liberty plus the specification's 3 mW (estimates)

   =================== =========================== ==============================================
   Figure              Base                        Final
   =================== =========================== ==============================================
   power of the macros 44.2 mW                     44.2 mW
   VDD drop            0.64% (4.48 mV)             0.64% (4.48 mV)
   VDD worst node      `u_bank_v.u_ram0.u_macro`   `u_bank_v.u_ram0.u_macro`
   VSS drop            0.71% (4.97 mV)             0.70% (4.92 mV)
   VSS worst node      `u_bank_v.read_addr[5]_reg` `u_bank_a.last_addr[1][5]_reg`
   =================== =========================== ==============================================

The figures come from the whole sign-off of each revision in run
ready_signoff. From the project's root, with build/ holding the routed
layouts, these lines run the power and ir checks alone again:

.. code-block:: text

   signoff run signoff/cerise_rdoq.toml -D revision=final -j 1 --only power,ir --out build/signoff/ir_final
   signoff run signoff/cerise_rdoq.toml -D revision=base -j 1 --only power,ir --out build/signoff/ir_base

A drop with each macro drawing 3 mW in all (24 mW for the eight) was not
computed. The sign-off only adds `power.macro_mw` to the Liberty view's
power, and a configuration that includes the locked limits cannot give the
macro any other figure. A trial configuration that included
signoff/cerise_rdoq.toml and set the macro to 5.53 mW was refused by
`signoff validate` and by `signoff run` with this line, so it was not kept.

.. code-block:: text

   SIGNOFF ERROR: signoff/macro_power_estimate.toml: power.macro_mw.fakeram_256x64 is already set, to another value, by an included file

The grid is a network of resistors fed from ideal supplies at the feed
points, so a smaller current at any instance never raises the drop at any
node. A drop with 3 mW macros would therefore be at most the figures above,
which are the ones to plan with.

Test
----

The block has 17 scan chains, each from `scan_in[k]` to `scan_out[k]`. No
chain mixes clocks or ends on a synchronizer's first stage.

.. table:: Scan chains

   ============ ====== ===================================
   Chain k      Clock  Flops
   ============ ====== ===================================
   0 to 3       `clk`  lane D column
   4 to 7       `clk`  lane V column
   8 to 11      `clk`  lane H column
   12 to 15     `clk`  lane A column
   16           `hclk` AHB slave and the `hclk` side
   ============ ====== ===================================

.. table:: Levels in scan shift

   =================== ========= ===================================================================
   Signal              Level     Effect
   =================== ========= ===================================================================
   `scan_mode`         high      the reset synchronizers are bypassed, so the resets come from the pins
   `scan_en`           high      every scan flop takes its scan input and every clock gate is open
   `rst_n`, `hresetn`  high      held through the whole shift
   `clk`, `hclk`       100 MHz   both clocks run
   =================== ========= ===================================================================

The resets must stay high while the chains shift, because with the
synchronizers bypassed a reset reaches the outputs that it holds low
(`tu_ready`, `rd_X_valid`, `cl_X_ready` and `ahb_hreadyout`) through logic.
The shift-mode constraints assume this. Only shift has constraints of its own
(the `shift` mode). A capture cycle with `scan_mode` high and `scan_en` low is
covered by neither mode.

The kit's scan flop has only an inverted output, so every flop of a chain
inverts the data that it passes on. The chain lengths differ between the
revisions (see `Figures`_).

The scan view ``cerise_rdoq_scan.txt`` is a plain table for ATPG. It gives
the shift protocol (the levels above, each shift clock with the chains on it,
and no lockups, because no chain mixes clocks), a table of the chains, and for
each chain its flops in shift order under their instance names in the
routed netlist ``cerise_rdoq.v``. Position 1 is the flop whose scan input
comes from `scan_in[k]`. `load` is the number of inversions, modulo 2, from
the `scan_in` bit to the value that the flop holds, and `unload` those from
that value to `scan_out`:

.. code-block:: text

   chain  scan_in       scan_out       clock   flops  inversions
   0      scan_in[0]    scan_out[0]    clk       622         622

   chain 0
   position load unload  instance
          1    0      0  u_lane_d.u_traceback.path[47]_reg
          2    1      1  u_lane_d.u_traceback.path[45]_reg

The stitch stage's chain list (build/REVISION/stitch/chains.txt) is its
source. `make check-scan-view` traces every chain through the routed netlist
from its `scan_in` port to its `scan_out` port, through buffers and inverters
only, and fails on any difference from the view in order, length, ports,
polarity or clock.

The final revision in place of the base
---------------------------------------

Nothing physical changes. The outline, the pins and their order, the macro
placement and the power grid are those of the base. The final revision's
sign-off holds its pins, pin order and outline to the base's frozen floorplan
database (its `[frozen]` check), and the project's DEF comparison found every
pin, macro and grid wire of the two routed layouts identical. The two LEF
abstracts have the same size, pins and power pins. Their obstructions follow
each layout's occupied area, and in these two layouts they are the same.

.. table:: What the chip sees change

   ============================ ===================================== =========================================
   Item                         Base                                  Final
   ============================ ===================================== =========================================
   `ID` (0x000), bits 7:0       revision 1 (``0x43524401``)           revision 2 (``0x43524402``)
   `CONTROL.WEIGHT_EN` (bit 1)  reserved, reads 0, writes ignored     read-write, reset 0, applied at the next
                                                                      frame start after `COMMIT`
   Latency                      the latency table under `Figures`_    one `clk` cycle more through every lane
   Code-length set              its last beat at most 5 cycles        its last beat at most 6 cycles after
                                after the first unit of the tile      the first unit of the tile that it
                                that it serves                        serves
   Timing views                 the base's                            new Liberty, netlist, SPEF and SDC
   Scan chains                  the base's lengths                    new lengths and order
   Power and IR drop            the power table under `Figures`_      lower power and about the same IR drop,
                                                                      in the same table
   ============================ ===================================== =========================================

With `WEIGHT_EN` clear the final revision writes exactly the levels of the
base, and software written for the base, which writes the bit as zero, runs
unchanged. The weighting is a field of the committed word like any other, so
it takes effect at a frame start.

In both revisions the latency stays within 56 cycles in the three forms of
the Cerise-RDOQ specification (section Latency). Idle cycles in clusters, or a
pause of the input, can delay a unit's bank write beyond 56 cycles in either
revision. The tables are read one cycle later in the final revision, so a
code-length set may end one cycle later and still serve a tile.

The final netlist was placed, clocked and routed again, so every timing view
differs. The chip's timing must be run again with the final revision's views,
and the chip's clock balance checked against the final revision's insertion
delay, whose mean at the registers differs from the base's at every corner. The chip's power and IR
analysis must take the final revision's figures, and the test patterns must
be generated again for the new chains.

Estimates
---------

The SRAM macro has only a typical Liberty view. The block's SDC times it at
every corner with that view and with derates of 10%, early and late, twice the
cells' 5%. Figures that rest on it are estimates:

* the slack of paths inside the block that start or end at a macro
* the IR drop, in which each macro draws its Liberty power (2.53 mW) plus the specification's 3 mW
* the power, of which the macros are the largest share

No port arc of the Liberty views passes through a macro, because every port is
registered at the block's edge (Cerise-RDOQ specification, section Port
budgets).

Figures
-------

Every figure below comes from run ready_signoff (commit b5c4494) for both
revisions. The clock figures are from the clock reports of its routed
layouts (build/REVISION/final/clock_CORNER.txt), the Liberty figures from the
views that flow/liberty.tcl wrote from them, and the rest from the whole
`signoff run` of each layout (with its bench) and from the project's own
checks on it.

.. table:: Clock insertion delay with the BUFx4 driver at the port, rising edge in ps

   ====== ========= ======= ======== ========= ======== ========= ========== =========
   Clock  Sinks     Corner  Base min Base mean Base max Final min Final mean Final max
   ====== ========= ======= ======== ========= ======== ========= ========== =========
   `clk`  registers slow    275.8    315.2     383.9    280.2     316.5      361.0
   `clk`  registers typical 201.9    232.8     282.3    205.5     232.3      268.5
   `clk`  registers fast    162.0    188.1     226.2    164.8     186.3      220.9
   `clk`  SRAMs     slow    340.3    347.0     353.8    360.4     368.2      372.8
   `clk`  SRAMs     typical 249.1    256.3     263.1    265.9     273.9      278.7
   `clk`  SRAMs     fast    199.6    207.2     214.0    214.6     222.8      227.7
   `hclk` registers slow    170.3    175.8     180.6    181.0     194.0      204.5
   `hclk` registers typical 123.8    127.0     130.0    131.6     140.1      147.3
   `hclk` registers fast    98.3     101.2     103.3    105.0     111.1      116.6
   ====== ========= ======= ======== ========= ======== ========= ========== =========

.. table:: Clock tree path of the Liberty views from the pin to the earliest and latest sink, SRAMs included, rising edge at a pin slew of 80 ps, in ps

   ====== ======= ======== ======== ========= =========
   Clock  Corner  Base min Base max Final min Final max
   ====== ======= ======== ======== ========= =========
   `clk`  slow    224.1    383.6    227.9     368.4
   `clk`  typical 169.1    286.1    172.2     281.0
   `clk`  fast    138.2    230.5    140.8     232.0
   `hclk` slow    132.7    170.6    135.7     187.6
   `hclk` typical 99.4     125.8    103.2     139.0
   `hclk` fast    80.8     101.2    84.4      111.8
   ====== ======= ======== ======== ========= =========

.. table:: Port registers farthest from the mean arrival (ps, window 56.1 on `clk` and 100 on `hclk`)

   ====== ======= ===== =====
   Clock  Corner  Base  Final
   ====== ======= ===== =====
   `clk`  slow    +37.6 +40.0
   `clk`  typical +26.8 +36.1
   `clk`  fast    +20.6 +34.5
   `hclk` slow    -5.6  -13.0
   `hclk` typical -3.2  -8.5
   `hclk` fast    -2.2  -6.1
   ====== ======= ===== =====

.. table:: Block timing with extracted parasitics (slack in ps)

   ============================= ====== ======
   Figure                        Base   Final
   ============================= ====== ======
   setup, `func`, slow           +16.5  +18.9
   setup, `func`, typical        +217.3 +232.5
   setup, `func`, fast           +328.0 +334.3
   hold, `func`, slow            +17.9  +6.4
   hold, `func`, typical         +13.6  +6.6
   hold, `func`, fast            +5.4   +1.2
   setup, `shift`, slow          +924   +982
   ============================= ====== ======

.. table:: Power and IR drop at the typical corner (estimates)

   =============================================== =============== ===============
   Figure                                          Base            Final
   =============================================== =============== ===============
   power, bench run ``test=workload``, `func`      61.5 mW         60.2 mW
   of which the SRAM macros                        44.2 mW         44.2 mW
   IR drop, VDD                                    0.64% (4.48 mV) 0.64% (4.48 mV)
   IR drop, VSS                                    0.71% (4.97 mV) 0.70% (4.92 mV)
   =============================================== =============== ===============

The power comes from activity simulated without cell delays, so glitch power
is left out.

.. table:: Latency in `clk` cycles (bench, limit 56)

   ============================================== ==== =====
   Figure                                         Base Final
   ============================================== ==== =====
   unit to bank write, no idle cycles             43   44
   unit to bank write, 84% load spread evenly     49   50
   last unit of a tile to its bank full           15   16
   ============================================== ==== =====

.. table:: Scan chain lengths in flops

   ============ ========== ==========
   Chains       Base       Final
   ============ ========== ==========
   0 to 3       630 to 631 622 to 623
   4 to 7       610 to 611 675 to 676
   8 to 11      632        601 to 602
   12 to 15     537 to 538 611
   16           269        272
   ============ ========== ==========

Scan shift was simulated through all 17 chains on the routed netlist of each
revision, with 2,482 bits compared in the base and 2,826 in the final.

.. table:: Frozen floorplan, the final against the base (run ready_signoff)

   ============================================== =======================================
   Check                                          Result
   ============================================== =======================================
   `[frozen]` pins, pin order, outline            0 changes each
   DEF comparison, pins                           302 in each, 0 differences
   DEF comparison, macros                         8 in each, 0 differences
   DEF comparison, grid                           60,502 wire segments and 12 vias, 0 differences
   DEF comparison, outline                        die 237.168 by 110.160 um, 0 differences
   LEF obstruction, west edge                     2.141 um in both revisions
   ============================================== =======================================
