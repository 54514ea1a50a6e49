Cerise-RDOQ specification
=========================

Cerise-RDOQ is the rate-distortion optimized residual quantizer of an LCEVC
enhancement encoder for 8K video. It takes the level-2 residuals one 2x2
directional-decomposition transform unit per clock and writes, for each of the
four coefficient layers (A, H, V, D), the quantized levels that minimize
distortion plus lambda times rate. The levels of one tile are held in a pair of
ping-pong plane banks per layer and read by the prefix coder, which returns its
code lengths for the next tile.

The block is `cerise_rdoq`, hardened flat in ASAP7 at 891 MHz (`clk`, 1122 ps).
Its registers sit on an AHB-Lite slave on the 500 MHz fabric clock `hclk`,
which is asynchronous to `clk`. It ships in two revisions. The base revision
freezes the outline, the pins, the macro placement and the power grid. The
final revision adds activity-adaptive distortion weighting and is placed and
routed again in that floorplan.

The coding itself is that of MPEG-5 Part 2, LCEVC (ISO/IEC 23094-2). No copy of
that standard is used here, so this document defines the block's own rate
model. Ports, registers and handshakes are in the interface description
(Cerise-RDOQ interface). The control machines follow *Safe FSMs and
Illegal-State Recovery* (section 2, recovery for every state) and reset
handling follows *FPGA HDL State Machine Design: Patterns That Work in Real
Hardware* (section "Handling Reset in State Machines").

Data flow
---------

Every accepted transform unit enters all four lanes in the same cycle, and the
lanes run in lockstep on the write side. Lane A takes `tu_a`, lane H `tu_h`,
lane V `tu_v` and lane D `tu_d`. Each lane scans its plane in the order in
which units arrive, so the n-th unit of a tile gives the n-th level of each of
the four planes.

.. table:: Pipeline of one lane (base revision)

   ============================== ====== ==========================================================
   Stage                          Cycles Work
   ============================== ====== ==========================================================
   Port and relay registers       2      capture at the pins, then carry each coefficient to its lane
   Quantizer                      3      dead zone, restoring divider of two quotient bits a step
   Distortion                     2      three squares, shift, saturation to 16 bits
   Rate lookup                    2      table reads, then times lambda and added to the distortions
   Trellis                        1      add-compare-select over three nodes
   Decision register              1      the node decisions, registered ahead of the exchange
   Traceback                      31     register exchange of the node decisions, 32 deep
   Commit and bank write          2      level select from the best node, macro write
   ============================== ====== ==========================================================

The first unit of a word is written 43 cycles after it is accepted in a
stream with no idle cycles (see `Latency`_). The final revision adds one
weighting stage after the distortion.

The rate lookup takes two cycles, not the one first planned, because a table
read, a lambda product and an 18-bit add measured 1028 ps at the slow corner
before placement. The decision register takes the path from the compare to the
register exchange out of the trellis loop.

Quantizer
---------

