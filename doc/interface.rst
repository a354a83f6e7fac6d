=============
EPS interface
=============

The edge pulse synthesizer has two clock domains at its ports. The descriptor
link and the DAC bus run on ``clk`` (1.0 GHz), and the register ring runs on
``ring_clk`` (100 MHz), asynchronous to ``clk``. Scan uses both. This document
gives what is seen at the ports of ``eps_top`` and of the hardened tile
``eps_tile``, the formats on them, and the outcome wherever two requests meet
on one resource. How the samples are computed, the fixed latency and the
behaviour in reset are given in the specification "Edge pulse synthesizer: the
design", which is cited below by section.

Budgets are maximum input or output delays relative to the port's clock in the
functional mode, at the SS corner. The tile's budgets are derived in the
specification, section Port budgets, and count from the tile's mean clock
arrival at its registers.


Ports of eps_top
================

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 10 43 18

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - sample clock, 1.0 GHz
     - insertion 595 ps, skew 100 ps
   * - ``rst_n``
     - in
     - 1
     - clk
     - sample-domain reset, synchronous, active low
     - input 500 ps
   * - ``desc_valid``
     - in
     - 1
     - clk
     - a descriptor is offered
     - input 500 ps
   * - ``desc_ready``
     - out
     - 1
     - clk
     - the block takes a descriptor at the end of this cycle if
       ``desc_valid`` is high (a register)
     - output 500 ps
   * - ``desc_data``
     - in
     - 128
     - clk
     - descriptor
     - input 500 ps
   * - ``dac_data``
     - out
     - 224
     - clk
     - 16 samples, lane k in bits 14k+13:14k, two's complement, lane 0 the
       earliest
     - output 400 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
     -
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - ring-domain reset, synchronous, active low
     - input 4.0 ns
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte from the previous node
     - input 4.0 ns
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - high for every byte of a frame
     - input 4.0 ns
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte to the next node
     - output 4.0 ns
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - frame bit to the next node
     - output 4.0 ns
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in functional operation
     - shift 4.0 ns
   * - ``scan_in``
     - in
     - 5
     - both
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
     - shift 4.0 ns
   * - ``scan_out``
     - out
     - 5
     - both
     - chain outputs
     - shift 4.0 ns

In scan shift every clock runs at 100 MHz and every port has 4.0 ns.


Ports of eps_tile
=================

The tile has no parameters. Every input except ``clk`` is registered once in
the tile before use.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 49 18

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     - sample clock, from the trunk tap
     - insertion about 250 ps
   * - ``rst_n``
     - in
     - 1
     - the top's registered reset, active low
     - input 300 ps
   * - ``tile_index``
     - in
     - 3
     - tile number t, tied at the top
     - input 300 ps
   * - ``edge_valid``
     - in
     - 1
     - an edge issues (one-cycle pulse in its start cycle)
     - input 300 ps
   * - ``edge_phase``
     - in
     - 35
     - start phase P0, signed
     - input 300 ps
   * - ``edge_step``
     - in
     - 29
     - clamped step D', at most 2^28
     - input 300 ps
   * - ``edge_first_lane``
     - in
     - 5
     - s_first, 0 to 16
     - input 300 ps
   * - ``edge_level``
     - in
     - 14
     - target level N
     - input 300 ps
   * - ``edge_bank``
     - in
     - 1
     - bank of the edge
     - input 300 ps
   * - ``load_valid``
     - in
     - 1
     - a bank write
     - input 300 ps
   * - ``load_bank``
     - in
     - 1
     - bank written
     - input 300 ps
   * - ``load_segment``
     - in
     - 3
     - segment written
     - input 300 ps
   * - ``load_coef``
     - in
     - 64
     - coefficient word {a3, a2, a1, a0}
     - input 300 ps
   * - ``load_breakpoints``
     - in
     - 84
     - breakpoint vector, valid with segment 0
     - input 300 ps
   * - ``dac_lanes``
     - out
     - 28
     - lane 2t in bits 13:0, lane 2t+1 in bits 27:14
     - output 500 ps
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
     - shift 4.0 ns
   * - ``scan_in``
     - in
     - 4
     - chain inputs
     - shift 4.0 ns
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied low in the RTL and stitched in the layout
     - shift 4.0 ns

