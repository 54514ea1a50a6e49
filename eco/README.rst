Final revision
==============

The final revision of Cerise-RDOQ adds activity-adaptive distortion weighting.
Every lane scales the three candidate distortions of a unit by a 4-bit weight
that falls as the A-layer magnitudes of that unit and the one before it grow,
so the trellis gives up more distortion for rate where the picture is busy.
`CONTROL.WEIGHT_EN` turns it on, and with the bit clear the final revision
writes exactly the levels of the base.

The base RTL stays as it is. The change is kept as a patch,
``eco/final_rtl.patch``, which make applies to a copy.

Building the copy
-----------------

The Makefile includes eco/eco.mk, whose target ``make final-rtl`` copies rtl/
and tb/ into build/final/ and applies the patches named in ``FINAL_PATCHES``
with ``patch -p1``. A stamp of the inputs' hashes decides whether the copy is
redone, so it is rebuilt only when the content of the base RTL, the bench or a
patch changes. Any target that needs a file of the copy builds it first. Patches are
applied without fuzz, so a base change under a hunk stops the build instead of
placing the hunk somewhere else. designs/final.json is the design description
of the final revision and names the files of the copy, for example for
synthesis:

.. code-block:: sh

   make synth REVISION=final \
     RTL_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("designs/final.json"))["files"]))')"

To change the patch, edit the files under build/final/rtl/ and write the
difference against rtl/ again with ``diff -ruN``, keeping ``a/rtl/`` and
``b/rtl/`` as the path prefixes and /dev/null as the old name of a new file.
The bench patch, ``eco/final_tb.patch``, is written the same way from
build/final/tb/ against tb/, with ``a/tb/`` and ``b/tb/``.

What the patch changes
----------------------

.. table:: Files

   ========================= ===================================================================
   File                      Change
   ========================= ===================================================================
   cerise_ahb_slave.sv       `CONTROL` bit 1 (WEIGHT_EN) is read-write, `ID` reads revision 2
   cerise_config_send.sv     committed word and transfer register of 70 bits, WEIGHT_EN in bit 69
   cerise_config_receive.sv  held word of 70 bits
   cerise_input.sv           weight of each unit at the relay stage, relay output `u_weight`
   cerise_quantizer.sv       the weight passes through the three divider stages
   cerise_distortion.sv      the weight and the sign pass through, the product stage is internal
   cerise_weighting.sv       new: the weighting stage of one cycle
   cerise_lane.sv            weighting stage between the distortion and the rate lookup
   cerise_rate_lookup.sv     comment only: its index stage now sits beside the weighting stage
   cerise_rdoq.sv            wider configuration word, `u_weight` to each lane
   ========================= ===================================================================

The weight is formed once in the input stage, where all four coefficients
still arrive together, and registered in each lane's own relay copy. The
activity is ``|A(u)| + |A(u-1)|``, with ``A(u-1)`` taken as 0 at a tile's first
unit, and the weight is ``15 - min(11, activity >> 8)``, or 8 when the tile's
WEIGHT_EN is clear. WEIGHT_EN is a field of the committed word like every
other, so it applies at a frame start. Each stage carries the weight with its
unit, and the weighting stage forms ``min(65535, (D * w) >> 3)`` for each
distortion, saturated where ``D`` was or where the product overflows.

Pipeline figures
----------------

The weighting stage adds one cycle to every path through the lane. The rate
lookup's index stage moves with it, so the tables are read 8 cycles after a
unit is accepted instead of 7, and a set whose last beat is taken in cycle
``c`` is used by a tile whose first unit is accepted in cycle ``c - 6`` or
later.

.. table:: Measured in RTL simulation of the top, coder always ready

   ============================================= ==== =====
   Figure (cycles)                               Base Final
   ============================================= ==== =====
   unit to bank write, no idle cycles            43   44
   unit to bank write, 84% load spread evenly    49   50
   last unit of a tile to its bank full          15   16
   first unit accepted to its table read         7    8
   ============================================= ==== =====

All stay within the limit of 56. The first three rows are the figures
``bench_workload_latency_cycles``, ``bench_latency84_latency_cycles`` and
``bench_workload_drain_cycles`` of the bench runs ``test=workload`` and
``test=latency84``, measured with ``signoff run signoff/cerise_rdoq.toml
--only design,bench`` for each revision (``revision = final`` for the final
one). These runs do not measure the last row. The ``test=tables`` run of the
final bench agrees with the rule for a set above: a set whose last beat is
taken 7 cycles after a tile's first unit is the first that waits for the next
tile in lanes A, H and V (``bench_tables_wait_offset_X``). In lane D the sets
sent around that tile give the same levels, so the run cannot tell them apart
at 7 cycles, and 8 is the first offset at which lane D shows the wait.

Simulations
-----------

