Cerise-RDOQ interface
=====================

This is what the block shows at its ports and registers. The function behind
it (quantizer, rate model, trellis, commit, framing, latency) is in the
Cerise-RDOQ specification.

Ports
-----

All signals are active high unless their name ends in ``_n`` or ``n``.
``X`` stands for each lane: ``a``, ``h``, ``v`` and ``d``.

.. table:: Ports

   ====================== ===== ====== ==============================================================
   Signal                 Dir   Width  Meaning
   ====================== ===== ====== ==============================================================
   `clk`                  in    1      891 MHz pipeline clock
   `rst_n`                in    1      asynchronous reset of the `clk` domain, active low
   `hclk`                 in    1      500 MHz fabric clock, asynchronous to `clk`
   `hresetn`              in    1      asynchronous reset of the `hclk` domain and its AHB-Lite bus, active low
   `scan_en`              in    1      scan shift enable; opens every clock gate
   `scan_mode`            in    1      scan mode; bypasses the reset synchronizers
   `scan_in`              in    17     scan chain inputs (16 on `clk`, bit 16 on `hclk`)
   `scan_out`             out   17     scan chain outputs
   `tu_valid`             in    1      a transform unit is offered
   `tu_ready`             out   1      the block takes the unit in this cycle
   `tu_tile_start`        in    1      the unit is the first of a tile
   `tu_last`              in    1      the unit is the last of a tile
   `tu_comp`              in    2      component of the tile: 0 Y, 1 U, 2 V (3 is taken as V)
   `tu_a`, `tu_h`,        in    14     signed coefficients of the unit's four layers
   `tu_v`, `tu_d`
   `rd_X_valid`           out   1      a beat of lane X's levels is offered
   `rd_X_ready`           in    1      the coder takes the beat
   `rd_X_data`            out   16     two levels, the lower one in bits 7:0
   `rd_X_last`            out   1      the tile's final beat
   `cl_X_valid`           in    1      a code length is offered
   `cl_X_ready`           out   1      the lane takes the code length
   `cl_X_data`            in    6      code length in bits
   `cl_X_last`            in    1      the last length of a set
   `ahb_hsel`             in    1      AHB-Lite slave select
   `ahb_haddr`            in    12     byte address
   `ahb_htrans`           in    2      transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
   `ahb_hwrite`           in    1      write
   `ahb_hsize`            in    3      transfer size; only 2 (word) is accepted
   `ahb_hwdata`           in    32     write data
   `ahb_hready`           in    1      the previous transfer on the bus has ended
   `ahb_hreadyout`        out   1      this slave ends the current data phase
   `ahb_hresp`            out   1      ERROR response
   `ahb_hrdata`           out   32     read data
   ====================== ===== ====== ==============================================================

The slave ignores HBURST, HPROT and HMASTLOCK, as AHB-Lite allows, so they are
not ports. `scan_out` reads 0 until the chains are stitched.

Transform input
---------------

A unit is taken in a cycle where `tu_valid` and `tu_ready` are both high.
`tu_ready` does not depend on `tu_valid` in the same cycle. The source may
change or drop an offer that was not taken. `tu_ready` is low in reset (from
the first `clk` edge after `rst_n` falls), until the first configuration word
has arrived after that reset, and while the bank hold is on. With a coder that
takes a beat every cycle, the tiles of an 8K frame never see `tu_ready` low
once the block has its first word (see the specification's Plane banks section
for short tiles after long ones).

`tu_tile_start`, `tu_last` and `tu_comp` are read with each unit. The component
of a tile is the one of its first unit. Tiles and their framing errors are
described in the specification.

Coder read streams
------------------

Each lane has its own stream. A beat is taken where `rd_X_valid` and
`rd_X_ready` are both high. Once offered, a beat stays on the port, unchanged,
until it is taken. A tile of ``n`` levels gives ``4 * ceil(n / 8)`` beats in
level order. Beat ``b`` holds levels ``2b`` (bits 7:0) and ``2b + 1``
(bits 15:8), each signed 8-bit two's complement; padding levels are 0.
`rd_X_last` is high on the final beat of each tile. `rd_X_data` and
`rd_X_last` have no meaning while `rd_X_valid` is low. Tiles come out in the order
in which they went in, and a lane's stream never waits for another lane's
stream, but the write side waits for the slowest lane (the bank hold).