The top drives ``edge_valid`` in exactly the cycle in which the counter equals
the edge's start cycle, and wires ``dac_lanes`` of tile t to ``dac_data`` bits
28t+27:28t. The bank timing at the tile ports is given in the specification,
section Shape banks and the loader.


Descriptor link
===============

A descriptor is transferred in cycle a when ``desc_valid`` and ``desc_ready``
are both 1 at the rising edge that ends cycle a and ``rst_n`` is sampled high
at that edge. The sender must hold ``desc_valid`` and ``desc_data`` until the
transfer. At most one descriptor is transferred per cycle, and the block can
take one every cycle while it has room.

.. list-table:: Descriptor format (``desc_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:80
     - start cycle C, 48 bits, compared with the cycle counter modulo 2^48
   * - 79:76
     - sample offset s, 0 to 15
   * - 75:66
     - sub-sample fraction f, in 1/1024 sample
   * - 65:34
     - phase step D per sample, unsigned, a phase of 2^32 ends the edge
   * - 33:29
     - shape number, 0 to 31
   * - 28:15
     - target level, 14-bit two's complement
   * - 14:0
     - reserved, must be written as zero, ignored

Descriptors are handled in the order of transfer. The start cycles must
increase in that order, a descriptor must arrive at least 8 cycles before its
start (12 for a shape change), and successive shape changes must start at
least 12 cycles apart. The specification states these rules and what happens
when they are broken, in sections Descriptor path, Input rules and Errors.
In releases 1.0.1, 1.1, 1.2 and 2.0, a start cycle at or before an earlier
one can also change the samples of the edge issued before it: the later shape
change is dropped, and the next load can then start into the bank that the
issued edge still reads. In releases 1.0.1, 1.1 and 1.2 the loader also loads
every change that has issued ahead of its load after a broken rule, so after
several broken rules in a row it can miss the catch-up by the second
following shape change that meets both rules.

In release 1.3 and from release 2.1 on, a dropped descriptor never changes a sample of an edge
issued before it: in every cycle and lane that such an edge owns both in the
stream as sent and in the stream without the dropped descriptors, ``dac_data``
is the same. The edges after a drop are treated as after any broken rule.
They issue on time or are dropped, an edge that starts in the cycle after a
drop being dropped too, and their samples are not specified, though never
unknown, until the loader has caught up. A shape change whose load still fits
its window after the loads ahead of it plays its own shape, and no general
bound is given. LEAD
and SPACING can be set for a descriptor accepted behind a dropped one, because
it was classed as a shape change or a same-shape edge against the dropped one.
The loader launches a load at e_k + 1 after change k issues in cycle e_k, or at
x + 1 after change k is dropped in cycle x, and never for a change that has
already retired. The specification gives the details in section Release 2.1:
dropped shape changes.

``desc_ready`` is 0 while the FIFO and its output queue hold as many
descriptors as they can (at least 128), while 16 shape changes wait for the
loader, and in reset. The cycle-exact behaviour around a reset is given in the
specification, section Clocks and resets.


DAC bus
=======

``dac_data`` changes on every rising edge of ``clk`` and carries 16 samples,
lane k in bits 14k+13:14k, lane 0 the earliest in time. The samples of cycle c
appear when the counter reads c plus the fixed latency of the specification
(section Pipeline and fixed latency). There are no gaps and no valid signal.
The bus is zero after reset until the first edge reaches it.


Register ring
=============

Frames
------

The ring moves one byte per ``ring_clk`` cycle. ``ring_in_frame`` is high for
every byte of a frame. A frame is 13 contiguous bytes and starts on a rising
``ring_in_frame``, so two frames must be separated by at least one cycle with
``ring_in_frame`` low.

Frames for this node must be 13 bytes long. A shorter frame starts no write
and its read bytes are free, and a frame of another length can make the
frames around it answer BUSY.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Byte
     - Meaning
   * - 0
     - hop count
   * - 1
     - command: bit 7 is 1 for a write and 0 for a read, bits 6:0 are zero and
       ignored
   * - 2, 3
     - register address, 16 bits, high byte first
   * - 4 to 11
     - data, 64 bits, high byte first (for a read, filled in by the addressed
       node)
   * - 12
     - status (filled in by the addressed node)

Forwarding
----------

The node forwards every byte and its frame bit exactly 16 ``ring_clk`` cycles
after it arrives. Every node forwards the hop count decremented by one modulo
256, and the node that receives a hop count of 0 takes the frame. After it the
hop count is 255, so no later node on the ring takes the same frame. A frame
that no node takes returns with its status byte unchanged. All other bytes of
a frame that a node does not take pass unchanged.

For a frame that it takes, the node starts a read when the address is complete
(byte 3) and sends the value read in place of bytes 4 to 11. It starts a write
when byte 12 arrives and forwards the data bytes unchanged. In
both cases it replaces byte 12 with the status of the access. Reads have no
side effects. A frame that ends before its 13th byte starts no write, and bytes
after the 13th are forwarded but not parsed.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Name
     - Meaning
   * - 0x00
     - OK
     - read done, or write taken by the sample side
   * - 0x01
     - RESET
     - the sample domain is in reset and read data is 0. Nothing was done,
       except that a write which overlapped the start of the reset may have
       been done
   * - 0x02
     - BUSY
     - the access had not finished when its result bytes left, read data is 0
       and a write may still complete
   * - 0x03
     - ADDRESS
     - no register at that address, nothing was done, read data is 0

RESET takes precedence over ADDRESS. A new access waits until the sample side
has finished the previous one and its handshake has returned to idle. With
13-byte frames, one idle cycle between frames, 16 cycles of forwarding and the
input rules kept, every access finishes in time and BUSY is not expected while
``clk`` runs.

Timing
------

A read of the node whose hop count is 0, in ``ring_clk`` cycles from the first
byte at ``ring_in_data``::

    cycle            0    1    2    3    4  ..  11   12   13  ..  16   17   18   19   20  ..  27   28
    ring_in_frame    1    1    1    1    1  ..   1    1    0
    ring_in_data    00   00   AH   AL    x  ..    x    x
    read starts                     ^
    ring_out_frame                                               1    1    1    1    1  ..   1    1
    ring_out_data                                               FF   00   AH   AL   R7  ..  R0   ST

A write has 80 in byte 1 and its data in bytes 4 to 11. It starts in cycle 12,
its data leaves unchanged in cycles 20 to 27 and its status in cycle 28. A
write with status OK has been copied by the sample side and completes there a
few ``clk`` cycles later, even if the ring domain is reset afterwards.

Handshake in release 1.1
------------------------

Release 1.1 changes only how the node's handshake with the sample side starts
and ends. Ports, clocks, pins, formats and timing stay as above. A started
access ends only when the sample side has finished it or reports that it is in
reset, however short that reset. The node starts the next access only when the
sample side is idle again, so an access that takes long (a table access behind
a long run of loads, or any access while ``clk`` is stopped) holds up the ones
behind it. Meanwhile every frame for this node whose result bytes leave answers
BUSY, and an access that is still waiting when a newer frame for this node
arrives is given up before it starts, so the node never holds up the ring. The
late result of an access whose frame answered BUSY is dropped and is never
returned for another frame. A write answered OK was done exactly once, and a
read answered OK returns the word that its own access read. The handshake is
given in the specification, section Ring handshake.

One case breaks that rule in releases 1.1, 1.2 and 1.3. If ``ring_rst_n`` is
applied while ``clk`` is stopped and the sample side has already taken an
access's request, and the next read starts just as the sample side picks up
that cut access, the read can be answered OK with the cut access's word (or
zeros after a write). Keep ``clk`` running for at least 8 cycles after a ring
reset that cuts an access. The testbench keeps this case as a known miss
(``ring_stop_cut_held``).

