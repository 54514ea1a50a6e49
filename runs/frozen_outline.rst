Placement in the frozen outline
===============================

This is the placement that `make ci` made from a clean checkout of 6984c0f, the
first with the outline frozen at RTL freeze (core 232.848 by 105.840 um) and
the fixes to the table swap and the bank claim in the RTL. It ran as CI runs,
with an empty HOME and eight threads, in 21 minutes from the package step to
the early sign-off run.

.. code-block:: text

   Floorplan: cells 8941.3 um2, macros 5617.9 um2, halos 1815.1 um2, core 232.848 x 105.840 um
   Size: 60377 cells (8966 um2), 4443 taps and end caps, 8 macros
   Timing: clk setup WNS -26.9 ps, TNS -1094.6 ps, 141 endpoints failing
   Timing: hclk setup WNS 465.4 ps, TNS 0.0 ps, 0 endpoints failing
   Timing: hold WNS -7.2 ps
   PASS utilization: 52.1% of 17212 um2 free core (cells 8965 um2), limits 49.0% to 60.0%

.. table:: Before and after freezing the outline

   =================== ================= ===============
   Figure              first_placement   frozen_outline
   =================== ================= ===============
   core (um)           235.872 x 105.840 232.848 x 105.840
   utilization         51.1%             52.1%
   clk WNS (ps)        −29.3             −26.9
   clk TNS (ps)        −812              −1,095
   failing endpoints   105               141
   =================== ================= ===============

The worst paths moved from the lambda products of the rate lookup to lane H's
trellis loop (from the ``b_ahead`` register to the costs and to
``run_plus_two``, 24 cells), 27 ps short. Both kinds lie within the 56 ps aimed
for at placement, and repair after the clock tree is expected to close them,
as it did in the first clock tree run (+0.1 ps with estimated parasitics).

The early sign-off run on this database passed lock, placement, exceptions,
constrained and sdc. Hold is with ideal clocks. Not run: clock tree, routing
and every check after them, on this database.
