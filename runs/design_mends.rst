Design mends after release 1.1
==============================

Five faults at the ports of both revisions were traced in the RTL and mended
in the base RTL and in the final's patch. Each has a test in the testbench
that fails on the RTL of release 1.1 (commit f0242ae) and passes on the
mended RTL, in both revisions. The mended design was then reviewed as the
plan was (design review rows M1 to M6), which changed the rate tables' rule
once more and the AHB slave's held flag.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause
     - Mend
   * - An AHB address phase taken in the slave's synchronized reset, after
       hresetn rose, ended OKAY and was never done.
     - The address phase was taken while the reset cleared the data-phase
       registers and set `readyout`.
     - The slave holds such an address phase, keeps its data phase extended
       and does it at the first edge out of reset. The held flag keeps a take
       of either of the last two edges, so a synchronizer that releases an
       edge late still holds it (review row M2).
   * - A word committed while rst_n held the clk domain missed the first
       frame start after it.
     - The resend that word needed starts at the clk reset stayed in flight
       through the reset, the commit queued behind it, and clk captured the
       stale word at the release.
     - While its reset is asserted the clk side acknowledges every transfer
       without capturing it, so hclk keeps resending its committed word.
   * - Short tiles with a coder that returns each tile's lengths before it
       reads on stopped the block.
     - A waiting set kept `cl_X_ready` low, the bank hold froze every tile
       start that could swap it, and the coder read the held bank only once
       its next set was taken.
     - While the lane's own bank keeps the hold on, `cl_X_ready` is high with
       a set waiting, and a set taken then is dropped whole. The first mend
       discarded the waiting set instead, which left no table ever active
       with 64-unit tiles and a coder that returns its set at once (review
       row M1).
   * - A set that completed in a bank hold was not used by the tile whose
       first unit waited one step in front of the table read.
     - The swap at a tile start was decided as the first unit moved into the
       last distortion register, before the hold caught it there.
     - A waiting set also swaps in the hold while a tile's first unit waits in
       that register, not yet read.
   * - tu_ready, rd_X_valid, cl_X_ready and ahb_hreadyout fell a gate delay
       after a reset pin, at no clock edge, and no constraint or view timed
       the path.
     - The outputs were gated by the synchronized reset, which the pin
       asserted asynchronously.
     - A third synchronizer stage, a plain register, gives each domain's
       reset, so the outputs fall at a clock edge from a register and the
       logic resets one edge later. No path leads from a reset pin to an
       output in the functional mode.

Tests
-----

The tests are parts of existing runs, because the bench has the twelve runs
that signoff allows (tb/README.rst, Runs).

.. table:: Before and after, base and final alike

   =========================== ============ ====================================================
   Fault                       Run          Failure on f0242ae
   =========================== ============ ====================================================
   AHB access in reset         reset_hclk   write of LAMBDA at edge 1 after hresetn rose:
                                            register 018 reads 00000010, expected 00000006
   word after rst_n            reset_clk,   lane A tile 0 beat 0: read 0100, expected 0000
                               reset_both
   short tiles                 tables       tiles not read within 6000 cycles
   set in the hold             tables       lane A tile 4 beat 0: read 0103, expected 0000
   reset at no clock edge      reset_clk,   rst_n 10 ps before a clk edge: tu_ready ...
                               reset_hclk   changed before the edge
   =========================== ============ ====================================================

The review's two faults have tests as well. In `tables`, 64-unit tiles with a
lane A coder that returns each set as soon as it has read a tile must have
their tables used (on the first rule: `lane A tile 4 was not quantized with a
table`, for tiles 4 to 16). In `reset_hclk`, a write taken at the first edge
after hresetn rose, with the first stage released an edge late, must land (on
the one-edge history: `STEP_Y read back to back after it gives 00000020,
expected 00000123`). The bench's model of which set a tile uses was brought to
the drop rule, and a set that arrives in the cycle of a swap must be kept.

Every run passes on the mended RTL in both revisions. The checks of exact
reset figures moved by one edge with the third stage (`cl_X_ready` is first
seen high at edge 7 after rst_n rises, was 6). The four-state check now reads
the outputs low in reset from the second edge of their own clock.

.. code-block:: text

   base   PASS  bench        16 of 16 items passed
          PASS  coverage     lines 725 of 725, branches 312 of 312
          PASS  mutants      28 of 30 caught, control 19 of 20
   final  PASS  bench        16 of 16 items passed
          PASS  coverage     lines 773 of 773, branches 325 of 325
          PASS  mutants      28 of 30 caught, control 19 of 20

These are `signoff run ... --only lock,design,bench,mutants,coverage` on the
bench of commit 1a074c0 with the RTL of commit 0a24c07. A later fault of the
same rule, a set begun in the cycle after a lane reads its awaited bank, was
mended at commit bf08a86 (runs/ready_signoff.rst). The survivors are the two listed in signoff/pending and the request
toggle's reset value below. A first draw on the drop rule left `!swap` stuck
at 0 in the drop condition alive, and the set sent in the swap cycle now
catches it.

What stays open
---------------

* A mutant that inverts the reset value of the configuration request toggle
  survives in both revisions. Once the clk side has been reset, it acts as
  the design does, because the clk side then copies the toggle, and the test
  of the toggle's parity after an hresetn passes on it. The mutant check
  still passes (28 of 30 and 19 of 20).
* The third stage samples an asynchronously set signal when a reset is
  asserted, with about 0.55 ns to resolve before `tu_ready` is sampled. Its
  mean time between failures was not computed.