Release 1.0.1 gives up a started access after 15 ``ring_clk`` cycles, while
the sample side still completes it, and the next access takes its late
acknowledge. There a read can return the earlier access's word, and a write can
be answered OK and not be done (EPS integration notes, section Ring handshake in release 1.1).


Clock ratios in releases 1.x
----------------------------

Until release 2.0 the testbench ran ``clk`` and ``ring_clk`` at exactly 10 to
1. Run at other ratios (``clk`` 1.0, 0.909 and 0.908 ns against ``ring_clk``
9.0 to 11.0 ns, run record "Ratio sweep 1"), releases 1.0.1, 1.1 and 1.2
fail the tests below, and release 1.3 fails the same tests at the same
points as release 1.1 (run record "Release 1.3 ECO: the loader's catch-up"). Releases 1.x stay as released, and the table gives
this interface's reading of each failure.

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Test
     - Releases
     - What the design did
     - Reading
   * - ``reset_sample`` (locked), at 40 of 69 points
     - 1.0.1, 1.1, 1.2, 1.3
     - a write answered RESET across a sample reset had been done
     - allowed: a write that overlapped the start of the reset may have been
       done; the locked test is stricter
   * - ``ring_clock_stop``, stops next to the acknowledge
     - 1.1, 1.2, 1.3
     - OK where BUSY was expected and the reverse, the write done in both
     - allowed: whether the result reaches the status byte is left free at
       that boundary
   * - ``ring_clock_stop``, stop in a table wait
     - 1.1, 1.2, 1.3
     - OK where BUSY was expected, because the wait had ended before
       ``clk`` stopped
     - as specified for a write that finished in time; the test's stimulus
       assumed 10 to 1
   * - ``ring_stop_cut_held``, at every point
     - 1.1, 1.2, 1.3
     - a read took the answer of an access cut by a ring reset
     - defect, as in section Handshake in release 1.1; keep ``clk`` running
       after such a reset
   * - every ring handshake test, at every point
     - 1.0.1
     - a given-up access took the late acknowledge of the one before
     - defect of release 1.0.1, fixed in release 1.1

