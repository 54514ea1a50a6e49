Cerise-RDOQ RTL structure
=========================

The RTL is SystemVerilog, one module per file under rtl/, with the SRAMs, clock
gates and synchronizers behind wrappers. The top instantiates one input stage,
four lanes, four bank controls, the AHB slave and the two halves of the clock
crossing. Every lane is the same module, and the bank controls likewise.

.. table:: Modules

   ========================= ==========================================================================
   Module                    Work
   ========================= ==========================================================================
   `cerise_rdoq`             top: ports, reset synchronizers, lane reset pipeline, global hold, status
   `cerise_input`            port registers, framing, frame start and configuration, relay registers
   `cerise_lane`             one lane: quantizer to commit, its rate tables and code-length return
   `cerise_quantizer`        dead zone, 7-step restoring divider, candidate errors and validity
   `cerise_distortion`       three squares, shift and saturation
   `cerise_weighting`        final revision only: the distortions times the activity weight
   `cerise_rate_table`       active and next sets, per-entry clock gates, load from `cl_X`
   `cerise_rate_lookup`      value rates, lambda multipliers and branch metrics
   `cerise_trellis`          add-compare-select over three nodes, zero-run state, best node
   `cerise_traceback`        32-deep register exchange, level select, word commit and drain
   `cerise_bank_control`     two banks of one lane, bank states, claim, read stream `rd_X`
   `cerise_bank_ram`         wrapper of one `fakeram_256x64`
   `cerise_ahb_slave`        AHB-Lite slave and register file on `hclk`
   `cerise_config_send`      `hclk` side: committed word, transfer register, word needed, status capture
   `cerise_config_receive`   `clk` side: capture, held word, status transfer register
   `cerise_reset_sync`       three-stage reset synchronizer with the `scan_mode` bypass
   `cerise_sync`             two-flop synchronizer
   `cerise_clock_gate`       the kit's integrated clock gate (ICGx1) with its test enable
   ========================= ==========================================================================

Instance names
--------------

The lanes are `u_lane_a`, `u_lane_h`, `u_lane_v` and `u_lane_d`, the bank
controls `u_bank_a` to `u_bank_d`, and each bank control holds `u_ram0` and
`u_ram1`, whose macro is `u_macro`. The floorplan scripts find the macros by
these names, for example ``u_bank_a.u_ram0.u_macro``.

Relay to lane
-------------

The input stage drives each lane from its own relay register, placed by the
lane's column. A unit is there for one cycle with `u_valid`. The tile's
parameters are valid with the tile's first unit, and every stage of the lane
takes its own copy when that unit passes.

.. table:: Relay outputs, per lane

   ============== ===== ===============================================
   Signal         Width Meaning
   ============== ===== ===============================================
   `u_valid`      1     a unit is in the relay register
   `u_coef`       14    signed coefficient of this lane's layer
   `u_first`      1     first unit of a tile (closes an open tile first)
   `u_last`       1     last unit of a tile
   `u_step`       12    step width of the tile's component, 0 read as 1
   `u_deadzone`   12    dead zone
   `u_shift`      4     distortion shift of the tile's component
   `u_lambda`     8     lambda
   `u_rdoq`       1     RDOQ enabled for the tile
   `u_weight`     4     final revision only: activity weight of this unit
   ============== ===== ===============================================

Lane to bank control
--------------------

Committed words leave the lane from registers. While `hold` is high the whole
write side is frozen: no stage changes state and the word on these outputs
stays as it is and is not written. A word is written at the end of any cycle in
which `wr_valid` is high and `hold` is low.

.. table:: Lane outputs

   ================ ===== ==========================================================================
   Signal           Width Meaning
   ================ ===== ==========================================================================
   `wr_valid`       1     a word is offered for the bank
   `wr_first`       1     first word of a tile; it claims the tile's bank
   `wr_last`        1     last word of a tile; the bank is full after it
   `wr_addr`        8     word address in the bank
   `wr_data`        64    eight levels, level ``8 * wr_addr`` in bits 7:0
   `wr_claim_next`  1     the word offered in the next cycle (if `hold` is low now) is a first word
   `hold_req`       1     the lane needs `hold` high in the next cycle; tied low, because the lane queues closed tiles' words
   `load_err`       1     sticky load error of the lane's code-length return
   ================ ===== ==========================================================================

The top keeps `hold` in a register:

.. code-block:: text

   first_next = hold ? (wr_valid & wr_first) : wr_claim_next
   hold'      = first_next & ~empty_all(target) | hold_req of any lane

where ``target`` is the bank that the next tile's first word claims and
``empty_all`` is true when that bank is empty in every lane. `tu_ready` is a
register loaded with the inverse of the same next value, so it is low in
exactly the cycles in which `hold` is high. Each lane gets
``bank_blocks = first_next & ~empty'(target)``, true when its own bank keeps
the hold on in the next cycle. It reads the bank's state after the edge, so a
lane whose coder takes the bank's last beat in this cycle already counts as
empty. The lane loads its `cl_X_ready` register with
``bank_blocks | dropping' | ~waiting'`` (the lane's next drop and waiting
flags).
