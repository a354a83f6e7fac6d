==================================
Edge pulse synthesizer: the design
==================================

The edge pulse synthesizer (EPS) turns a stream of edge descriptors into 16 DAC
samples of 14 bits in every cycle of the 1.0 GHz sample clock, so one block
feeds one 16 GS/s channel of the pattern generator. A descriptor says when an
edge starts (to 1/1024 of a sample), how fast its phase advances, which of 32
stored shapes it follows and which level it ends at. Between the old and the
new level the block evaluates the shape as a piecewise cubic and interpolates,
with exact integer arithmetic that the reference model (``model/eps_model.py``)
reproduces bit for bit.

The block is hierarchical in ASAP7. The top, ``eps_top``, holds five units and
five SRAM macros. Eight identical hardened tiles, ``eps_tile``, each compute two
of the 16 sample lanes. Ports, the descriptor format, the register ring and the
register map are specified in the companion document "EPS interface". This
document describes how the block works and derives its sizes and budgets.

Sizes and budgets below are derived from the first synthesis and placement,
and the last section gives the measured figures with the runs that made them.
The SRAM views are typical only, so figures that rest on them (SRAM timing and
power, and so the top's power and drop) are estimates.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Unit
     - Modules
     - Clock
     - Function
   * - Descriptor FIFO
     - ``eps_desc_fifo``, two ``eps_rf_desc``
     - clk
     - 128 descriptors in two ``fakeregfile_128x64`` (low and high halves), and an
       output queue of registers that holds the head and the next descriptor with
       their start phase, clamped step, first lane and bank already computed
   * - Sequencer
     - ``eps_sequencer``
     - clk
     - 48-bit cycle counter, issue on equality, late drops, bank assignment,
       rule checks, sticky errors and counts
   * - Shape tables
     - ``eps_shape_table``, ``eps_sram_coef``, two ``eps_sram_bp``
     - clk
     - coefficients in one ``fakeram_256x64``, breakpoints in two ``fakeram_32x46``
   * - Shape loader
     - ``eps_shape_loader``
     - clk
     - copies one shape into the free bank of every tile over 8 cycles
   * - Ring interface
     - ``eps_ring_node``, ``eps_reg_bank``
     - ring_clk, clk
     - 8-bit daisy-chained register ring and the registers behind it
   * - Write guard
     - ``eps_write_guard``
     - clk
     - blocks table SRAM writes during and just after scan shift
   * - Tile (8 copies)
     - ``eps_tile``, ``eps_phase``, ``eps_shape_bank``, ``eps_lane``,
       ``eps_horner_step``, ``eps_interp``
     - clk
     - edge setup, phase accumulator, two lanes of partition detect, Horner
       evaluation and interpolation, two shape banks, DAC output register

A descriptor enters on the valid/ready link and is written into the FIFO. When
it reaches the output queue its start phase is precomputed, and when the cycle
counter equals its start cycle the sequencer issues it. The issue register
broadcasts the edge to all eight tiles in one cycle. Each tile keeps its own
copy of the phase accumulator, so the edge data (start phase, step, first
lane, level and bank) crosses the block only once per edge. From the phase,
each lane finds its segment against the breakpoints of the edge's bank,
evaluates the cubic and interpolates between the old and new level. The tile's DAC register drives its 28 bits of ``dac_data``
through one buffer at the top.

Shape changes take a different path. At acceptance, a descriptor whose shape
differs from its predecessor's is given the other bank and its shape number is
queued for the loader. The loader reads the shape from the table SRAMs and
writes it into that bank in every tile while the previous shape is still
playing from the first bank. The register ring loads the tables and reads
status. It runs on its own 100 MHz clock and reaches the sample domain through
four-phase handshakes.


Clocks and resets
=================

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other. A
*cycle* is one period of ``clk``, and cycles are numbered by the value of the
48-bit cycle counter during that period. The counter changes on rising edges
and wraps modulo 2^48.

Both resets are synchronous and active low, ``rst_n`` for the sample domain and
``ring_rst_n`` for the ring domain. No flip-flop uses an asynchronous reset,
because the ASAP7 scan flip-flops have none. All timing below counts rising
edges of ``clk``.

Sample domain
-------------

``rst_n`` is registered once at the top (``reset_q``), and that register resets
all top logic. Each tile registers its ``rst_n`` port once more, so every tile
enters and leaves reset one cycle after the top, all in the same cycle.

Let edge r be the first edge at which ``rst_n`` is sampled low, and edge m the
first edge after it at which ``rst_n`` is sampled high again.

* ``desc_ready`` is a register whose next state sees the raw ``rst_n`` port. It
  is 0 in the cycle that follows edge r and stays 0 up to edge m. No transfer
  happens at an edge where ``rst_n`` is sampled low.
* The top leaves reset at edge m. The counter reads 0 in the cycle after edge m
  (cycle 0), 1 in the next, and so on. ``desc_ready`` is 1 in cycle 0, so the
  first transfer can happen at the end of cycle 0.
* The tiles are in reset from edge r + 1 to edge m + 1. A tile's DAC register is
  cleared at edge r + 2 and stays zero while the tile is in reset. Afterwards the
  lanes output 0 until the first edge after reset owns them.
* The two cycles that begin at edges r and r + 1 still carry the old sample
  stream (the samples of the two cycles that follow the last ones shown before
  the reset). From edge r + 2 on, ``dac_data`` is zero until the first samples of
  the first edge after reset arrive. No sample of an earlier edge appears after
  edge r + 1, whatever the length of the reset.
* Note that for a reset of one cycle (m = r + 1) the counter already reads 0 in
  the second of those two cycles, so ``dac_data`` shows an old sample in cycle 0.
  For any longer reset, ``dac_data`` is zero from cycle 0 on.

The reset empties the FIFO, the output queue and the shape-change queue, clears
the counter, the bank assignment, the tiles' bank valid bits, the levels (the
old level of the first edge after reset is 0), the sticky error bits and the
counts. The table SRAMs keep their contents. The ring node keeps running, and a
ring access to the sample domain during the reset is answered with status RESET
and never hangs.

Ring domain
-----------

While ``ring_rst_n`` is sampled low, the node's parser is cleared and its forward
pipeline outputs 0 (``ring_out_frame`` low, ``ring_out_data`` zero), so frames in
flight through the node are lost. After release the node forwards bytes again
but parses nothing until the next frame start (a rising ``ring_in_frame``).
Edges keep running during a ring reset. A write whose request the sample side
has already seen completes, because the sample side copies address and data in
the cycle it sees the request. In release 1.1 an access that has not finished
when the request falls returns to idle without raising the acknowledge, and the
node starts no new access before the sample side is idle again (section Ring
handshake).

After a sample reset, the sample side ignores a request that was already high
and waits for it to fall, so a request left over from before the reset is never
served twice. The ring side learns that the sample domain cannot serve through
the bank's registered ``in_reset`` level, which covers the reset and that wait,
and answers RESET without raising a request. In release 1.0.1 the node
synchronizes ``reset_q`` itself.

Ring handshake
--------------

The ring node and the register bank (``eps_reg_bank``) pass one access at a
time through a four-phase handshake. The node holds the command stable and
raises ``request``. The bank copies the command in the cycle in which it sees
the synchronized request, carries out the access (a table access waits for its
grant), and raises ``acknowledge`` with the response held until the request
falls. Only the levels below cross the clock boundary through two-flop
synchronizers, and the command and the response are held stable while they are
read. Every synchronizer resets to 1. In the node this means that after a ring
reset the sample side counts as in reset and busy, and the acknowledge as high,
until the real levels have come through.

.. list-table:: Handshake levels between the two domains
   :header-rows: 1
   :widths: 20 16 24 40

   * - Net in ``eps_top``
     - Direction
     - Synchronizer
     - Meaning
   * - ``request``
     - node to bank
     - ``u_request_sync``
     - an access is asked for, the command is held
   * - ``acknowledge``
     - bank to node
     - ``u_acknowledge_sync``
     - the access is done, ``response_data`` and ``response_address_error``
       are held
   * - ``bank_busy``
     - bank to node (``sample_busy``)
     - ``u_sample_busy_sync``
     - the bank is in any state but IDLE (resets to 1)
   * - ``bank_in_reset``
     - bank to node (``sample_reset``)
     - ``u_sample_reset_sync``
     - high from a sample reset until the bank, in WAIT_RELEASE, has seen the
       request low (resets to 1)

``busy``, ``in_reset`` and ``acknowledge`` are registers of the bank, so no
glitch of the state logic crosses. Their values in each state of the bank:

.. list-table:: Register bank states
   :header-rows: 1
   :widths: 16 8 10 12 54

   * - State
     - busy
     - in_reset
     - acknowledge
     - Left when
   * - WAIT_RELEASE
     - 1
     - 1
     - 0
     - the synchronized request is low, to IDLE. Entered by a sample reset
   * - IDLE
     - 0
     - 0
     - 0
     - the synchronized request is high, to EXECUTE, and the command is copied
   * - EXECUTE
     - 1
     - 0
     - 0
     - the access needs no table (a register or an unmapped address), or a
       table write is granted, to RESPOND. A granted table read goes to
       TABLE_DATA
   * - TABLE_DATA
     - 1
     - 0
     - 0
     - after one cycle, to RESPOND
   * - RESPOND
     - 1
     - 0
     - 1
     - the synchronized request is low, to IDLE

At the end of an access the acknowledge follows the synchronized request. If
the request has already fallen (a ring reset in mid-access), the bank goes from
EXECUTE or TABLE_DATA straight to IDLE, with the access done and no pulse on
``acknowledge``. The request cannot rise again before that, because the node
waits for ``busy`` to fall. A ring reset, or a ``clk`` that stops in mid-access
and runs again, therefore never meets a new request with an old acknowledge.

The node has three states (RELEASE, IDLE and REQUEST) and starts a request only
in IDLE, when the synchronized ``in_reset``, ``busy`` and ``acknowledge`` are
all low. With ``in_reset`` high the waiting access is refused with RESET. While
the bank is busy, or ``clk`` is stopped, the access simply waits. An access
still waiting when a newer frame for this node is taken is given up before it
starts, so the node never hangs on the ring. Once started, the handshake ends
only when the synchronized acknowledge is high (status OK, or ADDRESS from
``response_address_error``) or the synchronized ``in_reset`` is high (status
RESET). The node then drops ``request`` and waits in RELEASE for the
acknowledge to fall. A frame whose result bytes leave before its access has
finished answers BUSY (its slot is not valid), and the late result is dropped.
This includes every further frame whose result bytes leave while the sample
side is still busy with an earlier access.

Because ``in_reset`` is registered and held until the request falls, the node
cannot miss a sample reset that meets a running handshake. For example, with
the node in REQUEST and the bank in EXECUTE, a reset of one ``clk`` cycle makes
``reset_q`` high for 1 ns, which a ``ring_clk`` synchronizer sees only if one
of its edges falls in that nanosecond. The bank goes to WAIT_RELEASE and holds
``in_reset`` high until the node has seen it and dropped the request. A reset
that meets no handshake can be over before the node sees it. That is harmless,
because a request that rises before the bank has left WAIT_RELEASE keeps
``in_reset`` high until the node has seen it.

A result is written to its slot only if the slot has not passed to a newer
taken frame, including a frame that takes it in the same ``ring_clk`` cycle
(``result_live``). Without this an
access could finish in exactly the cycle in which the frame after next takes
the same slot, and that frame would leave with the old result and status OK.

Release 1.1 changes only this handshake, in ``eps_ring_node``,
``eps_reg_bank`` and the nets between them in ``eps_top``. No port, clock, pin
or tile changes. Its RTL is a patch under ``eco/``, applied to a copy of the
released RTL, and the change is taken into the routed top as an ECO. Make still
builds release 1.0.1 from the released RTL.