Handshake in release 2.0
------------------------

Release 2.0 keeps the ports, formats and timing above and the four-phase
handshake of release 1.1, with three changes. The sample side answers every
access with its acknowledge and says with it whether it did the access or
refused it because of a reset, and the node takes the status from that answer
alone. The answer of a done access is kept through a later sample reset. A
ring reset no longer ends a started handshake, so the access is done once and
the next access starts only when the handshake is idle again. In release 2.0
RESET means that the sample side refused the access: nothing was done, a write
answered RESET never changed its register, and read data is 0. The status
table above is that of releases 1.x. The handshake is given in the
specification, section Ring handshake.

The sample side refuses an access when the first ``clk`` edge at which it sees
the request (with its acknowledge low) finds it in reset, and it drops an
access that a reset meets before the edge that completes it. The completing
edge is the one at which a register access is carried out or a table write is
made, and the edge after a table read is granted. A reset at that edge or
later leaves the access done. When the two resets overlap, the node clears a
started request once the sample side has granted it that, and the sample side
refuses every access from the edge of its grant until the node has seen the
ring reset or the sample reset end. The node starts no new access until it
has seen the grant fall.

.. list-table:: Outcome at each boundary in release 2.0
   :header-rows: 1
   :widths: 40 44 16

   * - Boundary
     - Outcome
     - Status
   * - Sample reset at or before the edge at which the sample side takes the
       request
     - refused, not done
     - RESET
   * - Sample reset after the access is taken and before its completing edge
     - dropped, not done
     - RESET
   * - Sample reset at the completing edge or later
     - done exactly once
     - OK
   * - Sample reset ending as the request is seen
     - decided by the first ``clk`` edge at which the request is seen, as in
       the rows above
     - RESET or OK
   * - Acknowledge later than the frame's result bytes, at any clock phase
     - the access is done exactly once and its result is dropped
     - BUSY
   * - ``clk`` stopped before the completing edge
     - done exactly once when ``clk`` runs again, result dropped
     - BUSY
   * - ``clk`` stopped after the acknowledge, before the sample side has seen
       the request fall
     - done; no further access starts until ``clk`` runs
     - OK or BUSY
   * - Access still waiting when a newer frame for this node is taken
     - given up, never done
     - BUSY
   * - Ring reset before the access has started
     - given up, never done, frame lost
     - none
   * - Ring reset after the access has started
     - done exactly once, result dropped, frame lost
     - none
   * - Ring reset while the sample side is in reset
     - the request is cleared, and the access is done only if it was
       completed by the edge at which the sample side granted the clear,
       frame lost
     - none
   * - Address outside the map
     - nothing done
     - ADDRESS

