Cerise-RDOQ integration notes
=============================

The block is delivered as a hard macro, `cerise_rdoq`, with its GDS, LEF
abstract, Liberty timing views at the slow, typical and fast corners, the
routed netlist, SPEF, the SDC of each mode and the pin-order file. Both
revisions (base and final) share one outline, pin placement and power grid, so
the chip's floorplan does not change when the final revision replaces the base.

Placement at the chip level
---------------------------

The block abuts the prefix coder along its south edge. The transform block
feeds the west end of that edge, and the AHB-Lite bridge reaches the east end
from across the die. The north edge carries `clk`, `hclk`, both resets and the
scan ports. The east and west edges have no pins. Signal pins are on M5 and
M7. The block uses M1 to M7 for signals and M8 and M9 for its power mesh,
which the chip's grid joins from above.

Clocks and resets
-----------------

`clk` and `hclk` are asynchronous to each other and each needs its own tree
at the chip level up to the block's pin. The block's port budgets count from
the mean clock arrival at its own registers, so the chip balances its trees
to the insertion delay that the Liberty views give. Both resets may be
asserted asynchronously. Each is synchronized inside the block, and each must
be held low for its minimum length (16 `clk` cycles for `rst_n`, 8 `hclk`
cycles for `hresetn`) with both clocks running.

Start-up
--------

After reset the block keeps `tu_ready` low until its first configuration word
has arrived from `hclk`. The default word is sent by itself once `hresetn`
has ended, so software needs to write the registers and `COMMIT` only to
change the defaults. The coder returns one set of code lengths per lane after
each tile it has read. Until a lane has a set, it writes the plain quantizer
levels.

Test
----

In `shift` mode `scan_mode` is high (the reset synchronizers are bypassed, so
the resets come straight from their pins) and `scan_en` opens every clock gate.
There are 17 chains: `scan_in[15:0]` to `scan_out[15:0]` on `clk`, four in
each lane column, and `scan_in[16]` to `scan_out[16]` on `hclk`. Both clocks
run at 100 MHz in shift. The tester must hold `rst_n` and `hresetn` high while it shifts,
because with the synchronizers bypassed a reset reaches the coder's valid and
ready outputs through logic. The shift-mode constraints assume this.