Code-length return
------------------

A length is taken where `cl_X_valid` and `cl_X_ready` are both high. The coder
may change or withdraw a length that was not taken. A set is
144 lengths: 48 for state VV, then 48 for VZ, then 48 for ZR, each for
magnitude or run length 1 to 48, with `cl_X_last` on the 144th. A set whose
`cl_X_last` comes on another beat, or that reaches 144 beats without it, is
discarded at its `cl_X_last` and sets `STATUS.LOAD_ERR` for that lane. Beats
after the 144th up to the marked one belong to the discarded set.

`cl_X_ready` is low during reset. It is also low while a complete set waits for
its swap, which includes the cycle after every complete set, except in a cycle
in which the lane's own bank keeps the bank hold on. The swap happens at the next
tile start to reach the lane's rate lookup, at once if no tile is open in the
lane's rate lookup and trellis stages, or at once in the bank hold while a
tile's first unit waits one stage in front of the rate lookup. A set that
completes in the same cycle in which a tile start reaches the rate lookup
waits for the next tile start (or for no tile to be open). A set whose first
length is taken while a complete set waits (in the bank hold) is dropped
whole: `cl_X_ready` stays high up to its `cl_X_last`, its lengths are checked
for the load error but not stored, and the waiting set stays. The lane's own
bank keeps the hold on up to the edge that takes that bank's last beat
(`rd_X_last`). From the next cycle `cl_X_ready` is low while a set waits, so
a coder that returns the lengths of the tile it has just read never loses
them.

AHB-Lite registers
------------------

The slave is zero-wait for every accepted access. An address phase is taken
where `ahb_hsel`, `ahb_hready` and ``ahb_htrans[1]`` are high. Accesses with
`ahb_hsize` other than 2, with ``ahb_haddr[1:0]`` not zero, or to an address
that no register decodes get the two-cycle ERROR response (`ahb_hresp` high
with `ahb_hreadyout` low, then high), and a write among them changes nothing.
Writes to read-only registers are ignored with an OKAY response. Reserved bits
read 0 and ignore writes.

`hresetn` is the reset of the AHB-Lite bus that the slave sits on, so no
master addresses the slave while it is low, and a transfer open when it falls
ends with the bus. `ahb_hreadyout` falls at the first `hclk` edge after
`hresetn` falls and is low until the slave is out of reset, at the first three
rising `hclk` edges after `hresetn` rises. An address phase taken at one of
those edges, where `ahb_hready` comes from another slave, is held with its data
phase extended and is done once the slave is out of reset, as any other
transfer. AHB-Lite has slaves drive HREADYOUT high during reset. This slave
keeps `ahb_hreadyout` low instead, so that no transfer is taken while its logic
is in reset, and the bus's HREADY multiplexer must select its default slave
while `hresetn` is low.

.. table:: Register map

   ======= ========== ==== ========================================================== =============
   Offset  Name       Type Fields                                                     Reset
   ======= ========== ==== ========================================================== =============
   0x000   `ID`       RO   31:8 ``0x435244`` ("CRD"), 7:0 revision (1 base, 2 final)  ``0x43524401``
   0x004   `CONTROL`  RW   0 RDOQ_EN, 1 WEIGHT_EN (final only; reads 0 in base)       ``0x1``
   0x008   `STEP_Y`   RW   11:0 step width of Y                                       ``32``
   0x00C   `STEP_U`   RW   11:0 step width of U                                       ``32``
   0x010   `STEP_V`   RW   11:0 step width of V                                       ``32``
   0x014   `DEADZONE` RW   11:0 dead zone                                             ``16``
   0x018   `LAMBDA`   RW   7:0 lambda                                                 ``16``
   0x01C   `DSHIFT`   RW   3:0 Y, 7:4 U, 11:8 V distortion shifts                     ``0x444``
   0x020   `COMMIT`   WO   any write commits the fields; reads 0                      
   0x024   `STATUS`   RO   see below                                                  ``0x00000001``
   ======= ========== ==== ========================================================== =============