Release 1.0.1 differs as follows. The node synchronizes ``reset_q`` in place of
``in_reset`` and has no ``busy`` input, so it starts whenever it is idle and
the sample domain is not in reset. It gives up a started access after 15
``ring_clk`` cycles in REQUEST, drops ``request`` and returns to idle, while the
bank still completes the copied access and raises ``acknowledge`` at its end
whatever the request does. The next access then takes that late acknowledge,
so a write can be answered OK and not be done (EPS integration notes, section
Ring handshake in release 1.1). The check of ``result_live`` is new as well, because the
time-out kept that race out of reach.


Sample arithmetic
=================

Every operation below is exact integer arithmetic. ``>>>`` is an arithmetic
shift right (floor division by a power of two) and every product is kept at full
width. The scales follow the integer piecewise-polynomial scheme of the slides
"PACE-lite: Compact and Efficient Piecewise Polynomial Approximation for
Transformer Nonlinearity Acceleration" (sections "iPwPA: Integer datapath for
polynomial evaluation" and "iPwPA: Single partition polynomial fit"). The input
x is scaled by 2^12, the output y and the coefficients by 2^14, and each Horner
product is scaled back by 2^-12, so the polynomial is evaluated on integers
exactly as the slides describe.

Phase
-----

The descriptor gives the start cycle C, the sample offset s (0..15), the
sub-sample fraction f (in 1/1024 sample) and the step D (unsigned 32 bits, phase
per sample, where a phase of 2^32 is the end of the edge).

The step is clamped to D' = min(D, 2^28), so an edge lasts at least 16 samples.
A step above 2^28 sets the sticky error STEP. A step of 0 is legal, and such an
edge never finishes but is ended by the next edge.

