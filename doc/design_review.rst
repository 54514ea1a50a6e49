Cerise-RDOQ design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second reading of the plan raised five more
cases (S1 to S5). The later changes of the reset synchronizers, the AHB
slave, the configuration crossing and the rate tables in the bank hold were
reviewed the same way, with the requirements, the plan and the changed
documents (M1 to M6). Each row gives the failing case, what was changed, and the
bench run (``+test=NAME`` of the top-level testbench) or flow run that covers
it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With run steps 8, 4, 3, 3, 2, a 1 ending a run at 6 and 9 more to zero it, L = 0, 0, 1, 0, 0 keeps the 1 at 30 where zeroing gives 29: the longer run is dropped at the merge before its cheaper steps show.
     - high
     - None. The requirements fix the loop as a three-way compare on the survivor's run state. One state per run length is a different loop and about 40% more logic. The specification states the merge rule and this case as a known limitation.
     - ``vectors`` (cases r1_merge_keep, r1_merge_zero)
   * - R2
     - Unsigned increments cannot hold run lengths 2, 6, 4 for runs of 1, 2, 3 (a step of -2).
     - high
     - The zero node carries its run priced as if it ended there; ZR entries are signed steps formed at load.
     - ``vectors`` (r2_nonmonotone)
   * - R3
     - After an even number of transfers a clk-only reset leaves request and acknowledge equal, no word is resent and tu_ready stays low.
     - high
     - A synchronized word-needed level from clk, set by its reset and cleared on capture; hclk resends while it is set.
     - ``reset_clk``
   * - R4
     - Step 16 and coefficient 2400 give L = 127 with all three distortions clipped, so 0 can win.
     - high
     - A saturated quotient leaves only L valid; a saturated path never beats an unsaturated one.
     - ``vectors`` (r4_saturation), ``saturation``
   * - R5
     - At 84% load the first unit of a word waits for 39 units, about 57.5 cycles, over the limit of 56.
     - high
     - A word commits when its oldest level reaches depth 32.
     - ``workload``, ``latency84``
   * - R6
     - A 1,024-unit luma tile after a full tile waits for its bank, a gap once a frame.
     - medium
     - A tile claims its bank at its first word write; the global hold fires only if that bank is still being read.
     - ``workload``, ``slow_coder``
   * - R7
     - Fields cross one by one and apply at any tile start, so one frame mixes two step widths.
     - high
     - A commit launches one word, applied at the next frame start; STATUS shows pending and the applied count.
     - ``config``
   * - R8
     - Lambda multiplied in at load mixes two lambdas in one set.
     - medium
     - Tables hold code lengths; lambda multiplies after lookup.
     - ``tables``
   * - R9
     - A new set's first beats overwrite a complete set between its last beat and the swap.
     - medium
     - cl_X_ready is low while a complete set waits for its swap, except while the lane's own bank keeps the bank hold on, when a new set is taken and dropped.
     - ``tables``
   * - R10
     - A register behind a closed clock gate misses its reset (hresetn with the bus idle keeps step width 40).
     - medium
     - Each domain's synchronized reset is ORed into each gate enable.
     - ``reset_hclk``, ``reset_clk``, four-state check
   * - R11
     - The cl_X beat count followed RATE_ENTRIES, so a coder built for 32 entries fails when the parameter moves.
     - medium
     - The beat count is fixed at 144; the lane folds what it does not keep into its last entry.
     - ``tables``
   * - R12
     - 55% final and 51% base cannot both hold on the tool's basis, which counts macros.
     - medium
     - Utilization is standard-cell area over the core less macros and halos, measured by a project script.
     - floorplan check in CI
   * - R13
     - One gate per table set needs a load-enable mux per entry.
     - medium
     - One gate per next-set entry from the beat counter, one for the swap.
     - first synthesis (runs/)
   * - S1
     - At a stream's end the last set waits for a tile start that never comes, cl_X_ready stays low and the last tile is never read by a coder that returns lengths before reading on.
     - high
     - A complete set becomes active at once while no tile is open in the lane's rate lookup and trellis stages.
     - ``tables``
   * - S2
     - Survivors 108,000 apart (legal under a survivor-only bound) reach a compare of sums 136,000 apart, which an 18-bit modulo compare reverses.
     - high
     - The bound covers the compare inputs: 65535 + 252 * lambda, so lambda is 8 bits and every distortion saturates at 65535; the model and the RTL check the bound.
     - ``vectors`` (bound_lambda), RTL assertions in every run
   * - S3
     - A resend after a clk reset, or a queued transfer, carries fields that were written but never committed.
     - high
     - Each commit copies the fields into a committed word; queued transfers and resends launch only from it through a transfer register held until acknowledged.
     - ``config``, ``reset_clk``
   * - S4
     - An hclk reset during a transfer can leave a mix of old and default fields in the clk domain.
     - high
     - The crossing data registers have no reset and hold through a reset; the minimum reset length covers a capture under way.
     - ``reset_hclk``
   * - S5
     - An AHB write in the first cycle after hresetn rises is taken while the slave is still in reset and lost.
     - medium
     - ahb_hreadyout stays low until the synchronized reset ends, so the first address phase is extended.
     - ``reset_hclk``
   * - S6
     - Found while the reference model was written: with Y step 300, dead zone 0, shift 0, lambda 255 and all value rates 63, twelve coefficients of 555 keep an unsaturated level-1 path over clipped zero candidates, and the saturated survivors fall 108,885 behind; at a coefficient of 880 every candidate saturates and an 18-bit compare between them reverses.
     - high
     - A saturated node is dropped after any coefficient at which an unsaturated valid node exists, so the survivors always share one saturation flag and the spread bound holds.
     - ``vectors`` (saturation_drop), model bound check
   * - M1
     - 64-unit tiles and a lane A coder that offers its set in the cycle after a tile's last beat and reads on only once it is taken: every set arrived in a bank hold while another waited, and the first rule (a new set discards the waiting one) left no table ever active.
     - high
     - A set taken while the lane's own bank keeps the hold on and a set waits is dropped whole, and the waiting set is kept; cl_X_ready opens only while the lane's own bank keeps the hold on.
     - ``tables``
   * - M2
     - hresetn rises within the first stage's recovery window and the synchronizer releases an edge late: an address phase at the first hclk edge lost its held flag at the third and ended OKAY without the write.
     - medium
     - The held flag is kept while an address phase was taken at either of the last two edges.
     - ``reset_hclk``
   * - M3
     - An hresetn with no transfer in flight, after an odd number of words, returns the request toggle to low, and clk captures the transfer register again: a word applied twice and APPLIED one higher.
     - low
     - None in the design: the word carries the parameters in use. The specification states the behaviour, and the test checks both parities.
     - ``reset_hclk``
   * - M4
     - The edge at which ahb_hreadyout is first high after hresetn was stated without the held transfer and without a late release of the synchronizer.
     - low
     - The specification gives the figure with no transfer held and the case of a late release.
     - ``reset_hclk``
   * - M5
     - The structure document still called the reset synchronizer a two-stage one.
     - low
     - Corrected.
     - none (document)
   * - M6
     - AHB-Lite asks a slave to drive HREADYOUT high during reset; this slave keeps it low.
     - low
     - None: low keeps any transfer out while the slave's logic is in reset, and the bus selects its default slave in reset. The interface states it.
     - ``reset_hclk``
