First synthesis and the size of the rate tables
===============================================

The whole RTL at commit c6cfd65 was synthesized by ``make synth`` (flow/synth.tcl) at the slow corner,
LVT and RVT, with ABC mapping for delay and no adder map. The count by unit comes from a second read of
the RTL that keeps its hierarchy and is mapped module by module (``units.txt`` beside the netlist). It
reads about 5% above the flat netlist, where logic is shared and constants cross module edges.

Cells by unit
-------------

.. table:: Cells by unit, all four lanes, RATE_ENTRIES 32

   ================================================ ============ ============
   Unit                                             Planned      Synthesized
   ================================================ ============ ============
   Rate tables, two sets of 7-bit entries           6,500        12,460
   Rate lookup, lambda multipliers, branch metrics  11,000       20,284
   Distortion                                       8,000        9,272
   Quantizer                                        4,000        5,685
   Trellis                                          5,000        8,000
   Traceback and level select                       3,600        11,096
   Banks, packer and read streams                   2,400        2,719
   Input, relay, registers and crossings            2,000        2,495
   Clock gates                                                   633
   Total, by unit                                   42,500       72,652
   Flat netlist                                                  68,937
   ================================================ ============ ============

The traceback (3.1 times the plan), the rate lookup and the rate tables (both 1.9 times) account for
most of the excess. Flops are 9,905 of the cells at 16 entries.

RATE_ENTRIES
------------

The same commit was synthesized with the parameter overridden (``RATE_ENTRIES=N make synth`` into a
scratch build folder).

.. table:: Flat netlist against RATE_ENTRIES

   ============ ========== ====================
   RATE_ENTRIES Cells      Cell area (um2)
   ============ ========== ====================
   16           60,460     8,220
   32           68,937     9,497
   48           77,390     10,759
   ============ ========== ====================

An entry costs about 530 cells over the four lanes, against the 320 planned. Placement then adds the
repair buffers (about 0.1%) and 4,443 taps and end caps, and the clock tree and hold buffers are still
to come. No value in 16 to 48 comes near 50,000 placed instances: 16 comes nearest, with about 60,300
placed cells, so it is the value to use, and the planned size needs correcting in the specification.