RESET takes precedence over ADDRESS as before. A given-up access leaves the
sample side untouched, and a result whose slot has passed to a newer frame is
never returned for it. After power-up, ``rst_n`` and ``ring_rst_n`` must both
be low for at least 6 ``ring_clk`` cycles at the same time, so that the two
sides of the handshake start from a known state. The case of releases 1.1,
1.2 and 1.3 in which a ring reset with ``clk`` stopped lets a read take a cut access's
answer cannot occur in release 2.0, so the rule to keep ``clk`` running after
such a reset does not apply to it.


Register map
============

Registers are 64 bits. Unused bits read 0 and are ignored on write. Writes to
read-only registers are ignored and answered OK. Addresses outside the map are
answered ADDRESS.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - constant
     - 0x0000_0000_4550_5331
   * - 0x0001
     - STATUS
     - R
     - 0
     - bits 7:0 descriptors held (accepted and not yet issued or dropped),
       bits 12:8 shape changes whose load has not started (an entry leaves
       the queue when its load starts, in release 1.3 and from release 2.1
       on also when it is passed over)
   * - 0x0002
     - ERRORS
     - R, W1C
     - 0
     - bit 0 LATE, bit 1 SPACING, bit 2 LEAD, bit 3 STEP
   * - 0x0003
     - ISSUED
     - R
     - 0
     - bits 31:0 count of issued edges, wraps
   * - 0x0004
     - DROPPED
     - R
     - 0
     - bits 31:0 count of dropped descriptors, wraps
   * - 0x1000 + 8 shape + segment
     - COEF
     - R/W
     - not reset
     - {a3, a2, a1, a0} in bits 63:48, 47:32, 31:16, 15:0
   * - 0x2000 + 2 shape
     - BP_LOW
     - R/W
     - not reset
     - bits 41:0 are breakpoint vector bits 41:0 (bp 0 to bp 2 and the low 6
       bits of bp 3)
   * - 0x2000 + 2 shape + 1
     - BP_HIGH
     - R/W
     - not reset
     - bits 41:0 are breakpoint vector bits 83:42

The breakpoint vector holds bp i in bits 12i+11:12i. COEF covers 0x1000 to
0x10FF and the breakpoints 0x2000 to 0x203F. All 8 segment words of a shape can
be written and read whatever the number of segments, and the loader uses
segments 0 to SEGMENTS-1. The table SRAMs keep their contents through both
resets and through scan, and are unknown after power-up.

