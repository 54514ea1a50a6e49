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

All stay within the limit of 56. The figures come from simulations of the
patched top against the reference model (``model/cerise_model.py CASE
--weight``) on random tiles with WEIGHT_EN set and clear, on weight 15 and 4
with the largest coefficients and a step width of 1, and on a WEIGHT_EN change
committed in mid-frame, which applies at the next frame start.