.. table:: STATUS

   ====== ============ ==============================================================
   Bits   Name         Meaning
   ====== ============ ==============================================================
   0      PENDING      a committed word (or a resend) has not yet been applied in `clk`
   1      HELD         `clk` holds a received word that waits for a frame start
   3:2    reserved
   7:4    LOAD_ERR     sticky, one per lane (bit 4 A, 5 H, 6 V, 7 D)
   11:8   FRAME_ERR    sticky: 8 ``ERR_START``, 9 ``ERR_ORPHAN``, 10 ``ERR_LONG``,
                       11 ``ERR_LENGTH``
   15:12  reserved
   23:16  APPLIED      count of words applied since the `clk` reset, modulo 256
   31:24  reserved
   ====== ============ ==============================================================

Bits 1 and 4 to 23 are a copy of the last status word received from `clk`.
They reset to 0 with `hresetn` and are refreshed by the next status word, which
`clk` sends whenever one of its fields changes. `STATUS` follows a change in
`clk` within 80 `hclk` cycles. The sticky bits clear only with `rst_n`.

Requests that meet
------------------

.. table:: Outcomes

   =================================================== ========================================================================
   Case                                                Outcome
   =================================================== ========================================================================
   field write while a word is in flight               the word in flight is unchanged; the write reaches `clk` only with a later commit
   `COMMIT` while a word is in flight                  the new committed word is sent when the one in flight is acknowledged
   `COMMIT` while another commit waits                 the later committed word replaces the waiting one; one word is sent
   read of `STATUS` in the cycle of a status update    the old or the new status word, whole; the order is free
   read in the address phase after a write to it       the written value
   word arrives while the hold keeps a frame start     the frame start takes it when its first unit leaves the port register
   two words received before one frame start           the later replaces the earlier; only it is applied and counted
   set completes as a tile start reaches rate lookup   outside the bank hold, used by a tile whose first unit is taken at most 5 cycles (6 in final) before the set's last beat; else it waits
   set completes in the hold in front of a first unit  the set becomes active at once and that whole tile uses it
   first length of a set in the hold, a set waiting    that set is dropped whole and the waiting set stays, while the lane's own bank keeps the hold on; a wrong length still sets the load error
   lane's awaited bank emptied, a set waiting          `cl_X_ready` is low from the cycle after the bank's last beat is taken, and the next set is taken after the swap
   set completes while no tile is open                 the set becomes active at once and `cl_X_ready` rises
   tile claims a bank still being read in any lane     bank hold: the write side and `tu_ready` stop until it is empty
   framing error                                       as in the specification's table; the sticky bit is set
   `rst_n` during a configuration transfer             the word in flight is taken whole or not at all; the committed word is resent
   `hresetn` during a configuration transfer           `clk` takes the word in flight whole; the default word follows
   `hresetn` with no transfer in flight                after an odd number of words sent, `clk` takes the last word again; the default word follows
   `hresetn` during a status transfer                  `hclk` takes the status word whole or the next one
   address phase at edges 1 to 3 after `hresetn` rises held with its data phase extended, then done as any transfer
   first unit after `rst_n`                            waits until the first word has arrived; `tu_ready` is low until then
   first beat after `rst_n` on `cl_X`                  `cl_X_ready` rises after the sixth rising `clk` edge after `rst_n` rises, so a length is first taken at the seventh (one later if `rst_n` rises within the first stage's recovery window; the fourth with `scan_mode` high)
   `rst_n` or `hresetn` falls                          the domain's handshake outputs fall after its next clock edge; a transfer at that edge is done, then emptied by the reset
   =================================================== ========================================================================

Resets
------

Both resets may be asserted at any time, alone or together. Minimum lengths
are 16 `clk` cycles for `rst_n` and 8 `hclk` cycles for `hresetn`, low at the
pin, with both clocks running. Their effects are given in the specification.