With q = 1024 s + f (14 bits), the start phase is

    P0 = -((q * D') >> 10)

a 14 by 29 bit unsigned product, floored and negated, in the range (-2^32, 0].
P0 is the phase of lane 0 in cycle C. Lane k of cycle c (global sample
16c + k) has the phase

    p = P0 + (16 (c - C) + k) * D'

which equals (16 (c - C) + k - s) D' - floor(f D' / 1024).

Ownership
---------

The edge issued in cycle C owns lane k of cycle C if k >= s_first, where
s_first = s + (f != 0), and it owns every lane of every later cycle until the
next edge takes over in the same way. Lanes of cycle C below s_first belong to
the previous edge. When s = 15 and f > 0, s_first is 16 and the edge owns no
lane of its start cycle. Before the first edge after reset every lane outputs 0.

An owned lane never has a negative phase. For k >= s_first and f > 0 we have
(k - s) D' >= D', while floor(f D' / 1024) < D'.

The rule matters when an edge ends inside a sample. Take edge A with C = 100,
s = 0, f = 512, D = 2^28 and edge B with C = 101 and the same offset and
fraction. A's last sample, 1616 (cycle 101, lane 0), has phase
2^32 - 2^27. B's phase there would be -2^27, so B starts at lane 1 and sample
1616 belongs to A. With a linear full-scale shape and levels 0 to 8000 for A,
lane 0 of cycle 101 reads 7750.

An edge may also be cut short. If the next edge starts while the phase is still
below 2^32, the next edge takes over its lanes and starts from the old edge's
target level, not from the value reached.

Partition and Horner evaluation
-------------------------------

For an owned lane with phase p below 2^32, x = p[31:20] (12 bits, unsigned).
The segment index g is the number of breakpoints bp[i], i = 0 .. SEGMENTS-2,
with x >= bp[i]. The rule holds for breakpoints in any order, and repeated
breakpoints simply leave a segment empty. The coefficients a3, a2, a1, a0 of
segment g are signed 16-bit numbers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Range
     - Width
   * - h1 = ((a3 * x) >>> 12) + a2
     - -65528 .. 65526
     - 17 bits signed
   * - h2 = ((h1 * x) >>> 12) + a1
     - -98281 .. 98277
     - 18 bits signed
   * - y = ((h2 * x) >>> 12) + a0
     - -131026 .. 131020
     - 19 bits signed (18 suffice)

A value of 1.0 is 2^14 for y and the coefficients, and 2^12 for x. So a linear
full-scale shape has a1 = 16384 and y = 4x, and the largest coefficient is just
under 2.0.

Interpolation
-------------

With O the old level (the previous edge's target, or 0 for the first edge after
reset) and N the edge's own target, an owned lane outputs

* N if p >= 2^32,
* otherwise saturate(O + (((N - O) * y + 2^13) >>> 14)) to [-8192, 8191].

The addition of 2^13 before the shift rounds half up, so 2.5 becomes 3 and
-2.5 becomes -2. N - O needs 15 bits, the product fits 32 bits signed and the
sum before saturation 19 bits.

If the bank of the edge was not valid when the lane read its breakpoints, the
lane outputs O while p < 2^32. This can only happen when the input rules are
broken.

Worked example
--------------

An edge has C = 100, s = 5, f = 300, D = 67,121,209 (just over 2^26), shape
with uniform breakpoints 512, 1024, ..., 3584 and every segment (a3, a2, a1, a0)
= (-31130, 16384, 31130, 0), old level -2000 and target 6000. This is the
overshooting shape of the test vectors.

1. q = 5 * 1024 + 300 = 5420, and q D' = 363,796,952,780. Shifted right by 10
   this is 355,270,461, so P0 = -355,270,461.
2. s_first = 6, so lanes 6 to 15 of cycle 100 belong to the edge.
3. Lane 9 of cycle 102 is 41 samples after lane 0 of cycle 100, so
   p = -355,270,461 + 41 * 67,121,209 = 2,396,699,108 and x = p >> 20 = 2285.
4. 2285 is at or above four breakpoints, so g = 4.
5. a3 x = -71,132,050, shifted gives -17,367, and h1 = -983.
   h1 x = -2,246,155, shifted gives -549, and h2 = 30,581.
   h2 x = 69,877,585, shifted gives 17,059, and y = 17,059 (1.041).
6. (6000 - (-2000)) * 17,059 + 8192 = 136,480,192, shifted by 14 gives 8330,
   and the lane outputs -2000 + 8330 = 6330, above the target because the shape
   overshoots. With an old level of -8000 and a target of 8000 the same lane
   would saturate at 8191.


Pipeline and fixed latency
==========================

The fixed latency from issue to the DAC bus is L = 17 cycles, within the limit
of 21. ``dac_data`` in the cycle in which the counter reads c + L carries the
samples of cycle c, lane k being global sample 16c + k. It holds for every
edge, and the model and testbench take it from the package constant
``LATENCY``.

The table gives the planned split. A row names the cycle, counted from issue,
in which a stage's output register holds its result. The tile may move stages
internally as long as L does not change and the bank reads keep the timing
given in section Shape banks and the loader. The four spare cycles below the
limit of 21 are kept for placed timing (a second broadcast stage or deeper
multipliers).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Cycle
     - Level
     - Stage
   * - 0
     - top
     - issue register (start phase, clamped step, first lane, level and bank were
       computed while the edge waited in the queue)
   * - 1
     - tile
     - tile input register, after one cycle of broadcast wire
   * - 2
     - tile
     - edge setup: lane start phases from the tile index, levels, bank select
   * - 3
     - tile
     - phase accumulator (the single-cycle loop)
   * - 4
     - tile
     - lane phases, breakpoint and valid-bit read
   * - 5
     - tile
     - partition detect, segment index, coefficient read
   * - 6
     - tile
     - coefficient select
   * - 7 to 8
     - tile
     - Horner step 1
   * - 9 to 10
     - tile
     - Horner step 2
   * - 11 to 12
     - tile
     - Horner step 3
   * - 13 to 15
     - tile
     - interpolation multiply (N - O) * y
   * - 16
     - tile
     - round half up, saturate
   * - 17
     - tile
     - DAC output register, to the port through one top-level buffer

The accumulator loop is the critical path of the block. It is a 35-bit signed
add of 16 D', an end-of-edge detect and a three-way select among advance, hold
(once both lanes of the tile are at or past 2^32) and reload with the next edge.
Its register drives only the loop. A second copy drives the lane adders and the
partition detectors, and synthesis is told to keep both.


Descriptor path
===============

Descriptors are accepted into the FIFO at up to one per cycle and issue at up
to one per cycle, so back-to-back edges every cycle are sustained. The output
queue computes P0 with a pipelined 14 by 29 bit multiply while a descriptor
waits behind the head.

In the cycle in which the counter equals the head's start cycle, the edge issues
and the ISSUED count increases. A head whose start has passed (signed 48-bit
difference C - counter below 0) is dropped without issuing. It increases the
DROPPED count and sets the sticky error LATE. The head issues or drops one
descriptor per cycle. An edge leaves the head in the cycle before its start
cycle, when the issue register is loaded, so t = C - 1 for an issued
predecessor below, and a descriptor behind an edge that starts in cycle C can
be dropped from cycle C on.

A descriptor accepted in cycle a reaches the head and is compared no later than
cycle max(a + 8, t + 1), where t is the cycle in which its predecessor left the
head (issued or dropped), and never before a + 1. So a descriptor issues on time
when C >= a + 8 (``LEAD_MIN``) and the descriptors ahead of it leave in time. It
is dropped for certain when C <= a or when C is not after the start cycle of an
issued predecessor. Between these bounds the outcome depends on the queue's
timing and is not specified. The model's ``classify`` command applies exactly
these bounds.

When the FIFO or the shape-change queue is full, ``desc_ready`` holds the
sender back (EPS interface, section Descriptor link).


Shape banks and the loader
==========================

Banks and bank assignment
-------------------------

Each tile has two banks. A bank holds SEGMENTS coefficient words (64 bits,
{a3, a2, a1, a0}), SEGMENTS - 1 breakpoints and a valid bit. SEGMENTS is 8 (the
package allows 6 to 8), and coefficient words are addressed shape * 8 + segment
whatever SEGMENTS is.

The bank of a descriptor is decided at acceptance, in stream order. A descriptor
is a *shape change* if it is the first accepted after reset or if its shape
differs from that of the previously accepted descriptor, dropped ones included.
A shape change takes the other bank than its predecessor, and any other
descriptor takes its predecessor's bank. The first shape change after reset
takes bank 0. The bank travels with the descriptor in its reserved bits.

Every shape change pushes its shape number into the shape-change queue (16
entries). An entry leaves the queue when its load starts (in release 1.3 and
from release 2.1 on also when it is passed over), so STATUS bits 12:8 count the changes whose load has
not started, and ``desc_ready`` is 0 while 16 of them wait. That only happens when the sender is more than 16 shape changes ahead, which
at the spacing of 12 cycles is at least 192 cycles of lead.

Loading
-------

The loader serves the queue in order, one shape at a time. A load takes 8
cycles. The first word carries segment 0 together with the 84-bit breakpoint
vector (which comes from the two breakpoint SRAMs in the same cycle), and the
other seven carry segments 1 to 7. It reads the coefficient SRAM and both
breakpoint SRAMs and broadcasts each word to all tiles.

Inside a tile (cycles counted from the cycle e in which ``edge_valid`` is at
the tile port, which is the start cycle C):

* The lanes of cycle C, the new edge's and the previous edge's alike, read the
  breakpoints in cycle e + 4 and the coefficients and the valid bit in e + 5,
  and the lanes of every later cycle c do the same in c + 4 and c + 5.
* A bank write with ``load_valid`` at the tile port in cycle w is seen by reads
  from cycle w + 2 on.
* The write of segment 0 clears the bank's valid bit and the write of segment
  SEGMENTS-1 sets it.

Write window
------------

Let shape change k issue in cycle e_k, and let change k + 1 go into bank b, the
bank that change k - 1 and its same-shape followers used. Bank b is read for the
last time by the lanes of cycle e_k that still belong to the old edge, and
their coefficient read is in e_k + 5. Change k + 1 reads its valid bit and
coefficients first in e_(k+1) + 5. Therefore the load of change k + 1 must put

* its first word at the tile port no earlier than e_k + 4, and
* its last word (segment SEGMENTS-1) at the tile port no later than
  e_(k+1) + 3.

For example, with changes issuing at 100 and 112 the eight words may occupy the
tile port in any eight consecutive cycles from 104 to 115. The loader starts a
load when the previous change has retired (issued or dropped) and the first
bound is met, as early as both allow. The first change after reset may load at
once. An entry is usable by the loader two cycles after acceptance.

.. list-table:: Loader timing of the RTL
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - launch cycle u of the load of change k + 1
     - max(a + 2, e_k + 1, previous launch + SEGMENTS), where a is the
       acceptance cycle of change k + 1; a dropped change k in cycle x gives
       x + 1 in place of e_k + 1
   * - SRAM reads
     - u + 1 to u + 8
   * - tile port cycles of the eight words
     - u + 3 to u + 10, so e_k + 4 to e_k + 11 after a retire, and a + 5 to
       a + 12 after a late acceptance
   * - margin to e_(k+1) + 3 at a spacing of 12 cycles
     - 4 cycles
   * - margin for a change accepted exactly 12 cycles ahead
     - 3 cycles (last word at a + 12, deadline a + 15)

Input rules
-----------

Two rules about shape changes keep every edge on its own shape.

* A shape change must be accepted at least 12 cycles before its start
  (C >= a + 12). The sequencer checks this at acceptance and sets LEAD when it
  is broken.
* Successive shape changes must start at least 12 cycles apart
  (``SPACING_MIN``). Same-shape edges may follow each other every cycle. The
  sequencer sets SPACING when a shape change issues less than 12 cycles after
  the last shape change that issued.

Start cycles must also increase in stream order (section Errors).

The spacing rule exists because there is one loader and only two banks, and a
load takes 8 cycles. The load of change k + 1 goes into the bank that is still
read in the start cycle of change k, so its first word can reach the tiles only
at e_k + 4, and its last word then arrives at e_k + 11, which must be at the
tile port by e_(k+1) + 3. A loader that starts exactly on time would therefore
need 8 cycles between changes. We use 12, the lead that the requirements give a
shape change, which leaves 4 cycles of margin. Two changes one cycle apart would need
a third bank or a loader that writes a whole shape in one cycle. The rule
concerns only the spacing of shape changes. A change right behind a same-shape
edge is fine, because the load waits for the previous change, not for the
previous edge.

With both rules met every edge plays its own shape. This includes a same-shape
edge right after a shape change, a shape change right behind a same-shape edge
while the other bank is idle, the first edge after reset with shape 0 or any
other shape, and a change that lands in the bank whose old edge is still
ramping in the start cycle of the next edge. When a rule is broken the edge
still issues on time, but the samples of that edge and of the edges after it
are not specified until the loader has caught up, which it does by the second
following shape change that meets both rules. They are never unknown.
Releases 1.0.1, 1.1 and 1.2 miss this bound after several broken rules in a
row (section Release 1.3: the loader's catch-up), and after a dropped shape
change no general bound is given (section Release 2.1: dropped shape changes).

Table rewrites
--------------

The loader has priority over the ring on the table SRAMs. A load holds them for
all of its 8 cycles, and a ring access that meets it waits until the load is
done. A ring write to the shape being loaded therefore reaches the table but not
that bank, and it takes effect at the next load of that shape. A shape that is
in use changes only when it is loaded again, and same-shape edges never reload,
so the sender has to change to another shape and back to see a rewrite.


Errors
======

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Effect
     - Report
   * - Start cycle already passed when the descriptor reaches the head
     - dropped, never issues, still counts as a retired shape change
     - LATE, DROPPED + 1
   * - Start at or before the start of an earlier descriptor that issued
       (overlap, out of order)
     - the later one reaches the head after the earlier one left, so it is
       dropped as late
     - LATE, DROPPED + 1
   * - Shape change accepted less than 12 cycles ahead
     - issues on time, samples not specified until the loader catches up
     - LEAD, at acceptance
   * - Shape changes less than 12 cycles apart
     - issues on time, samples not specified until the loader catches up
     - SPACING, at issue
   * - D > 2^28 (edge under 16 samples)
     - plays with D' = 2^28
     - STEP, at acceptance, also when the descriptor is later dropped
   * - D = 0
     - holds its first phase until the next edge
     - none
   * - Counter wrap
     - compares are modulo 2^48, so a start more than 2^47 cycles ahead looks
       late and is dropped
     - LATE, DROPPED + 1
   * - FIFO or shape-change queue full
     - ``desc_ready`` low, the sender holds the descriptor
     - none

The error bits are sticky and are cleared by writing 1 to them (register
ERRORS) or by a sample reset. An error that occurs in the cycle of a clearing
write stays set.


Scan and the SRAM write guard
=============================

The design has five scan chains. Chains 0 to 3 hold the ``clk`` flip-flops.
Each runs from ``scan_in[k]`` through tiles 0 to 7 (four chains a tile) and the
top's own ``clk`` flip-flops to ``scan_out[k]``. Chain 4 holds the ``ring_clk``
flip-flops. The tile RTL ties ``scan_out`` low, and the layout's scan scripts
replace the flip-flops by scan flip-flops and stitch the chains. No chain ends
on the first stage of a synchronizer. Scan shift runs every clock at 100 MHz.

During shift every scan flip-flop takes arbitrary values, including those that
request a table write, so the first clocks after shift could overwrite the
shape tables. The write guard prevents this. It is a counter of three
non-scan flip-flops in its own module ``eps_write_guard``, so the scan scripts
can leave it out by name. ``scan_en`` or ``reset_q`` sets it to 3, and it counts
down to 0 in the following cycles. While ``scan_en`` is high or the counter is
not 0, no write reaches the three table SRAMs. After ``scan_en`` falls the
guard covers three cycles. By then ``reset_q`` has taken the value of the held
``rst_n`` and the top logic is cleared, which is why the integration notes
require both resets to be held low from before ``scan_en`` falls until both
domains are cleared. A ring write that meets the guard in functional operation
(the first three cycles after a sample reset) waits until the guard ends and is
not lost.

The descriptor FIFO is not under the counter, and its writes are not
blocked during shift either. The reset held after shift empties it and
discards whatever was written, and a descriptor accepted in cycle 0 must be
stored. SRAM reads are harmless during shift, and the table contents survive
a scan test.


Sizes and margins
=================

Area
----

The plan sized the block at about 0.12 um2 a cell, 24,000 cells a tile and
14,000 at the top. The first synthesis replaced that estimate, and the
outline below is derived from its areas. A tile holds 3,529 flip-flops, close
to the plan's 3,300, but the logic between them is smaller than estimated, so
the block comes out at about half the planned cell count (run record "Size
and the number of segments"). SEGMENTS stays at 8, the largest value the
requirements accept.

.. list-table:: Areas at the first synthesis (flip-flops counted at their scan twin's size)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Cell area
     - Utilization
     - Region area
   * - Tile (11,405 cells)
     - 2,176 um2
     - 58 %
     - 3,775 um2 core
   * - Central region (7,838 cells and 5 SRAMs)
     - 1,318 + 1,400 um2
     - 52 %
     - 5,228 um2

.. list-table:: SRAM macros (typical views, so timing and power are estimates)
   :header-rows: 1
   :widths: 30 10 25 15 20

   * - Macro
     - Count
     - Size
     - Area each
     - Power each
   * - ``fakeram_256x64``
     - 1
     - 16.72 x 42.0 um
     - 702.2 um2
     - 3.5 mW
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6 um
     - 280.9 um2
     - 2.5 mW
   * - ``fakeram_32x46``
     - 2
     - 6.08 x 11.2 um
     - 68.1 um2
     - 1.2 mW

The five macros take 1,400 um2 and 10.9 mW. Top utilization is measured over
the central region only, where the top's logic and SRAMs are placed.

Outline
-------

The outline is fixed at RTL freeze as follows. The tile's core holds its cells
at 58 %, with its height chosen so that the row of eight tiles and the central
region come to about 6:1. The central region takes the top's cells and the
SRAMs at 52 % over the full die height. Widths are multiples of 0.432 um (the
least common multiple of the site width and the M5 track pitch), so every tile
copy keeps its pins and rails on the top's grid, and heights are multiples of
2.16 um for the rows and M4 tracks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Derivation
   * - Tile core
     - 51.408 x 73.44 um
     - 2,176 um2 / 0.58 at the chosen height
   * - Tile die
     - 53.568 x 75.6 um (4,049.7 um2)
     - core plus 1.08 um margins
   * - North and south strips
     - 4.32 um each
     - repeaters; DAC buffers and the clock trunk
   * - Die height
     - 84.24 um
     - 4.32 + 75.6 + 4.32
   * - Central region
     - 62.208 x 84.24 um (5,240 um2)
     - 5,228 um2 / 84.24 um, on 0.432 um
   * - Tile pitch and channel
     - 55.728 um, 2.16 um
     - tile width plus a 2.16 um plain channel
   * - Die
     - 508.032 x 84.24 um (42,796.6 um2)
     - 2 x 2.16 + 8 x 53.568 + 6 x 2.16 + 62.208
   * - Aspect
     - 6.03
     - 508.032 / 84.24

The specification's limits hold both die areas as sign-off goals, at most
4,049.75 um2 for the tile and 42,796.7 um2 for the top, so a layout that grows
past this outline fails sign-off.

The tile stands at x = 2.16 + 55.728 t for t = 0 to 3 and at
x = 285.12 + 55.728 (t - 4) for t = 4 to 7, all at y = 4.32 um. The top's
rows and power grid stop 0.54 um (two rows) inside its north and south edges
and 0.432 um inside its west and east edges, so that no rail, via or cell
shape reaches past the outline. The tile's core already has 1.08 um margins.

The 58 % and 52 % are held at synthesis, where they size the outline. The
tile's core and the central region are chosen so that the synthesized cells,
with every flip-flop counted at its scan twin's size, fill them to those
shares. The floorplan check (``make check-floorplan-tile`` and
``check-floorplan-top``) then holds the placed layout within 5 points of each
target. It sums the area of every cell inside the tile's core or the central
region (taps, repair buffers and SRAMs included, tiles left out) and divides
by the region's area. The clock tree and the hold buffers (1,045 in a tile,
1,109 at the top, most of them on scan and SRAM input paths) come after the
sizing, so the later figures stand above the targets. They are reported
there, not bounded.

.. list-table:: Utilization by stage (build of commit 9a67084, stage reports)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Tile core
     - Central region
     - Source
   * - Synthesis (sizing)
     - 57.6 %
     - 52.0 %
     - areas at the first synthesis above
   * - Placement
     - 60.1 %
     - 54.5 %
     - floorplan check on ``3_place``
   * - Clock tree
     - 62.8 %
     - 56.8 %
     - ``4_cts`` reports
   * - Detailed route
     - 63.3 %
     - 56.8 %
     - ``5_2_route`` and ``5_1_grt`` reports
   * - Final, fillers left out
     - 63.3 %
     - 56.8 %
     - ``final`` reports

The broadcast from the issue register to the far end of tile 0 or tile 7 runs
about 250 um over the tiles on M6 and M7, with repeaters in the north strip.

Clock
-----

The insertion limit is 595 ps and the skew limit 100 ps across both levels.
The trunk in the south strip brings the clock to the eight tile pins and the
central tap in 113 to 124 ps at SS (227 to 231 um of wire each), and the tile's
own tree adds about 170 ps. Registers on port paths sit within 50 ps of their
level's mean arrival by the plan, and within 30 ps by the sign-off's rule for
ASAP7.

Port budgets count from the mean clock arrival at the registers of a level
(``at_mean_arrival`` in the constraints), so the insertion delay does not eat
into them. The DAC output budget of 400 ps therefore leaves the DAC register
600 ps for its clock-to-output, the tile's output wire and the top's buffer.

Port budgets
------------

The top's budgets come from the requirements: the descriptor link and
``rst_n`` 500 ps each way, the DAC bus an output delay of 400 ps, the ring
ports 4.0 ns, and in scan shift every port 4.0 ns at 100 MHz. The
specification sets no budget for the scan ports in the functional mode, where
``scan_en`` is held low; they take the descriptor link's 500 ps.

The tile's budgets are derived from the top's:

* Inputs (``edge_*``, ``load_*``, ``rst_n``, ``tile_index``) are launched by top
  registers. Their clock-to-output (about 60 ps), up to 150 ps of buffered M6
  and M7 wire, 10 ps of derate and 75 ps of skew between the levels give an
  input delay of 300 ps (minimum 30 ps).
* Outputs (``dac_lanes``) go to the DAC port through one top buffer: the DAC's
  400 ps, 25 ps for the buffer and 75 ps of skew give an output delay of
  500 ps.
* In scan shift every tile port has 4.0 ns.

IR drop and power
-----------------

The static IR-drop limit of 3 % per rail is shared as 0.5 % inside a tile and
2.5 % at the top, because the drops of the two levels add. A tile's grid is
M1 and M2 rails with M5 straps every 5.4 um, which are also its power pins.
M4 runs only as a ring along the north and south core edges, because M4
straps over the rows cut the via stacks from the rails to M5. The top joins the
tiles' M5 pins with M6 and M7 straps, and a 1.6 um M8 and M9 mesh at 6.25 um
pitch is fed from 16 um bump pads at 50 um pitch, VDD and VSS alternating, at
points along the M9 straps under each pad.

.. list-table:: Power and drop on the sustained workload (TT, sign-off runs of the final layouts)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Power
     - Drop, VDD
     - Drop, VSS
   * - Tile
     - 4.57 mW
     - 0.26 % (1.8 mV)
     - 0.26 % (1.8 mV)
   * - Top, with the tiles and SRAMs as stated by their views
     - 70.8 mW: 36.6 mW in the eight tiles, 30.4 mW in the SRAMs (their Liberty power and the specification's figures) and 3.8 mW in the top's own cells
     - 2.21 % (15.5 mV)
     - 1.29 % (9.0 mV)

The SRAMs count with the power of the specification and the tiles with their
own run's power, so the top's figures are estimates. The plan's first estimate
of 65 mW for the block is replaced by these figures.


Floorplan
=========

The long edge runs east to west. Eight tiles stand in one row, four west and
four east of the central region, tile 0 at the west end. The tiles are
identical and not mirrored. Channels between regions are plain, at most 10 um
wide, and hold only repeaters, port buffers and the clock trunk.

* Tile pins: broadcast inputs, ``rst_n``, ``tile_index`` and ``scan_en`` on the
  north edge, the 28 ``dac_lanes`` pins on the south edge above their
  ``dac_data`` ports, the clock pin at the middle of the south edge. Chain k's
  ``scan_in`` and ``scan_out`` are on the north edge above the k-th quarter of
  the tile, so each chain leaves toward the next tile along the north strip.
* Top pins: descriptor link, ``rst_n``, ring and scan on the north edge near the
  centre, facing the sequencer neighbour. ``clk`` at the centre of the south
  edge, and ``dac_data`` bits 28t to 28t + 27 under tile t.
* Central region: the FIFO register files and the sequencer by the north pins,
  the coefficient SRAM beside the FIFO pair, the breakpoint SRAMs and the loader
  below, and the ring node at the north edge. SRAM pins face the logic that uses
  them.
* North strip: repeaters of the broadcast, whose wires run over the tiles on M6
  and M7.
* South strip: DAC output buffers and the clock trunk, a balanced
  one-dimensional H-tree placed by script that feeds the eight tile clock pins
  and the central tree with equal wire length. The tree builder works only below
  the trunk taps, and SRAM clock pins hang on the register tree.
* SRAMs are placed in R0 or MY only. Turned by 90 degrees, their M4 pins and
  supply stripes would run along M5.
* Layers: tiles use M1 to M5 (M1 and M2 rails, M5 straps that are also the
  power pins, and an M4 ring along the north and south core edges). The top
  routes signals on M2 to M7, and M8 and M9 carry the power mesh, fed from bump
  pads along the M9 straps. M6 and M7 straps join the mesh to the tiles' M5
  pins and the central rows.


Release 1.1 ECO
===============

Release 1.1 takes the ring handshake into the routed top of release 1.0.1 as
a functional ECO, so the tiles, the floorplan, the clock trees and every start
cell stay where they are. The start is the routed top before fill
(``5_3_eco``), which make rebuilds from the frozen files. Its DEF must match
the fingerprint in ``eco/ring_handshake/start.fingerprint`` (cells and places,
pins, nets and wires, supplies, rows and tracks), so a changed frozen file or a
run that does not repeat stops the ECO before it starts.

The patched RTL is synthesized with the frozen script and settings of the top.
For each endpoint of the top (register D and clock pins, clock-gate enables,
macro and tile inputs, output ports) the fan-in cone in the released netlist is
compared with the one in the patched netlist over the same cut points (register
outputs, ports, macro and tile pins), by 4,096 random patterns and then by
structure, by every input combination up to 16 inputs, or by a solver. A changed
cone is copied into the database from the patched netlist, reusing any net of
the layout that already has the function, and its endpoint is rewired at the
head of its hold or port buffers. Cells that then drive nothing are removed
until none is left.

The plan, from that comparison of the two synthesized netlists before any
placement:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Plan
   * - Endpoints compared, changed
     - 7,044, of which 19 changed: the hold and slot clock-gate enables,
       ``acknowledge``, ``state[0]`` and ``state[2]`` of the bank, and
       ``active_live``, ``active_slot``, ``pending``, ``request``,
       ``slot_status``, ``slot_valid``, ``state`` and the first stage of
       ``u_sample_reset_sync`` in the node
   * - Registers added, removed
     - 4 (``busy``, ``in_reset``, both stages of ``u_sample_busy_sync``), 4
       (``timer[3:0]``)
   * - Cells added
     - 79: 75 logic cells (21 of them inverters) and 4 flip-flops
   * - Cells removed
     - 85: 68 logic cells, 13 buffers and the 4 flip-flops of ``timer``
   * - Cells moved or resized
     - none
   * - Nets
     - 79 created, 78 with changed pins, 77 removed, so about 160 routed again,
       and up to twice as many counting neighbours that the router rips up

The new flip-flops ``busy`` and ``in_reset`` become scan flip-flops in the
``clk`` chain that runs nearest (chain 2), and the second stage of
``u_sample_busy_sync`` joins the ``ring_clk`` chain (chain 4), which closes over
the removed ``timer`` flip-flops. The first stage of the synchronizer stays a
plain flip-flop, as in the other synchronizers. Each new flip-flop hangs on the
leaf of its own ungated clock tree nearest to it, never on a clock gate's
output.

Every start cell is locked while the new cells are placed legally beside their
logic. Routing is incremental, on the nets whose pins changed. Timing repair
after the edit may only add buffers in free sites and resize cells where the
larger cell fits in place, because the rows are full and a resized cell that
the placer moves would break the frozen placement. The stage fails if any start
cell has moved. Fill follows, and the GDS, netlist, parasitics and timing views
are written as for the released top. The sign-off configuration of the ECO
(``signoff/eps_top_ring_eco.toml``) includes the same limits, names the patched
RTL and its netlist, keeps ports, pins, pin order, outline and placement
against the start with the removed cells named, and holds the plan's figures
as goals: at most 100 cells added and 100 removed, none moved or resized, and
at most 400 nets rerouted.


Release 1.2 power recovery
==========================

Release 1.2 lowers the tile's power and drops the new tile into the top of
release 1.1 unchanged. The RTL, the testbench, the limits and the margins
stay as released, so the levers are physical. Power is measured on the
testbench's sustained window, from its ``workload_start_ns`` figure (7,999 ns)
to its ``workload_end_ns`` figure (11,033 ns), where the lanes deliver 16
samples in every cycle. The whole-run figure is given beside it, because
most of the run is reset, shape loads and waiting for the tables.

Baseline
--------

The 1.0.1 tile takes 5.782 mW on the window and 4.573 mW over the whole run
(``signoff/eps_tile_baseline.toml``, split by ``scripts/power_split.py``).

.. list-table:: Power of the 1.0.1 tile on the sustained window, by the cells' role (TT)
   :header-rows: 1
   :widths: 44 14 14 14

   * - Role
     - Cells
     - Power
     - Share
   * - Flip-flops (SDFHx1, SDFHx2)
     - 3,529
     - 3.398 mW
     - 58.8 %
   * - Clock tree buffers (BUFx12)
     - 140
     - 1.240 mW
     - 21.4 %
   * - Datapath and control
     - 8,187
     - 1.070 mW
     - 18.5 %
   * - Port buffers
     - 279
     - 0.029 mW
     - 0.5 %
   * - Clock gates
     - 16
     - 0.024 mW
     - 0.4 %
   * - Scan hold buffers
     - 880
     - 0.016 mW
     - 0.3 %
   * - Functional hold buffers
     - 166
     - 0.004 mW
     - 0.1 %

By the sign-off's groups the window splits into 1.264 mW clock network,
3.398 mW sequential, 1.119 mW combinational and 0.028 mW leakage (0.018 mW
in LVT cells, 0.011 mW in SLVT). Of the flip-flops, 2,337 are clocked in every
cycle and 1,192 sit behind the shape banks' clock gates, which stay off in
the window. Only 46 of the 2,337 hold their value through the window, so
clock gating of the lanes would save almost nothing here. The flip-flops'
clock pins take about 0.75 uW each, and their capacitance is most of what
the tree's leaves switch. Both are set by the register count of the RTL.

The tile's hold repair margin of 10 ps was meant to cover flat timing across
the hierarchy reading hold inside a tile worse than the tile alone. Timed
endpoint by endpoint at FF in all eight tiles (``make hold-compare``), flat
hold is never more than 0.001 ps worse than alone, since the top's trunk adds
the same delay to launch and capture and the timer removes the common part.
The margin can therefore come down to the post-route ECO's 3 ps, which also
covers the half picosecond between sign-off's timer and the flow's. No scan
path needs a hold buffer for the 8 ps uncertainty alone, in any chain order
(``make scan-hold-count``: 9.3 ps of slack at least with zero wire and skew),
so the scan buffers come from skew along the present chains and from the
margin.

Levers
------

.. list-table:: Levers of release 1.2, each with its expected saving on the window
   :header-rows: 1
   :widths: 20 34 14 32

   * - Lever
     - Change
     - Expected
     - Must not change
   * - Clock tree leaves
     - The 103 leaf buffers that clock no port register take the smallest
       buffer (BUFx6f to BUFx10) that keeps their registers' clock slew
       within 45 ps at SS. Of the 59 leaves clocked in the window, 35 are
       such leaves, at 5.6 uW each in BUFx12.
     - 0.05 to 0.08 mW
     - The trunk and the 24 leaves at port registers; the tile's mean
       insertion, with port registers within 4.9 ps of it
   * - Threshold recovery after routing
     - Each cell outside the boundary goes to the next slower threshold
       (SLVT to LVT, LVT to RVT) where its slack at SS clears the floor,
       and swaps on any path below a floor are taken back. An RVT
       flip-flop's clock pin takes about 4.5 % less.
     - 0.10 mW in about 2,000 flip-flops, 0.05 mW in the datapath
     - The port registers, the logic between them and the ports, and the
       clock network; setup slack of 10 ps and hold slack of 3 ps
   * - Hold repair margin
     - 3 ps in place of 10 ps, from the endpoint comparison above
     - 0.01 mW
     - Chain ports, chain lengths and the order of each chain
   * - Hold delay cells
     - Not taken: all hold buffers together take 0.02 mW on the window, so
       delay cells could save at most that
     - none
     - 

The levers add up to about 0.2 mW, or 3 to 4 % of the window, against the
goal of 10 % (at most 5.204 mW).

The hold margin did not stay at 3 ps. With it, the hold repair also left
out the padding that the tile's input paths had carried, and the boundary
comparison failed on the hold arc of ``load_coef[20]`` at SS (+38.1 ps
against an allowance of 35.0 ps). The 1.2 tile keeps the 10 ps margin of
release 1.0.1, and gives up about 0.01 mW for it. The goal stays in the configuration of the
1.2 tile, and a miss is listed as open with the best figure. The rest of the
tile's power is the flip-flops' own clock power and the switching of their
clock pins, which only fewer or gated registers in the RTL could reduce.

Build
-----

The 1.2 tile takes the placement of release 1.0.1 (same RTL, netlist,
floorplan and scan chains) and is built from the clock tree on in its own
folder (``build/eps_tile_1_2``) with its own settings (``flow/tile12.mk``)
and the scripts ``flow/tile12/*.tcl``. Routing, the post-route ECO, fill and
the views use the 1.0.1 tile's stage scripts, which stay byte-equal, so
``make signoff`` still rebuilds release 1.1 and passes both of its
fingerprint checks. Its abstract must equal the 1.0.1 tile's LEF
(``make lef-tile-1-2``), and every boundary arc of its views must stay within
0.4 of the slack of its path in the sign-off of the 1.1 top
(``make boundary-compare``). The top of release 1.2 is the ECO'd top of
release 1.1 with its GDS streamed again around the 1.2 tile, and every view
and figure of the top that depends on the tile is made again from the 1.1
layout with the 1.2 views.

Verification
============

The reference model implements section Sample arithmetic and the descriptor
rules. It runs on Python 3 with the standard library only.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``python3 model/eps_model.py dac FILE [--first C --count N]``
     - expected ``dac`` lines for the shapes and edges in FILE
   * - ``python3 model/eps_model.py lanes FILE ...``
     - the same window as decimal lane values
   * - ``python3 model/eps_model.py check FILE``
     - recomputes the ``dac`` lines of a vector file and reports mismatches
   * - ``python3 model/eps_model.py classify FILE``
     - fate (issue, drop or timing), shape change, bank and error bits of
       every descriptor, for edge lines that carry an acceptance cycle
   * - ``python3 model/gen_cases.py``
     - rewrites the vector files in ``tests/cases``
   * - ``python3 -m unittest discover -s model``
     - self-test, including the doctests and the worked example above

A vector file has these lines, the first being a comment that names the command
that wrote it:

* ``coef SHAPE SEGMENT HEX16``, a coefficient word {a3, a2, a1, a0}.
* ``bp SHAPE HEX21``, the breakpoint vector with bp i in bits 12i+11:12i.
* ``edge C S F D SHAPE LEVEL``, decimal, C counted from cycle 0 after reset,
  with an optional acceptance cycle as a seventh field.
* ``dac CYCLE HEX56``, the expected ``dac_data`` carrying the samples of cycle
  CYCLE, seen L cycles later.
* ``end``.

``vectors_basic.txt`` covers the shapes (smoothstep-like, linear, overshooting,
unsorted breakpoints, and shape 31 on uneven segments), all 16 offsets with
and without a fraction, short, long and endless edges, back-to-back same-shape
edges, shape changes exactly 12 cycles apart and negative levels.
``vectors_transitions.txt`` starts with a shape other than 0 and runs the
sequence of an edge Z, a change A at every offset and a change B 12 cycles
after A, where B loads into the bank that Z still reads in A's start cycle.
Edges start at cycle 200 or later. Loading five shapes through the ring takes
about 50 writes of at least 13 ring cycles (130 ns) each, far more than 200
cycles, so the testbench loads the tables before the sample reset that starts
cycle 0 (the tables survive it).


Testbench
---------

The top-level testbench (``tb/eps_tb.sv``) carries its own model of the sample
arithmetic and of the error rules, written from this document, and checks all
16 lanes of ``dac_data`` 17 cycles after every cycle. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives and checks
   * - workload
     - about 3,000 cycles of back-to-back edges, shape changes 12 cycles apart
       and some accepted exactly 12 cycles ahead, every offset and fraction;
       prints the samples per cycle (16) and the latency (17), and gives the
       activity for power
   * - transitions
     - takeover at every offset with and without a fraction and a shape
       change, including the split inside one tile and case C1
   * - loader_window
     - R1, R2 at every offset and fraction, C2, C3, and 24 changes at the limit
   * - reset_sample, reset_ring
     - each reset alone in mid-traffic (R3, R4, R5), the ready rules, a transfer
       in the first cycle after the sample reset, a ring access in the first
       ring cycle after the ring reset, RESET answers and edges running through
       a ring reset, and reads started around the start of a sample reset,
       which must answer OK or RESET
   * - errors
     - LATE, LEAD, SPACING at 11 and 12 cycles, STEP, write one to clear, the
       counts, ``desc_ready`` while the FIFO or the shape-change queue is full,
       a full FIFO with edges leaving every other cycle, and two shape changes
       accepted exactly 8 cycles ahead, whose samples are checked against the
       loader timing from their first cycle
   * - ring_access, ring_frames
     - every register kind, bad addresses, forwarding at several hop counts,
       frames that are too short or too long, and a read held up by the loader
       behind dropped shape changes, whose slot a later read takes over
   * - table_rewrite
     - R6, a rewrite of a shape in use and writes while the loader is busy
   * - scan_guard
     - C4: tables intact and played after a scan shift with both resets held
   * - vectors
     - both vector files of the reference model, so that the two models are
       compared on the same cases
   * - random
     - random traffic with ring reads and ring resets alongside

A further test, ring_timeout, holds a read past the ring node's time-out of
release 1.0.1 behind 40 dropped shape changes and checks the write queued
behind it. It fails on the frozen RTL of 1.0.1 (document "Design review", case
L14), so it stays out of that release's sign-off list and runs by
``make known-misses``.

The testbench of release 1.1 comes from the patch ``eco/ring_handshake/tb.patch``.
A run may name several tests (``+test=transitions,loader_window``), so the run
list keeps twelve entries, and the run ``ring_handshake`` holds ring_timeout and
five tests of the handshake of section Ring handshake. Each is steered and
checked at the ports alone.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Checks
   * - ring_timeout
     - the read held behind 40 dropped shape changes, then the write behind it,
       which must read back; the descriptor-ready model counts a dropped shape
       change as waiting until its load ends
   * - ring_reset_sample
     - a one-cycle sample reset at every ``clk`` cycle of an access, from the
       request's start over seven ring cycles, for a read and a write (E1).
       The access must answer OK with its own word or RESET, and each trial
       ends with a read, a write and its read-back, all OK
   * - ring_slot_race
     - ``clk`` held while four frames arrive, then released from 1 to 5 ring
       cycles before the third frame takes the first frame's slot, for a read
       and a write (E2). That frame never gets the earlier result with OK, and
       a given-up write is not done
   * - ring_reset_phase
     - a ring reset at each phase of a handshake, then accesses of other words
       that must answer OK with their own word or BUSY, and a cut write that
       reads back old before its copy and new after it
   * - ring_scan_access
     - scan shift entered in mid-access, then both resets in either order,
       then accesses that answer OK with the tables intact
   * - ring_clock_stop
     - ``clk`` stopped at every cycle of an access while three frames arrive,
       which answer BUSY, then run again, after which accesses answer OK

On the released RTL ring_timeout, ring_reset_sample, ring_slot_race,
ring_reset_phase and ring_clock_stop fail, and ``make eco-tests-released``
requires them to.

Counter wrap at 2^48 cycles is not reachable in a short run; the model's
tests cover the modulo compare. With ``scan_en`` high outside scan shift the
banks are not protected, so the bench raises it only with both resets held.

Measured results
================

Figures are at SS for setup and FF for hold, with 5 % OCV and the
specification's uncertainty. They come from the release build of commit
4ee235c (run record "Release 1.1"), whose top is the ECO'd top, except where
the last column names an earlier run. The run records under ``runs/`` give the reports.

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - Figure
     - Plan
     - Measured
     - Run
   * - Cells, tile
     - 24,000
     - 11,405 synthesized, 13,197 routed
     - first synthesis, tile sign-off
   * - Cells, top
     - 14,000
     - 7,838 at the first synthesis, 7,792 at release 1.0.1, 12,548 routed;
       release 1.1 12,542 routed (79 added, 85 removed by the ECO)
     - first synthesis, release sign-offs
   * - Utilization, tile and central region
     - 58 % and 52 %
     - 60.1 % and 54.6 % placed, 63.3 % and 56.8 % final
     - floorplan check and final reports
   * - Die outline
     - 561 x 94 um
     - 508.032 x 84.24 um (6.03:1)
     - top floorplan
   * - Setup and hold slack, tile
     - >= 0
     - +39.8 ps (SS), +8.5 ps (FF)
     - tile sign-off
   * - Setup and hold slack, top
     - >= 0
     - +74.7 ps (SS), +5.7 ps (FF); 1.0.1 +75.1 ps, +5.4 ps
     - ECO'd top sign-off
   * - Setup and hold slack, flat hierarchy
     - >= 0
     - +39.8 ps (SS), +6.2 ps (FF)
     - ``make flat-timing``
   * - Clock insertion delay
     - 250 + 250 ps, at most 595 ps
     - 280 to 300 ps (SS), 113 to 124 ps of it in the trunk (1.0)
     - ``make flat-timing``, top record
   * - Skew across the hierarchy
     - under 100 ps
     - 19.7 ps (SS), 23.5 ps (FF)
     - ``make flat-timing``
   * - Port registers to their level's mean
     - within 50 ps
     - 8.4 ps top, 4.9 ps tiles
     - ``make flat-timing``
   * - SLVT share
     - at most 25 %
     - 9.5 % of 118,118 cells
     - ``make vt-share-final``
   * - Static IR drop, tile and top
     - 0.5 % and 2.5 %
     - tile 0.26 %; top 2.18 % VDD, 1.29 % VSS
     - tile and top sign-off
   * - Power on the workload (TT)
     - 65 mW
     - tile 4.57 mW; block 70.7 mW
     - tile and top sign-off
   * - Latency and samples per cycle
     - L cycles, 16 samples
     - 17 cycles, 16 samples
     - testbench workload run

.. list-table:: Accumulator loop slack at SS, flat across the hierarchy (``make flat-timing``)
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Tile
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Slack (ps)
     - 76.7
     - 76.7
     - 76.7
     - 76.7
     - 76.7
     - 76.7
     - 76.7
     - 76.7

The loop's worst path is the same in every tile, because the tiles are copies
of one layout and their clocks arrive within 6 ps of each other.

The tile of release 1.2 changes these figures, and leaves the others of the
table as they are (release build that ended at commit ``3d1787f``, run records
"Release 1.2 power" and "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - Figure
     - Plan
     - Measured
     - Run
   * - Tile power on the sustained window (TT)
     - at most 5.204 mW
     - 5.524 mW (open)
     - tile sign-off
   * - Tile power over the whole run (TT)
     - none
     - 4.389 mW
     - ``eps_tile_1_2_whole_run``
   * - Setup and hold slack, tile
     - >= 0
     - +14.6 ps (SS), +8.9 ps (FF)
     - tile sign-off
   * - Setup and hold slack, flat hierarchy
     - >= 0
     - +14.6 ps (SS), +5.2 ps (FF)
     - ``make own-checks-1-2``
   * - Accumulator loop slack, flat
     - >= 0
     - +28.3 ps in every tile
     - ``make own-checks-1-2``
   * - Threshold mix of a tile
     - at most 25 % SLVT
     - 6.1 % SLVT, 78 % RVT
     - final reports
   * - Static IR drop, tile
     - 0.5 %
     - 0.23 %
     - tile sign-off


The 1.1 GHz grade
=================

Release 2.0 is a faster grade of the same block. ``clk`` runs at 1.1 GHz
(period 0.909 ns) and ``ring_clk`` stays at 100 MHz. Ports, arithmetic, input
rules and the fixed latency L = 17 are those of release 1.x, so the model, the
vector files and the testbench serve both. At 0.909 ns the accumulator loop of
release 1.x would miss by about 14 ps at SS, and the grade cuts its carry
chain in two without adding a stage.

Pipeline
--------

The table lists every stage from issue to ``dac_data`` as in section Pipeline
and fixed latency, and marks the stages that the grade adds or changes. An added
stage gets a row of its own, marked added, and moves every later cycle by one.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - Cycle
     - Level
     - Stage
     - Grade
   * - 0
     - top
     - issue register
     - as released
   * - 1
     - tile
     - tile input register
     - as released
   * - 2
     - tile
     - edge setup: lane start phases, levels, bank select
     - as released
   * - 3
     - tile
     - phase accumulator, split add with the carry between the halves
       registered
     - changed
   * - 4
     - tile
     - lane phases with the pending carry added back, breakpoint and valid-bit
       read
     - changed
   * - 5
     - tile
     - partition detect, segment index, coefficient read
     - as released
   * - 6
     - tile
     - coefficient select
     - as released
   * - 7 to 8
     - tile
     - Horner step 1
     - as released
   * - 9 to 10
     - tile
     - Horner step 2
     - as released
   * - 11 to 12
     - tile
     - Horner step 3
     - as released
   * - 13 to 15
     - tile
     - interpolation multiply (N - O) * y
     - as released
   * - 16
     - tile
     - round half up, saturate
     - as released
   * - 17
     - tile
     - DAC output register, to the port through one top-level buffer
     - as released
   * - 0 to 17
     - both
     - stages added for the grade
     - 0

With no stage added, L stays 17 and none of the four spare cycles below the
limit of 21 is spent. Each added stage raises ``LATENCY`` in the grade's
package by one. The model reads it from the package it is given
(``python3 model/eps_model.py --package FILE latency``, or the variable
``EPS_PACKAGE``), and the testbench takes it from the package it is built
with. The vector files need no change, because their ``dac`` lines are
numbered by the cycle of the samples.

Accumulator loop
----------------

In release 1.x the loop's worst path is the carry of the 35-bit add of 16 D',
from ``phase_loop_q[4]`` to ``phase_loop_q[33]``. The grade splits the add at
bit 20. An advance adds the low 20 bits of 16 D' to the low half and registers
the carry out of it as a pending carry. In the same cycle the high half adds
the high bits of 16 D' and the pending carry of the cycle before, as the
carry-in of its own adder. So each half carries over 15 or 16 bits. Both
copies of the loop register, ``phase_loop_q`` and ``phase_lane_q``, hold the
split form.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Field
     - Bits
     - Holds
   * - ``low``
     - 20
     - phase bits 19:0
   * - ``high``
     - 15
     - phase bits 34:20, without the pending carry
   * - ``carry``
     - 1
     - carry out of the low half in the last advance, not yet added to
       ``high``

A reload writes the reload value with no pending carry, a hold keeps all three
fields, and the priority of reload, hold and advance is as released. The lane
copy adds the carry back. Lane 2t takes ``high`` + ``carry`` above ``low``.
Lane 2t+1 adds D' with two carries into the high half, the pending carry and
the carry out of its own low half, and forms both high sums so that the low
carry only selects one of them.

We write P for the phase (the resolved value), c for the pending carry,
U = P - c 2^20 for the stored value and S = 16 D'. The end detect reads bits
34:32 of ``high`` and so judges U, not P. The lanes still get every sample of
release 1.x, for these reasons.

1. The loop starts at the reload value R = P0 + (2t + 16) D'. Because q is
   below 16384, P0 >= -16 D', so R >= 0, and with D' <= 2^28 and t <= 7,
   R < 2^33. A reload has no pending carry, so U = R, and a reload value at or
   past 2^32 holds at once as in release 1.x.
2. The grade never holds earlier. For P below 2^20 with a pending carry, U
   wraps to just below 2^35 and has bit 34 set. For P from 2^20 to 2^32, U is below
   2^32. So U reads as ended only when P is at or past 2^32, and until release
   1.x holds, both loops go through the same phases.
3. The grade holds at most one cycle later. Let P_a be the first phase at or
   past 2^32 after an advance, so P_a < 2^32 + S. If S >= 2^20, the next stored
   value is at least P_a + S - 2^20 >= 2^32. If S < 2^20, then P_a = 2^32 + r
   with r < S, the low half holds r, and the next stored value is
   2^32 + r + S - c 2^20, where c is set only when r + S >= 2^20. In both cases
   the detect fires on the next value at the latest. It is late only when
   U_a < 2^32, that is P_a < 2^32 + 2^20, so the held phase is below
   2^32 + 2^20 + S <= 2^33 + 2^20. Lane 2t+1 adds D' <= 2^28 and stays below
   2^34.
4. A lane whose phase is from 2^32 to 2^34 has bit 34 clear and bit 33 or 32
   set, so its end flag is set. It then takes the coefficients (0, 0, 0, 2^14)
   whatever its bank, valid bit and segment, all three Horner steps give
   y = 2^14 for every x, and the interpolation gives
   O + (((N - O) 2^14 + 2^13) >>> 14) = N. The position bits do not reach the
   sample.

So the phases of the two designs differ only after both are at or past 2^32,
and there every lane outputs N in both. For example, with D' = 65,535
(S = 1,048,560, just under 2^20), the step that first reaches 2^32 also
carries out of the low half, so U is 2^20 short and the grade advances once
more. Both lanes then hold past 2^32, and their samples are N as in release
1.x.

``scripts/phase_compare.sh`` checks this in simulation. It runs the released
and the split loop of every tile index side by side on random edges (steps
from 0 to 2^28, many of them with S near 2^20, ends, cut-short edges and
edges every cycle), feeds each into two lanes over random shape banks, and
compares the samples in every cycle. It fails unless it sees phases that
differ past 2^32 with S both below and above 2^20, and ``--planted``, which
drops the pending carry from lane 2t, must make it fail.

Synthesis of the phase unit alone at SS with ideal wires, with the clock set
far too fast and all other paths left out, gives 193 ps from ``phase_loop_q`` back to itself against
229 ps for release 1.x (8 gates in place of 11), and 208 ps against 211 ps
from ``phase_lane_q`` to the lanes' first registers. The tile grows by two
registers and about 80 cells. The placed slack comes from the grade's tile
runs.

Write window of the grade
-------------------------

The window of section Shape banks and the loader rests on three delays:
v = 2 cycles from a bank write at the tile port to the first read that sees
it, p = 3 cycles from the loader's launch to its first word at the tile port,
and the read cycles e + 4 (breakpoints) and e + 5 (coefficients and the valid
bit). Let d be the number of stages that the grade adds between the tile port
and coefficient select (today 0). The reads then move to e + 4 + d and
e + 5 + d, and the load of change k + 1 must put

* its first word, which also clears the valid bit, at the tile port no earlier
  than e_k + 5 + d - v + 1 = e_k + 4 + d, so that the old edge's last lanes,
  which read the valid bit and coefficients in e_k + 5 + d, still see the old
  shape, and
* its last word at the tile port no later than e_(k+1) + 5 + d - v =
  e_(k+1) + 3 + d, so that change k + 1 finds the whole shape and the valid
  bit set at its first read.

Both ends move by d, so the width of the window and the margins at the
spacing of 12 cycles stay as released. The loader's launch rule becomes
u >= e_k + 4 + d - p = e_k + 1 + d in place of e_k + 1, and the other terms of
max(a + 2, e_k + 1 + d, previous launch + SEGMENTS) stay. A stage after
coefficient select changes none of this. With d = 0 the grade launches exactly
as released.

Outline of the grade
--------------------

The grade's outline is fixed at its RTL freeze, in the same way as the 1.x
outline (section Sizes and margins, Outline) and on the same grids, from the
grade's own synthesis. ``scripts/grade_outline.py`` repeats the floorplans'
arithmetic for each tile height on the 2.16 um grid and picks the one whose
top comes closest to 6:1. From the 1.x synthesis it gives the 1.x outline
exactly.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Figure
     - Value
     - Derivation
   * - Tile cells at synthesis
     - 2,203.4 um2
     - 11,698 cells, flip-flops at their scan twin's size
   * - Tile core
     - 51.84 x 73.44 um
     - 2,203.4 um2 / 0.58 at the chosen height, on 0.432 um
   * - Tile die
     - 54.000 x 75.6 um (4,082.4 um2)
     - core plus 1.08 um margins
   * - Central region
     - 62.208 x 84.24 um (5,240.4 um2)
     - (1,316.5 um2 of cells + 1,400.2 um2 of SRAMs) / 0.52 = 5,224.4 um2,
       over 84.24 um, on 0.432 um
   * - Tile pitch and channel
     - 56.16 um, 2.16 um
     - tile width plus a 2.16 um plain channel
   * - Die
     - 511.488 x 84.24 um (43,087.7 um2)
     - 2 x 2.16 + 8 x 54.000 + 6 x 2.16 + 62.208
   * - Aspect
     - 6.07
     - 511.488 / 84.24; 73.44 um tiles would give 6.42, 77.76 um 5.79

The tiles stand at x = 2.16 + 56.16 t for t = 0 to 3 and at
x = 286.848 + 56.16 (t - 4) for t = 4 to 7, all at y = 4.32 um, with the
pins on the same edges and in the same order as in release 1.x. The die-area
goals of the grade's limits are to hold at most 4,082.41 um2 for the tile and
43,087.75 um2 for the top (the die as drawn is 43,087.749 um2). ``make
grade-floorplan`` compares each placed DEF with the derived outline.

The N spare groups of a level stand on a grid over the tile's core, or over
the central region within the top's core, of R = round(sqrt(N H / W)) rows
and C = ceil(N / R) columns, where W and H are the region's width and height.
Each group sits on the free row stretch nearest its grid point and within the
smaller pitch of it, and the C R - N points farthest from free rows stay
empty. No two group centres (the middles of their bounding boxes) may be
closer than half the smaller pitch, which gives 7.344 um in the tile (5 rows
of 3) and 7.776 um in the top (4 rows of 4), and ``make grade-floorplan``
fails on a closer pair.

The grade's layout runs at 8 threads, which every stage's hash includes,
because the placer's and router's results depend on the thread count. Its
post-route ECO stages time and repair on OpenROAD's extraction, which the
sign-off uses, since the router's own gives the nets 13 to 15 % more
capacitance and read hold up to 1.1 ps better. The flow's session still
picks one reference register for the port budgets of both corners, where
the sign-off picks one for each, and reads hold at input ports up to 0.59 ps
better. The top's ECO therefore repairs hold below 0.6 ps, to its margin of
3 ps.

Ring handshake in the grade
---------------------------

The ring node and the register bank still pass one access at a time through a
four-phase handshake. The node holds the command stable and raises ``request``.
The bank copies the command in the cycle in which it sees the synchronized
request, carries out the access and raises ``acknowledge`` with the response
held until the request falls. What changes is how the two sides meet a reset.
The bank answers every request, also while it is in reset, and a flag held
with the acknowledge (``response_refused``) tells the node whether the access
was done or refused. The node takes the status from the acknowledge and that
flag alone, so it no longer has to see the reset itself, however short it is.
The bank's acknowledge and response registers are not cleared by the sample
reset, so an access that was done is still reported as done after it. The
node's handshake registers are not cleared by the ring reset, so the bank never
sees a request fall before its acknowledge, and a late acknowledge always
belongs to the request that it answers.

Only single-bit registered levels cross, each through a two-flop synchronizer
(``eps_sync``) that has no reset, because both sides must see the other's real
level also while their own reset lasts. The command is held while
``request`` is high and the response while ``acknowledge`` is high.

.. list-table:: Handshake levels between the two domains
   :header-rows: 1
   :widths: 20 16 24 40

   * - Net in ``eps_top``
     - Direction
     - Synchronizer
     - Meaning
   * - ``request``
     - node to bank
     - ``u_request_sync``
     - an access is asked for, the command is held
   * - ``acknowledge``
     - bank to node
     - ``u_acknowledge_sync``
     - the access is answered, ``response_data``, ``response_address_error``
       and ``response_refused`` are held
   * - ``bank_in_reset``
     - bank to node (``sample_reset``)
     - ``u_sample_reset_sync``
     - the registered sample reset, used only to start a clear
   * - ``clear_request``
     - node to bank
     - ``u_clear_request_sync``
     - the node is in ring reset and sees the sample side in reset
   * - ``clear_grant``
     - bank to node
     - ``u_clear_grant_sync``
     - the bank follows ``clear_request`` and refuses every request while it
       is high

The bank refuses while ``reset_q``, the synchronized ``clear_request`` or
``clear_grant`` is high. A request that it sees with its acknowledge low while
refusing is acknowledged at the next edge with ``response_refused`` set, and
the command is not copied. An access under way is dropped at the first edge at
which the bank refuses, unless that edge completes it. A table write is made
at its completing edge even if the reset is high there, because the write
guard blocks writes only from the next edge, so the access counts as done.

.. list-table:: Register bank states (``acknowledge`` is a register of its own)
   :header-rows: 1
   :widths: 16 84

   * - State
     - Left when
   * - IDLE
     - the synchronized request is high, the acknowledge low and the bank not
       refusing, to EXECUTE, and the command is copied
   * - EXECUTE
     - the access needs no table (a register or an unmapped address), or a
       table write is granted, to IDLE with the acknowledge raised (the
       completing edge). A granted table read goes to TABLE_DATA. Refusing
       drops the access, to IDLE
   * - TABLE_DATA
     - after one cycle, to IDLE with the acknowledge raised (the completing
       edge)

.. list-table:: Acknowledge of the bank, at every ``clk`` edge in this order
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Next acknowledge and ``response_refused``
   * - completing edge
     - acknowledge follows the synchronized request, refused 0, response taken
   * - synchronized request low
     - acknowledge 0
   * - refusing, acknowledge low
     - acknowledge 1, refused 1
   * - otherwise
     - held

The node's handshake has three states made of two registers, ``request`` and
``releasing``. Both set is never entered and acts as REQUEST.

.. list-table:: Ring node handshake states
   :header-rows: 1
   :widths: 16 10 10 64

   * - State
     - request
     - releasing
     - Left when
   * - IDLE
     - 0
     - 0
     - an access is waiting, the synchronized acknowledge and ``clear_grant``
       are low and the ring side is not in reset, to REQUEST, and the command
       is held
   * - REQUEST
     - 1
     - 0
     - the synchronized acknowledge is high, to RELEASE. If the result is still
       live its slot takes RESET when ``response_refused`` is set, else ADDRESS
       or OK
   * - RELEASE
     - 0
     - 1
     - the synchronized acknowledge is low, to IDLE

In any state, ``clear_request`` together with the synchronized ``clear_grant``
sends the node to RELEASE. ``clear_request`` is registered from the ring reset
and the synchronized ``bank_in_reset``. The bank grants it only by refusing, and
it keeps refusing until it has seen ``clear_request`` fall, after the node's
last clear. A request cleared this way can therefore still be in the bank's
synchronizer, but it meets a refusing bank and is never copied, also when
``clk`` stops and runs again in between. The clear is also what gives the
handshake registers known values after power-up, which needs the two resets to
overlap for about six ``ring_clk`` cycles (two to see ``bank_in_reset``, one to
register ``clear_request``, three ``clk`` edges for the grant, two to see it
and one to clear).

The bank starts refusing in the cycle in which it sees the synchronized
``clear_request`` high, a cycle before ``clear_grant`` rises. The edge that
raises the grant therefore copies no command, and it completes or drops the
access under way, so every answer to an access done for the node is given by
that edge at the latest. A refusal of the cleared request can still come
later, and while ``clk`` is stopped it can come at any time after the node has
cleared. The node therefore starts no access while it sees the grant. The
grant falls one edge after the bank sees ``clear_request`` low, and the node
cleared its request no later than ``clear_request`` fell, so the synchronized
request is low by the edge after the grant falls and the old request is never
taken. Once the node has seen both the grant and the acknowledge low, the bank
holds no answer for the old request and will give none. For example, with ``clk`` stopped just after the
edge that raises the grant, the node clears its request and the ring reset
ends, but the next read waits until ``clk`` runs again and the grant falls,
and it is then carried out and answers OK (or BUSY if its frame has left).

A ring reset alone clears the waiting access, the result slots and
``active_live``, but the handshake runs on. A started access is therefore done
once (or refused) and its result dropped, and the next access starts only when
the handshake is back in IDLE. While ``clk`` is stopped the node waits, and
every frame whose result bytes leave answers BUSY, as in release 1.1. An
access still waiting when a newer frame for this node is taken is given up
before it starts, and ``result_live`` drops a result whose slot has passed to
a newer frame, as in release 1.1.

For example, with the node in REQUEST and the bank in EXECUTE waiting for a
table grant, a reset of one ``clk`` cycle makes the bank drop the access and
acknowledge it with ``response_refused`` at the next edge. The node sees the
acknowledge two or three ``ring_clk`` edges later and answers RESET, whether
or not one of its edges fell inside that reset. Had the reset come one edge
after the table write, the bank would already have raised the acknowledge
with the flag clear, kept both through the reset, and the frame would answer
OK.

Release 2.0 changes ``eps_ring_node``, ``eps_reg_bank`` and the nets between
them in ``eps_top``. The ``busy`` level of release 1.1 is gone, because a
request can no longer fall while the bank is still working on it.


Release 2.1: dropped shape changes
==================================

Every release up to 2.0 gives each shape change its bank at acceptance, the
banks alternating from change to change, dropped changes included. When a
shape change is dropped as late, the changes queued behind it therefore take
the bank that the last issued shape change still reads, and its load can
overwrite that bank while the edge plays. Release 2.1 brings the block to the
Errors table, which says that a dropped descriptor only counts.

Edges issued before a drop
--------------------------

A dropped descriptor never changes a sample of an edge issued before it. Take
the stream as sent and the same stream with the dropped descriptors struck
out. In every cycle and lane that such an edge owns in both streams, the two
DAC buses are equal. This holds for both kinds of drop (start cycle passed at
the head, or at or before the start of an edge that issued), for a dropped
shape change and a dropped same-shape edge, for several drops in a row, for a
dropped change whose load has not started, is running or has finished, and for
a drop in the same cycle as a sample reset, a clearing write to ERRORS or a
full shape-change queue.

The lanes that count are those owned in both streams, because a drop can move
the end of the edge ahead of it. For example, with A (shape 1, start 100),
X (shape 1, start 100) and B (shape 1, start 101), X is dropped at the head in
cycle 100. A drop holds the head for that cycle, so B reaches the head in 101,
after its start, and is dropped too (DROPPED reads 2). A then plays on into the
lanes that B would have owned, which it does not own in the stream without X.

Edges after a drop
------------------

Edges after a drop keep the rule of section Input rules for a broken rule.
They issue on time or are dropped as section Descriptor path says, their
samples are not specified until the loader has caught up, and they are never
unknown. How soon the loader catches up depends on the loads queued behind
the drop. Each of them waits for the load before it and for the change before
it to retire, and a shape change whose load still fits its window after those
waits plays its own shape again. The rule of section Input rules,
the second following shape change that meets both rules, does not hold after a
drop. With X dropped in cycle x and B (start x + 3) right behind it, B's load
launches in x + 1 or later, and a change C that meets both rules 12 cycles
after B (start x + 15) gets its last word at the tiles a cycle after its
deadline, so C plays 15 wrong samples in its first cycle. The testbench checks
the catch-up by the first shape change that meets both rules and starts in
x + 16 or later, in the streams of its tests. A general bound is not given.
Two effects make the edges right after a drop unspecified.

* A shape change queued behind a drop can launch its load only after the drop
  (in x + 1 for a drop in cycle x), so it can miss its window. With A (shape 1,
  start 100), A2 (shape 1, 109), X (shape 2, start 105, dropped behind A2 in
  109) and B (shape 3, start 112, accepted in 83), B launches in 110, its words
  reach the tiles in 113 to 120, past its deadline of 115, and B plays the old
  level in 112 to 116.
* A descriptor accepted behind a dropped one was classed as a shape change or a
  same-shape edge against it, and that is not undone. LEAD and SPACING can
  therefore be set for a descriptor accepted behind a dropped one. With
  X (shape 2, start 100, accepted 90) and C (shape 1, start 102, accepted 93),
  C is a shape change, LEAD is set in 94, before X is dropped, and SPACING at
  C's issue in 102.

Banks and loads
---------------

A register (``bank_flip`` in the sequencer) toggles in every cycle in which a
shape change is dropped at the head, and a sample reset clears it. The bank of
every edge at issue (``edge_bank``) and of every load at its launch is the
bank given at acceptance exclusive-ored with it. At issue it counts exactly the
dropped changes accepted before the edge, which have all left the head. At a
launch it counts the dropped changes ahead of the load's change, which have all
retired by then, because a load waits for the change before it.

No load starts for a shape change that has already retired. The loader's count
of loads started against changes retired (``outstanding``) is negative exactly
when the change at the head of its queue has retired without a load. In the
next launch cycle that entry is passed over without a load, and the following
entry can launch one cycle later. This covers a dropped change, and also a
change that issued ahead of its load after a broken input rule, whose late load
would only write the bank that its edge plays. A load that is running when its
change is dropped goes on, and writes the bank that its change was given at its
launch, which no issued edge reads. A dropped change whose load has finished
leaves that free bank loaded, and the next change loads the same bank again.

The load window and launch rule of section Write window of the grade are
unchanged: the load of change k + 1 launches in max(a + 2, e_k + 1,
previous launch + SEGMENTS), with x + 1 in place of e_k + 1 after a drop of
change k in cycle x, and its words reach the tiles in u + 3 to u + 10, so
e_k + 4 to e_k + 11 after a retire. When the change ahead was dropped before
its load started, the skip takes the cycle x + 1, and the next launch is in
x + 2 at the earliest.

The testbench of release 2.1 keeps the tables busy for its register tests
with shape changes that issue 8 cycles apart, because a dropped change no
longer loads.

The change is in the top alone: ``eps_sequencer`` gains ``bank_flip`` and the
correction at issue, ``eps_shape_loader`` the correction at launch and the
skip, and ``eps_top`` the net between them. The tiles take ``edge_bank`` and
``load_bank`` from the top and are unchanged. ``bank_flip`` is built from one
of the top's spare flip-flops, which lies on no scan chain, so it takes the
sample reset through its data input.

Release 2.2: two rows of four tiles
===================================

Release 2.2 is the grade for chips that place their four channel blocks in a
two by two array, where each block gets a slot of about 1.5:1. The function,
ports, clocks, modes, latency and every target of the grade are those of
release 2.1. The top is synthesized afresh from release 2.1's sources (the
grade's RTL with the patch of section Release 2.1: dropped shape changes),
and the tiles are release 2.0's tile as built, shown by its fingerprint. Only
the outline, the pin places and the clock trunk differ. The level is called
``eps_top_1100_2x4``.

Outline
-------

Column c (0 to 3, west to east) holds tile 2c in the south row and tile 2c + 1
in the north row, all unmirrored. A central column between columns 1 and 2
runs the full die height and holds the top's cells and its five SRAMs at 52 %,
as the grade's central region does. Three strips run east to west: the
north strip above the north row, the middle channel between the rows, and
the south strip. The figures come from the derivative's floorplan stage
(``make g2x4-place``), on the grids of section Outline of the grade.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Figure
     - Value
     - Derivation
   * - Tile
     - 54.000 x 75.6 um
     - release 2.0's tile as built
   * - Tile pitch and channels
     - 56.16 um, 2.16 um
     - as in the grade, and 2.16 um at both ends
   * - North and south strips
     - 4.32 um
     - as in the grade
   * - Middle channel
     - 6.48 um
     - the least on the 2.16 um grid that gives four rows of pads (below)
   * - Die height
     - 166.32 um
     - 4.32 + 75.6 + 6.48 + 75.6 + 4.32
   * - Central column
     - 31.536 x 166.32 um (5,245 um2)
     - (1,319.5 um2 of cells + 1,400.2 um2 of SRAMs) / 0.52 = 5,230.2 um2,
       over 166.32 um, on 0.432 um
   * - Die
     - 256.176 x 166.32 um (42,607.2 um2)
     - 2.16 + 56.16 + 54.000 + 31.536 + 56.16 + 54.000 + 2.16
   * - Aspect
     - 1.54
     - against about 1.5:1; the die area goal is at most 43,087.75 um2

The tiles stand at x = 2.16, 58.32, 143.856 and 200.016 um, the south row at
y = 4.32 um and the north row at y = 86.4 um. Both lie on the tile's step, so
every copy keeps its pins and rails on the top's tracks.

The middle channel is set by the pads. The grid centres a checkerboard of
16 um pads at a 50 um pitch on the die, int((side - 16) / 50) + 1 along each
side. A die of 164.16 um (a 4.32 um channel) gets three rows, eight VDD and
seven VSS pads, and each pad would carry 25 to 43 % more current than in the
grade. A channel of 6.48 um gives four rows of five, ten pads of each net as
in the grade, with the outer rows 0.16 um inside the die's edges and no point
of the die farther than 64.6 um from a pad of either net (73.8 um in the
grade). The channel also carries the south row's broadcast inputs, the north
row's DAC outputs and clock pins, and the north arm of the clock trunk. The
broadcast to the tiles keeps running over them on M6, as in the grade,
because about 238 bits do not fit a channel of this height.

The column
----------

The SRAMs stand on the column's east wall in R0, so their pins, on their
west edges, face the column's logic. From the north: the FIFO halves stacked
(the grade's pair side by side would take 31.84 um with halos), the
coefficient table, and the two breakpoint tables. The top of the stack keeps
the grade's 10.8 um from the north edge for the descriptor pins' fan-in. An
SRAM that would stand over the die's middle where the clock trunk crosses
the middle channel goes below the channel, so the coefficient table's top
lies 1.104 um under it. Each SRAM's bottom edge lies on the M4 pitch
(0.048 um), since the pins are M4 shapes and the router found no access to
any of the coefficient table's 541 pins when it stood half a pitch off.

.. list-table::
   :header-rows: 1
   :widths: 40 22 18 20

   * - SRAM
     - Master
     - x (um)
     - y (um)
   * - ``u_desc_fifo.u_rf_high.u_rf``
     - fakeregfile_128x64
     - 134.376
     - 121.920
   * - ``u_desc_fifo.u_rf_low.u_rf``
     - fakeregfile_128x64
     - 134.376
     - 85.968
   * - ``u_shape_table.u_coef.u_ram``
     - fakeram_256x64
     - 125.736
     - 36.816
   * - ``u_shape_table.u_breakpoint_high.u_ram``
     - fakeram_32x46
     - 136.536
     - 23.328
   * - ``u_shape_table.u_breakpoint_low.u_ram``
     - fakeram_32x46
     - 136.536
     - 9.840

The ring node's cells (179 um2) are held in a region of 370 um2 at the north
end, in the lane between the FIFO's wall and the coefficient table's wall
(x = 124.656 to 133.296 um, the top 43.2 um), beside the FIFO halves. The
logic west of the coefficient table's wall stays free for the spare groups
and for the FIFO's own logic.

Pins
----

The pin edges are the grade's. The north pins spread beyond the column, over
the north strip, since 162 of them do not fit its 31.5 um at the grade's
spacing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Pins
     - Edge
     - Place
   * - ``desc_data[63:0]``, ``desc_valid``, ``desc_ready``, ``rst_n``,
       ``desc_data[127:64]``
     - north
     - west to east over the column, 0.240 um apart on whole M5 tracks
       (the grade's least is 0.227 um), from x = 112.476 to 143.676 um
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``ring_*``
     - north
     - west of the descriptor link over the north strip, 0.48 um apart,
       x = 96.828 to 111.228 um
   * - ``dac_data[56c + 55:56c]``
     - south
     - under column c in bus order, west to east, 0.964 um apart over the
       column's 54 um
   * - ``clk``
     - south
     - the middle of the south edge (x = 128.076 um), under the column

Under column c lie lanes 4c to 4c + 3: tile 2c's two lanes on the west half
and tile 2c + 1's on the east half. The south row's wires run up to 27 um
along the south strip. The north row's DAC wires leave its south edge into
the middle channel and cross the south row on M7, with their port buffers in
the south strip, since no top cell can stand over a tile. ``make
g2x4-floorplan`` checks each port's column and order and the tile that
drives it.

Clock trunk
-----------

``clk`` enters under the column. A root buffer over the pin drives a branch
buffer in the column's logic, 6 um east of its west edge and midway between
the south strip's trunk row and the middle channel's (y = 42.5 um, not the
die's mid-height, which lies in the channel). From there equal runs go down
to an arm buffer in the south strip and up to one in the middle channel, both
under the clock pin, and each arm drives a buffer midway between the two
tiles of each half of its row, which drives their clock pins. Every tile's
path from the pin has four buffers and 202.0 to 204.3 um of wire, against 227
to 231 um in the grade. The column's tap hangs from the branch buffer through
one more buffer, as many as a tile's path, and its registers are brought up
to the tiles' mean by the tree stage's balance buffers. The trunk's buffers
are BUFx24 at the root and BUFx16f elsewhere, on double width and spacing.

Power grid
----------

The grid is the grade's (section Power grid of the grade): M8 and M9 meshes
from the pads, M6 and M7 straps to the tiles' M5 supply pins and M5 straps
over the SRAMs. The strap widths are the grade's until the first power run
of the derivative gives its own drop. The feed points are four a pad strap,
80 on VDD and 120 on VSS, which ``signoff/eps_top_1100_2x4.toml`` lists as
the grid stage writes them.

Spare cells
-----------

The grade's rule of section Outline of the grade spreads the spare groups
over the column's logic west of the coefficient table's wall (x = 112.320 to
124.656 um, over the core's height): 14 groups on a grid of 14 rows by 1
column, 12.336 x 11.803 um, so no two group centres may be closer than
5.901 um. The spare cells are fixed once placed, because in the narrow column
the rule's spots lie near its least distance and the later legalizations had
brought two groups 1.6 um too close. The flip-flops stay free for the tree
builder.


Release 1.3: the loader's catch-up
==================================

Releases 1.1 and 1.2 do not keep the catch-up rule of section Input rules
after several broken rules in a row, and they keep the dropped-change defect
that release 2.1 fixed in the grade. Both come from the loader of releases
1.x, which starts a full load of SEGMENTS cycles for every entry of its
queue, also for a change that has already retired: one that issued ahead of
its load after a broken rule, or one that was dropped. Each such load waits
for the one before it (previous launch + SEGMENTS), so a faulty change can
add up to 8 cycles of backlog, while a good change at the 12-cycle spacing
wins back only 4.

For example, take shape changes with starts 27, 36, 38, 43, 55, 67 and 85,
accepted in 3, 22, 23, 29, 42, 53 and 72, where the changes at 36, 38 and 43
break the spacing rule and 55 and 67 meet both rules. By the loader timing
table the loads launch in 5, 28, 37, 45, 53 and 61, and the last word of the
change at 67 reaches the tiles in 71, a cycle after its deadline of 70. In its
first cycle that change plays the old level, although it is the second
following shape change that meets both rules. Three dropped changes in a row
behind an edge give the same backlog.

Release 1.3 takes release 2.1's change (section Release 2.1: dropped shape
changes) into the top of release 1.1: ``bank_flip`` in the sequencer, the
bank corrected at issue and at launch, and the loader's skip of an entry
whose change has retired. A skip takes one launch cycle and no load, so a
faulty change adds at most one cycle to the loads behind it. The sections
Edges issued before a drop, Edges after a drop and Banks and loads of release
2.1 hold for release 1.3 as written, with the loader timing of section Write
window, which the grade shares. ``bank_flip`` is a scan flip-flop of chain 2
with a synchronous reset, like the other registers of the sequencer. The
tiles are release 1.0.1's, unchanged.

Release 1.3 ECO
---------------

The change goes into release 1.1's routed top before fill (``6_timing`` of
the ECO of release 1.1) as a second functional ECO, by the method and stage
scripts of section Release 1.1 ECO. Make rebuilds release 1.1 from its frozen
files, and its routed DEF must match ``eco/loader_catchup/start.fingerprint``.
The patch script compares the patched netlist with release 1.1's synthesized
netlist, and its new cells and nets take the prefix ``loader_eco_``, since
release 1.1's new cells are in the start.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Plan
   * - Endpoints compared, changed
     - 7,052, of which 3 changed: ``edge_bank`` of the sequencer,
       ``bank_active`` and ``load_active`` of the loader
   * - Registers added, removed
     - 1 (``bank_flip``), none
   * - Cells added
     - 16: 15 logic cells and 1 flip-flop
   * - Cells removed
     - 9 logic cells of the replaced next-state cones
   * - Cells moved or resized
     - none
   * - Nets
     - 16 created, 45 with changed pins, 9 removed, so 63 routed again, and
       up to twice as many counting neighbours that the router rips up

The sign-off configuration of the ECO (``signoff/eps_top_loader_eco.toml``)
includes the limits of the top, names the patched RTL and its netlist, keeps
ports, pins, pin order, outline and placement against the start with the
removed cells named, and holds the plan's figures as goals: at most 20 cells
added and 12 removed, none moved or resized, and at most 150 nets rerouted.