Each coefficient ``c`` is a signed 14-bit value. The tile's component
(Y, U or V, from `tu_comp` of the tile's first unit) selects the step width
``q`` and the distortion shift ``k``. The dead zone ``z`` and lambda are common
to the components. A step width of zero is taken as one.

.. code-block:: text

   m   = |c|                              0 .. 8192
   a   = m - z if m > z, else 0
   sat = a >= 128 * q
   L   = 127 if sat, else floor(a / q)    0 .. 127
   r   = a - L * q                        (not used when sat)

The division is a restoring divider that settles two quotient bits a step,
over three cycles.

The candidates are the levels L, L - 1 and 0, with these reconstruction errors.
The reconstruction of a level n of 1 or more is ``z + n * q``, so the errors
come from the remainder without a multiplier.

.. table:: Candidates

   ========= ================ ===================================
   Candidate Error            Valid when
   ========= ================ ===================================
   L         ``r``            ``L >= 1``
   L - 1     ``r + q``        ``L >= 2`` and not ``sat``
   0         ``m``            not ``sat``
   ========= ================ ===================================

A candidate that is not valid never wins. When the quotient saturates only L is
valid, because the saturated distortions no longer order the candidates.

Distortion
----------

Each candidate's distortion is ``D = min(65535, (e * e) >> k)``. A distortion
is *saturated* when ``(e * e) >> k`` exceeds 65535. When the quotient
saturates, the distortion of L is 65535 and saturated.

Rate tables
-----------

Each lane keeps its own tables for three run-length states.

.. table:: Rate states

   ===== ==================================================== ==================
   State Symbol                                               Indexed by
   ===== ==================================================== ==================
   VV    a nonzero level after a nonzero level, or first in a tile level magnitude
   VZ    a nonzero level that ends a zero run                 level magnitude
   ZR    a zero run                                           run length
   ===== ==================================================== ==================

The coder returns 48 code lengths ``l_s(i)``, ``i = 1 .. 48``, for each state,
in the order VV, VZ, ZR (144 beats, see the interface description). The lane
stores ``N = RATE_ENTRIES`` entries of 7 bits per state. It keeps the first
N - 1 lengths and folds the rest into the last entry as their largest. The ZR
state is stored as steps between run lengths, which are signed because a
prefix code may give a longer run a shorter code.

.. code-block:: text

   VV, VZ:  T[i]   = l(i + 1)                        i = 0 .. N-2
            T[N-1] = max(l(N) .. l(48))
   ZR:      T[0]   = l(1)
            T[i]   = l(i + 1) - l(i)                 i = 1 .. N-2
            T[N-1] = max(l(N) .. l(48)) - l(N-1)

Entries are two's complement, so every rate term lies in -63 .. 63. The rates
used by the trellis are then:

.. code-block:: text

   value rate      R_s(n)  = T_s[min(n, N) - 1]      n >= 1, s = VV or VZ
   run start       S       = T_ZR[0]
   run extension   X(r)    = T_ZR[r] if r < N, else 0     r >= 1

The zero node always carries its run priced as if the run ended at the current
coefficient. Extending a run of ``r`` zeros adds ``X(r)``, the step in code
length from ``r`` to ``r + 1`` zeros. A nonzero level that ends a run adds only
its own VZ rate, and a trailing run is already priced at the tile's end.

`RATE_ENTRIES` may be set from 16 to 48. The beat count of a table load stays
144 whatever its value.

A lane has an active set and a next set. A load fills the next set. A set is
complete after exactly 144 beats, the last of them marked. A load with any
other count is discarded, the lane's load-error bit is set and the active set
stays in use. The next set becomes active, in that lane alone:

* at the first tile start that reaches the rate-lookup stage after the set is
  complete, and is then used for that whole tile, or
* at once, while no tile is open in the lane's rate-lookup and trellis stages
  (after a tile's last unit has passed the trellis and before the next tile's
  first unit reaches the rate lookup), or
* at once, in a cycle of the bank hold in which a tile's first unit waits in
  the stage just in front of the rate lookup (the last distortion register in
  base, the weighting register in final). That unit has not read the tables, so
  its whole tile uses the set.

The code lengths pass a register at the lane's input, so a set is complete one
cycle after its last beat is taken, and the first unit of a tile reads the
tables 7 cycles after it is accepted. A set whose last beat is taken in cycle
``c`` is therefore used by a tile whose first unit is accepted in cycle
``c - 5`` or later (``c - 6`` in final, whose weighting stage comes first),
if no other tile is open. A first unit that the bank hold keeps in front of
the rate lookup has not entered it, so a set that completes during the hold
is used by that tile.

While a complete set waits for its swap, `cl_X_ready` is low, so a new load
never overwrites a set that is about to become active. The exception is the
bank hold, which may wait for a coder that returns a tile's code lengths
before it reads on. In a cycle in which the lane's own bank keeps the hold on,
`cl_X_ready` is high even with a set waiting. The lane's bank keeps the hold
on while the hold is on and that lane's copy of the awaited bank is not yet
empty, so from the cycle after the edge that takes its last beat `cl_X_ready`
is low again while a set waits. A set whose first length is taken
then (and not in the cycle of a swap) is dropped whole: `cl_X_ready` stays high
up to its `cl_X_last`, and its lengths are counted for the load-error check
but never stored. The waiting set stays and becomes active as usual, so the
coder goes on reading and the hold ends. A lane with no active
set since its reset, or a tile with RDOQ disabled, writes L for every
coefficient (signed as below).

Trellis
-------

The trellis has three nodes per coefficient, one for each candidate. Nodes L
and L - 1 are *value* nodes and always end a zero run. Node 0 is the *zero*
node and carries the run, so the only rate that depends on a survivor is the
zero node's run length. Every node can follow every node.

At a tile's first unit the only predecessor is a start node, a value node of
cost 0 that is not saturated. For the unit with distortions ``D_L``,
``D_L1``, ``D_0`` and lambda ``lam`` the branch metrics are:

.. table:: Branch metrics

   ============= ============================== ==============================
   Into node     from a value node (or start)   from the zero node, run ``r``
   ============= ============================== ==============================
   L             ``D_L  + lam * R_VV(L)``       ``D_L  + lam * R_VZ(L)``
   L - 1         ``D_L1 + lam * R_VV(L-1)``     ``D_L1 + lam * R_VZ(L-1)``
   0             ``D_0  + lam * S``             ``D_0  + lam * X(r)``
   ============= ============================== ==============================

Each valid node takes the best of its valid predecessors' cost plus branch
metric. A path metric is *saturated* if any distortion on it was saturated.
The order of two candidates is decided by these rules, in turn:

1. an unsaturated path beats a saturated one,
2. the lower cost wins,
3. on equal cost the predecessor L wins over L - 1, which wins over 0.

After each coefficient, while any valid node is unsaturated, the saturated
nodes are dropped (they become invalid for the next coefficient and for the
best node). The survivors are therefore either all unsaturated or all
saturated, which the cost bound below needs: without the drop, an unsaturated
path that passes over cheaper saturated ones lets the saturated survivors fall
behind without limit, and an 18-bit compare between them later reverses.

The zero node's run becomes ``r + 1`` when its predecessor is the zero node
and 1 otherwise. The same three rules pick the *best node* among the valid
nodes, again with L first on a tie.

The merge rule follows from the single zero node: where two zero runs of
different length meet in the zero node, the one that is cheaper at that
coefficient survives. An isolated small level is therefore zeroed when the
longer zero run costs less at the point where the two runs meet. A longer run
that is dearer there but cheaper later is dropped, which a trellis with one
state per run length would keep.

Known limitation (worked case). Let the ZR steps be 8, 4, 3, 3, 2 (run lengths
1 to 5 cost 8, 12, 15, 18, 20), a 1 that ends a run costs 6 and zeroing it
costs 9 more distortion, with lambda 1 and no other distortion. For
L = 0, 0, 1, 0, 0 the block keeps the 1 at a total of 8 + 4 + 6 + 8 + 4 = 30,
although zeroing it gives 20 + 9 = 29. At the third coefficient the run of
three costs 15 + 9 = 24 against 12 + 6 = 18, so it is dropped before its
cheaper later steps show.

Cost arithmetic
...............

The hardware keeps costs modulo 2^18 and compares them by the sign of their
18-bit difference, which is exact while every compared pair differs by less
than 2^17 (131,072). This bound covers the compare inputs, not only the
survivors. With ``D <= 65535``, rate terms in -63 .. 63 and ``lam <= 255``:

* the spread of the valid survivors after any coefficient is at most
  65535 + 126 * lam, because the survivors all carry the same saturation flag,
  each new survivor lies between the best old survivor plus its distortion and
  rate, and the distortion is common to every input of one node;
* the two inputs of one compare differ by at most that spread plus
  126 * lam, which is 65535 + 252 * 255 = 129,795 at the largest lambda.

Lambda is therefore 8 bits, rates are 7-bit signed and every distortion (after
weighting in the final revision) saturates at 65535. The reference model keeps
exact costs and checks this bound at every compare, and the RTL carries an
assertion on the same bound in both revisions. Saturation never orders paths
by clipped values alone, because of rule 1.

Traceback and commit
--------------------

Each node's survivor carries the decisions of its last 32 coefficients as a
register exchange. Levels are signed 8-bit two's complement: the candidate's
magnitude with the coefficient's sign, and 0 for the zero candidate.

The levels of a tile are written in words of eight, word ``w`` holding levels
``8w`` to ``8w + 7`` with level ``8w`` in bits 7:0. Word ``w`` is committed
when unit ``8w + 31`` of the tile has passed the trellis. It is taken from the
best node at that point. At a tile's close, every level not yet committed
(at most 32, including a word that would commit at the same unit) is taken
from the best node after the tile's last unit, and written as up to four words
in the following cycles, while the next tile fills its own register exchange.
A last word with fewer than eight levels is padded with zero levels.

A unit held in the exchange during a pause of the input waits for later units,
because flushing on a pause would make the levels depend on input timing.

Tiles and framing
-----------------

Tiles hold 64 to 2048 units in multiples of 64 (whole rows of transform units).
A tile starts with a unit that has `tu_tile_start` set and ends with a unit
that has `tu_last` set. The input stage tracks framing once for all lanes and
sets a sticky status bit for each kind of error, with a fixed outcome.

.. table:: Framing errors

   ================================= ============================================================ ===============
   Case                              Outcome                                                      Status bit
   ================================= ============================================================ ===============
   tile start while a tile is open   the open tile closes before this unit, which starts a tile   ``ERR_START``
   a unit while no tile is open      the unit starts a tile as if it had `tu_tile_start`          ``ERR_ORPHAN``
   2048 units without a last         the 2048th unit closes the tile                              ``ERR_LONG``
   a tile of another length          the tile closes as usual                                     ``ERR_LENGTH``
   ================================= ============================================================ ===============

A tile that closes with ``n`` units holds ``ceil(n / 8)`` words. The last one
is padded with zero levels. ``ERR_LENGTH`` is set for every closed tile whose
length is not a multiple of 64, including the tiles closed by the other three
cases. `tu_last` on a unit that also starts a tile closes a one-unit tile.
`tu_comp` value 3 is taken as V.

Plane banks
-----------

Each lane has two 256 x 64 single-port banks, used by tile parity: the first
tile after a reset goes to bank 0, the next to bank 1 and so on. A bank is
empty, filling, full or being read. A tile claims its bank at its first word
write, about 40 cycles after its first unit, not at its tile start. If that
bank is not empty in any lane, one global hold freezes the write side of all
four lanes (every pipeline stage, the trellis and the commit) and `tu_ready`
falls with it, until the bank is empty in every lane. `tu_ready` is high again
at the second `clk` edge after the one that takes the last beat of the awaited
bank in the last lane to read it. The read streams go on during the hold. A slow coder therefore stalls the input and never loses a
level. A bank is read in half the cycles that it takes to fill, so with a
coder that takes a beat every cycle the hold never fires while each tile holds
at least half the units of the one before it. The tiles of an 8K frame (2,048 units, and the 1,536 and 1,024
units of the last row and column) follow without a gap. A short tile after a
long one (two tiles of 64 units after one of 1,024) finds its bank still being
read and holds the input until the coder has read it.

A full bank is read in address order, each word as four 16-bit beats of two
levels with the lower level in bits 7:0. `rd_X_last` marks the tile's final
beat and the bank is empty once that beat is taken. A full tile of 2048 levels
is read in 1024 cycles by a coder that is always ready.

Tiles shorter than 32 units can close a few cycles apart (framing errors
only). Each lane queues the words of up to four closed tiles behind its drain,
which covers the fastest case (a one-unit tile every cycle, one word each), so
no level is lost and the input is not held.

Throughput
----------

The block accepts one unit per cycle with no gap between the tiles of a
frame. Only these stop it: a reset of `clk`'s domain, the time until the first
configuration word has arrived after that reset, and the bank hold. The 8K60
4:2:0 load uses 84% of this rate.

Latency
-------

The limit is 56 cycles in three forms, for both revisions:

1. from a unit accepted at `tu_valid` and `tu_ready` to the cycle in which the
   bank write of its word is clocked, in a stream with no idle cycles;
2. the same at 84% load with the idle cycles spread through the tile;
3. from a tile's last unit to its bank being full.

Unit ``8w`` of a word waits for 31 later units. In a stream with no idle cycles
this gives 43 cycles from the port to the macro's clock edge in base (port 1,
relay 1, quantizer 3, distortion 2, rate lookup 2, trellis 1, 31 later units,
decision register 1, word register 1), and 44 in final. At 84% load with the
idle cycles spread evenly (an idle cycle wherever the units so far would exceed
84% of the cycles), the 31 later units take at most 37 cycles and the worst
unit sees 49 (50 in final). The drain bounds form 3 at 15 cycles, whatever the
input does after the last unit.