The final revision's bench is the base bench with ``eco/final_tb.patch``
applied, which ``make final-rtl`` does after the RTL patch. It keeps the
twelve runs and every check of the base, and two of them also set
`CONTROL.WEIGHT_EN`. The bench compares every level of every lane with its own
reference model, which weighs a tile's distortions when the word applied at
its frame start has the bit set. The directed cases are also compared with the
levels written by the reference model.

.. table:: Runs that set WEIGHT_EN

   =========== ====================================================================
   Run         Traffic
   =========== ====================================================================
   `config`    The commit in mid-frame sets WEIGHT_EN, the back-to-back writes
               clear it together with RDOQ_EN, and the queued commits set it again,
               so random tiles run on both sides of each frame start.
   `vectors`   The cases of tests/cases, then those of eco/cases below.
   =========== ====================================================================

.. table:: Cases of eco/cases

   ============== ==================================================================
   Case           Contents
   ============== ==================================================================
   w_random       Random Y, U and V tiles (and `tu_comp` 3) at every weight from 4
                  to 15.
   w_saturation   The largest coefficients at a step width of 1 in Y, U and V, one
                  tile at weight 15 (A magnitudes below 128) and one at weight 4
                  (the largest A magnitudes) in each component.
   w_clip         Distortions near 65535 * 8 / w, which the weighting clips at some
                  weights only, and clipped ones that it scales below 65535.
   w_switch       WEIGHT_EN set by a commit in the first frame and cleared by one in
                  the second. Each applies at the next frame start, so a Y tile
                  after a Y tile and the U and V tiles after a commit keep the
                  setting of their frame, and every tile's levels depend on it.
   w_rdoq_off     WEIGHT_EN with RDOQ_EN clear, which writes the signed quotient L.
   w_framing      Framing errors, where the activity restarts at each tile's first
                  unit.
   ============== ==================================================================

``eco/make_cases.py`` writes the cases with the levels of
``model/cerise_model.py`` and checks each with ``--weight``. The w_switch case
also holds ``changes.hex``, the commits that the bench makes after a given
number of units, and its levels give each frame the word applied at its start,
which the model's command line cannot check. To regenerate the cases:

.. code-block:: sh

   python3 eco/make_cases.py

The bench patch also changes how the bench's reference model weighs a
distortion. The base bench passed an array element with a variable index to
an ``inout`` argument, which Verilator passes in as 0, so every weighted
distortion came out as 0. The base bench never sets WEIGHT_EN, so this did
not show before. The patch weighs in place.

.. table:: Final bench in run bench_signoff, ``signoff run`` with ``revision = final``

   ======================================== ========
   Figure                                   Value
   ======================================== ========
   runs passed                              12 of 12
   simulated time of all runs               240 us
   beats checked in ``test=vectors``        19,424
   beats checked in ``test=config``         12,816
   beats read with WEIGHT_EN set, vectors   6,832
   beats read with WEIGHT_EN set, config    9,232
   ======================================== ========

The last two rows are the figures ``bench_vectors_weighted_beats`` and
``bench_config_weighted_beats``, which the final revision's goals hold at
their floors (signoff/final.toml), together with the one cycle of latency that
the weighting stage adds.

.. table:: Final revision in run bench_signoff, ``signoff run`` with ``revision = final``

   ======================================== ==========================
   Figure                                   Value
   ======================================== ==========================
   lines covered                            773 of 773
   branches covered                         325 of 325
   mutants caught, all modules              28 of 30
   mutants caught, control logic            19 of 20
   ======================================== ==========================

The coverage exclusion is the base's own, the recovery branch of the capture
machine in `cerise_config_receive`. The surviving mutants are those of the
base: `status_launch` held high, which resends an unchanged status word in
every free slot, and `rd_d_last` without its reset, which differs only while
`rd_d_valid` is low, both listed in signoff/pending, and the configuration
request toggle's reset value inverted (README, Open items). None changes
anything that the interface fixes. A second draw (``--seed 2``) caught 30 of 30 and 19 of 20.
Its survivor holds the quantizer's select of the relay's step at the first
unit high, and we found no input that tells it apart, because the relay copy
of the step changes only with a tile's first unit.

We saw the new checks fail on four bad inputs, each in a copy. With one level
of w_saturation's ``levels.hex`` raised by one, ``test=vectors`` reports two
misses (the bench reference and the read beat against the file). With the
RTL's weight held at 8, ``test=vectors`` reports 126 misses and ``test=config``
110. With WEIGHT_EN taken from a received word at every tile start instead of
the frame start, ``test=vectors`` reports 34 misses, all in w_switch, and
``test=config`` 5. With that fault on the first unit of a tile alone,
``test=vectors`` reports 22 misses in w_switch and ``test=config`` passes.
The generator gives the first unit of each w_switch tile, in 22 of the 27
lanes H, V and D, a coefficient whose level depends on that unit's own weight,
so that this fault shows.
