Layout of the mended RTL
========================

Run `mends_layout` lays out both revisions of the mended RTL (commit 0a24c07)
in the frozen floorplan of releases 1.0 and 1.1, on a clean clone with
`build/` a link to an empty folder. It uses the flow of main, stage by stage,
the base on cores 0 to 7 and the final on cores 7 to 14, eight threads each,
detailed routing on fourteen threads under the route lock. It is not yet a
sign-off: `make signoff` has not run on it.

Frozen floorplan
----------------

The base's power stage, rebuilt from the mended RTL, gives the frozen
floorplan's digest (`scripts/compare_def.py --digest`), and so does its placed
database. The same stage rebuilt at commit f0242ae gives it too, and the two
DEFs compare equal item by item:

.. code-block:: text

   0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33  f0242ae, base power stage
   0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33  0a24c07, base power stage
   0be0348a740ae10dd9651fd0d9c542a5e22a40ee2893764b7f6cd940c4bf0a33  0a24c07, base placed
   pins: 302 in base, 302 in final, 0 differences
   macros: 8 in base, 8 in final (masters fakeram_256x64), 0 differences
   grid: nets VDD, VSS in base and VDD, VSS in final, 60502 and 60502 wire segments, 12 vias, 0 differences
   DEF COMPARE PASS

`make check-frozen` holds both routed DEFs to that digest. It was seen to fail
on a copy with one pin moved by 216 nm, one macro moved by 216 nm, one M5
stripe moved by 48 nm, a DEF cut short and a missing DEF.

Placement and global routing
----------------------------

.. table:: Worst slack at the slow corner (ps), no global-routing overflow in either

   ======================= ======= ======= =============== ===============
   Stage                   Base    Final   Base before     Final before
   ======================= ======= ======= =============== ===============
   placed, `clk` setup     -34.7   -24.4   -26.9           -26.2
   global route, setup     -4.6    -30.1   -5.5            -3.8
   global route, hold      +10.0   +10.0   +10.0           +10.0
   ======================= ======= ======= =============== ===============

The columns "before" are the layouts that release 1.1 reproduced: the base
of runs/base_rebuild.rst and the final of runs/final_recovery.rst (placed
figure from runs/final_layout.rst).

The base sits where release 1.1's did. The final's worst path at global route
is new: `u_input.g_relay[3].unit_first_reg` to lane D's quantizer stage 1
(8 endpoints, -30.1 ps, and -17.8 ps to its quotient bit). Repair stopped at
-25.7 ps on it. The launch register's clock arrives 425 ps after the pin,
behind the ten delay buffers that the tree builder put on the plain
registers' tree, and the capture register's arrives 356 ps after it through
its clock gate, so 69 ps of skew work against a 26-stage path. At the tree
stage, with placement parasitics, the same path had +0.3 ps.

Rebuilding the final's tree with `-delay_buffer_derate 0.6` gave a database
byte for byte the same (148 delay buffers again): those buffers balance the
clock gates' branches, not macros against registers, and the option does not
reach them. That change was not kept.