The bound does not hold for every unit. Idle cycles in clusters can push a
unit past 56: a 64-unit tile with 7 to 16 idle cycles among its first 32 units,
in clusters of 1 to 8, reached its first word write 58 cycles after its first
unit in base and 60 in final. A unit followed by a pause of the input waits for
31 later units, so its latency has no bound.

.. table:: Latency in cycles

   ============================================== ==== =====
   Form                                           Base Final
   ============================================== ==== =====
   unit to bank write, no idle cycles             43   44
   unit to bank write, 84% load spread evenly     49   50
   last unit of a tile to bank full               15   16
   last unit of a tile to its first beat on rd_X  19   20
   first unit accepted to its table read          7    8
   ============================================== ==== =====

A change that adds a stage must show the new totals here.

Configuration and frame start
-----------------------------

Software writes the fields (`CONTROL`, `STEP_Y`, `STEP_U`, `STEP_V`,
`DEADZONE`, `LAMBDA`, `DSHIFT`) and then `COMMIT`. A commit copies every field
into the committed word. Only the committed word ever crosses to `clk`, so a
change always crosses whole and fields written after a commit never travel
with it.

The committed word is sent through a transfer register that stays stable until
the `clk` side acknowledges it. A commit during a transfer is sent next, and a
later commit before that replaces it. While neither reset is asserted, a
committed word is held in `clk` within 160 `hclk` cycles of its `COMMIT`. The
`clk` side holds the received word and applies it at the next *frame start*: a
Y tile start that follows a U or V tile, or the first tile after a `clk` reset,
because LCEVC signals step widths once a picture. The frame start takes the
held word when its first unit leaves the port register. A bank hold can keep
it there, so a word captured during the hold is applied to that tile. The
parameters travel with the tile's first unit and each
pipeline stage takes its own copy as that unit passes, so no unit ever mixes
two configurations.