Sticky error bits are set by the events of the specification, section Errors,
and cleared by writing 1. The counts and STATUS are sampled once during the
access.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Descriptor offered while the FIFO, its queue or the shape-change queue
       is full
     - ``desc_ready`` is 0, nothing is transferred, and the transfer happens at
       the first edge at which ``desc_ready`` is 1 again
   * - Descriptor offered at an edge where ``rst_n`` is sampled low, or while
       the sample domain is in reset
     - no transfer (the sender is reset at the same edge by the shared
       synchronizer)
   * - Ring write to a shape while that shape is being loaded
     - the load holds the table SRAMs for its 8 cycles and the write waits, so
       the bank receives the old words and the new words take effect at the
       next load of that shape
   * - Ring write to a shape that edges are playing
     - the SRAM is updated at once, the banks are not, and the new words are
       used from the next load of that shape (same-shape edges never reload)
   * - Ring read and loader read in the same cycle
     - the loader goes first and the ring read follows the load, and the data
       returned is the same in either order
   * - Ring write to another shape during a load
     - the write waits for the load, and the order has no effect on either
   * - Two ring accesses
     - served one at a time in frame order. An access that has not started
       when the next frame for this node arrives is given up, and its frame
       answers BUSY
   * - Ring access that has not finished when its result bytes leave (a long
       table wait, or ``clk`` stopped)
     - the frame answers BUSY, the access completes later and its result is
       dropped, and later accesses wait for it (release 1.1). Release 1.0.1
       gives it up after 15 ``ring_clk`` cycles, and the next access takes its
       late acknowledge
   * - Ring access while the sample domain is in reset
     - status RESET, nothing done, read data 0, never hangs
   * - Ring write that the sample side had copied when a ring reset began
     - completes, and in release 1.1 the node starts no new access before the
       sample side is idle again
   * - Frame arriving while the ring domain is in reset
     - lost, the node outputs zero bytes with the frame bit low
   * - Frame already running when a ring reset ends
     - its remaining bytes are forwarded but not parsed, and parsing resumes at
       the next frame start
   * - Ring write overlapping the start of a sample reset
     - done completely or not at all. OK means that it was done, BUSY that it
       may have been done, and RESET that it was not (in releases 1.x, that it
       may have been done). Software repeats a write that was not
       answered OK once the reset has ended
   * - Ring write in the first three cycles after a sample reset or scan
       shift
     - waits for the write guard to end and then completes
   * - Any SRAM write while ``scan_en`` is high
     - blocked, the tables keep their contents
   * - Write of 1 to an ERRORS bit in the cycle in which that error occurs
     - the bit stays set
   * - Read of a count in the cycle in which it changes
     - returns the value before or after the change, and the order is free


Integration notes
=================

* ``rst_n`` must come from the chip's reset synchronizer that is shared by the
  four channel blocks and the descriptor sender. Then every channel's counter
  reads 0 in the same cycle, start cycles mean the same time on every channel,
  and the sender is in reset exactly when the link is.
* ``ring_rst_n`` is synchronous to ``ring_clk``. Either reset may be applied
  alone at any time.
* After scan, both resets must be held low from before ``scan_en`` falls until
  both domains are cleared, which takes at least 8 rising edges of each clock
  after ``scan_en`` falls. The SRAM write guard relies on this to keep the
  shape tables intact (specification, section Scan and the SRAM write guard).
* In functional operation ``scan_en`` is tied low. ``scan_in`` may be tied low
  when scan is not used.
* At the top, ``tile_index`` of tile t is tied to t. The tile's ``scan_out`` is
  tied low in the RTL and connected by the layout's scan stitching.
* ``ring_out_data`` and ``ring_out_frame`` go to the next node on the ring.
  The ring controller addresses a node by the number of nodes before it, sent
  as the hop count. A block without a ring ties ``ring_in_frame`` low.
* The table SRAMs are unknown after power-up, so every shape that a descriptor
  will use must be written through the ring first. A sample reset after
  loading does not disturb them.