`tu_ready` stays low after a `clk` reset until a word has arrived. The `clk`
side raises a synchronized *word needed* level at its reset and clears it when
it captures a word. The `hclk` side resends the committed word while that level
is set and no transfer is in flight, so a transfer never depends on the parity
of earlier toggles. While its reset is asserted, the `clk` side acknowledges
every transfer without capturing it, so `hclk` keeps resending its committed
word and the first tile after `rst_n` uses the word committed before `rst_n`
rises. An `hclk` reset returns the fields and the committed word
to their defaults and sends the default word once it ends. It reaches the lanes
at a later frame start.

Status returns by the same handshake in the other direction: the count of
applied words, a *held* bit for a received word that waits for its frame start,
the framing error bits and the load error bit of each lane. A status word is
sent when one of these changes and after every capture of a configuration
word. The `clk` side acknowledges a configuration word only after the status
word that shows it held has been taken by `hclk`, so `STATUS.PENDING` never
reads 0 between a commit and its apply. An `hresetn` that lands while `clk`
waits to acknowledge returns the request toggle to its reset value. The
`clk` side then keeps the captured word and does not acknowledge it, and takes
the default word that follows. An `hresetn` with no transfer in flight also
returns the request toggle to low. If the toggle was high, which it is after
an odd number of words sent since the last `hresetn` (resends included), `clk` takes
the change as a request and captures the transfer register again, which still
holds the last word sent, before the default word follows. That word's
parameters are already in use, but it is held and counted like any other word,
so a frame start before the default word arrives applies it again and
advances `STATUS.APPLIED`.

Resets
------

Each domain has a reset synchronizer of three stages. The pin sets the first
two asynchronously and the clock releases them. The third is a plain register
that takes the second, so the domain's reset is asserted and released at a
clock edge. Only the first two stages have an asynchronous input. Everything
else resets synchronously from the third, and each domain's synchronized reset
is ORed into the enable of every clock gate in that domain, so no register
behind a closed gate misses its reset.

`tu_ready`, `rd_X_valid`, `cl_X_ready` and `ahb_hreadyout` fall at the first
edge of their clock after the pin falls (the second, if the pin falls within
the third stage's setup window), driven from the third stage, so the
neighbours sample them as any other output. The logic behind them takes its
reset at the next edge. A transfer at the edge where they fall is therefore
done, and no port accepts a transfer while the logic behind it is in reset. A
unit or length taken at that edge is then emptied by the reset with the rest of
the pipeline. When the pin falls close to a clock edge, the third stage
samples a signal that has just been set, and it has the rest of the cycle less
the output budget to resolve (about 0.55 ns at `tu_ready`).

The data registers of both crossings (the transfer registers and the
registers that capture them) have no reset. They hold their value through a
reset of either side, so a capture that is under way when a reset starts reads
a whole word and never a mix of old and default bits.

.. table:: Reset of one domain alone

   ========== ================================================================================
   Reset      Effect
   ========== ================================================================================
   `rst_n`    empties the pipeline and the banks, drops the rate tables and the held word,
              clears the status counts and error bits, raises word needed; `hclk` goes on and
              resends its committed word
   `hresetn`  returns the fields and the committed word to their defaults and sends the default
              word; `clk` goes on with its configuration until the next frame start
   ========== ================================================================================

Minimum reset lengths are counted in cycles of the domain's own clock, low at
the pin:

* `rst_n`: 16 `clk` cycles. The synchronizer takes 3, the lane reset pipeline 2,
  the clock gates' latch 1 and the longest synchronous clear 1, 7 in all. The
  rest covers the status handshake to `hclk` (two `hclk` synchronizer stages and
  the capture, 3 `hclk` cycles or 7 `clk` cycles) so that a status transfer under
  way when the reset starts has ended before the first status word after it.
* `hresetn`: 8 `hclk` cycles. The synchronizer takes 3, the clock gates' latch 1
  and the clear 1. The rest covers the configuration handshake (two `clk`
  stages and the capture, about 2 `hclk` cycles) so that a capture under way
  ends before the transfer register can be reloaded.

`hresetn` is the reset of the AHB-Lite bus that the slave sits on, so no
master addresses the slave while it is low. After it rises, `ahb_hreadyout` is
low at the first three rising `hclk` edges and, with no transfer held, high at
the fourth (one edge later if `hresetn` rises within the first stage's
recovery window). The bus may
take an address phase at one of those edges where `ahb_hready` comes from
another slave. The slave then holds it, with its data phase extended, and does
it once it is out of reset, as any other transfer: a write lands, a read
returns the register and a bad access gets the ERROR response. The first
address phase is therefore extended and never lost.

Clocks and test
---------------

.. table:: Clocks

   ======= ========= ============ ================= ================
   Clock   Mode      Period (ps)  Setup uncertainty Hold uncertainty
   ======= ========= ============ ================= ================
   `clk`   func      1122         34                8
   `hclk`  func      2000         60                8
   `clk`   shift     10000        34                8
   `hclk`  shift     10000        60                8
   ======= ========= ============ ================= ================

`clk` is 3/8 of the 2,376 MHz 8K60 pixel clock and is timed at the SS corner,
0.63 V, 100 C. Clock gates (`cerise_clock_gate`, the kit's integrated clock
gate with its test enable) sit on the table sets, the lane pipelines, the
register exchange and the register file. Synchronizers are behind
`cerise_sync`. Full scan uses 16 chains on `clk`, four in each lane column, and
one on `hclk`. No chain mixes clocks or ends on a synchronizer's first stage.
In `shift`, `scan_en` opens every clock gate, `scan_mode` bypasses the reset
synchronizers, and both clocks run at 100 MHz. The scan ports stand in the RTL
from the start, with `scan_out` tied low until the chains are stitched.

Port budgets
------------

.. table:: Port delays in func

   ========================== ============ ======================================
   Interface                  Delay        Share of the period
   ========================== ============ ======================================
   Transform input `tu_*`     505 ps       45% of `clk`
   Coder streams `rd_*`       449 ps       40% of `clk`; the coder abuts the block
   Code-length return `cl_*`  449 ps       40% of `clk`
   AHB-Lite `ahb_*`           1.0 ns       50% of `hclk`; the bridge sits across the die
   ========================== ============ ======================================

In `shift` every port has 40% of the 10 ns period. Port delays count from the
mean clock arrival at the registers. Every port is registered at the block's
edge, with the one exception of `ahb_hreadyout`, `tu_ready`, `rd_X_valid` and
`cl_X_ready`, which leave a register through one gate with the synchronized
reset.

Floorplan
---------

The block is a rectangle of about 2.2 to 1 with its long edge south. The lanes
stand as four columns west to east in the coder's order D, V, H, A, so each
lane's banks and read stream sit over its own coder pins. The transform inputs
arrive at the west end in the order A, H, V, D, so the relay stage carries lane
A's coefficient the farthest and lane D's the least.

.. table:: Pin order

   ====== ============================================================================
   Edge   West to east
   ====== ============================================================================
   south  `tu_*` (control, then A, H, V, D), then for each lane D, V, H, A its `rd_X_*`
          and `cl_X_*`, then `ahb_*`
   north  `clk`, `rst_n`, `scan_*`, `hclk`, `hresetn`, in the gaps between the bank pairs
   ====== ============================================================================

Each lane's two macros stand flush with the north edge at the top of its
column, upright, with their pins (all on the west edge, M4) facing a channel
between the pair that leads down into the lane's logic. The trellis sits in the
middle of the column with the rate tables around it, and the quantizer and
distortion below. The AHB slave and the crossing logic sit in the south-east
corner, over their pins. Pins are on M5 and M7, signal routing on M1 to M7,
and M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps
and an M8 and M9 mesh. Static IR drop is judged at 3 mW a macro with feed
points at modeled bump pads on M9 (16 um pads on a 40 um pitch per net) and
must stay within 2% per rail. SLVT cells are at most 28% of the cells.

Utilization is standard-cell area (scan flops in, taps and fill out) over the
core area less the macros and their halos, and a project script measures it.
The outline is sized so that the final netlist fills 55% and the base about
51% on that basis. The tool's own figure counts macros and reads higher.

The outline was set at RTL freeze from the synthesized final netlist
(9,454 um2 of cells with scan flops, 5,618 um2 of macros and 1,815 um2 of
halos): a core of 232.848 by 105.840 um inside a die of 237.168 by 110.160 um
(26,126 um2, 2.15 to 1), in which the final netlist fills 54.9% and the base
51.9%. Both revisions use this outline, pin placement, macro placement and
power grid.

Size
----

.. table:: Planned instances, all four lanes

   ================================================ =========
   Unit                                             Instances
   ================================================ =========
   Rate tables, two sets of 7-bit entries           6,500
   Rate lookup, lambda multipliers, branch metrics  11,000
   Distortion                                       8,000
   Quantizer                                        4,000
   Trellis                                          5,000
   Traceback and level select                       3,600
   Banks, packer and read streams                   2,400
   Input, relay, registers and crossings            2,000
   Clock tree, repair and hold buffers              5,000
   ================================================ =========

This made about 47,500 for base at 32 entries, and the weighting about 3,800
more in final. The first synthesis gave 68,910 cells at 32 entries, with the
lanes at about 16,900 cells each against the 9,500 planned, and each entry
costs about 150 cells a lane rather than 80. `RATE_ENTRIES` is therefore 16,
the least accepted, which comes nearest 50,000: 60,247 cells at synthesis and
60,307 cells with 4,443 taps once placed, before the clock tree. The planned
size is corrected to about 65,000 placed instances in base and 69,000 in
final (4,017 more cells at synthesis). Nothing was padded or cut. The eight
macros are 16.72 um by 42.0 um, 5,618 um2 in all.

The RTL is frozen. A later change needs a reason from a report, a review or a
failing test, and shows it in its record.

Final revision
--------------

All three candidate distortions in every lane are scaled by a 4-bit weight
taken from the A-layer magnitudes of the current and the previous unit of the
same tile (0 before the tile's first unit), and `CONTROL.WEIGHT_EN` enables it.

.. code-block:: text

   act = |A(u)| + |A(u-1)|
   w   = 15 - min(11, act >> 8)         4 .. 15; 8 when WEIGHT_EN is 0
   D'  = min(65535, (D * w) >> 3)       saturated if D was, or if (D * w) >> 3 > 65535

The weight is formed at the relay stage, where all four coefficients are still
together, and travels with each lane's coefficient to its three distortion
paths. With the enable clear, the final revision writes the same levels as the
base.
