=====================
EPS integration notes
=====================

The edge pulse synthesizer is delivered as one hard block, ``eps_top``, of
508.032 x 84.24 um in ASAP7. Eight copies of the hardened tile ``eps_tile``
stand in a row, four on each side of a central region that holds the
descriptor FIFO, the sequencer, the shape tables and their loader, the
register ring node and five SRAM macros. The block takes edge descriptors on
a valid/ready link and drives 16 samples of 14 bits onto the DAC bus in every
cycle of the 1.0 GHz sample clock ``clk``. Its shape tables are loaded over
an 8-bit register ring that runs on a separate 100 MHz clock, ``ring_clk``.
The function is described in the specification ("Edge pulse synthesizer: the
design") and in "EPS interface".

Release 1.2 is commit ``3d1787f``: the top of release 1.1 with a tile of
lower power (section Release 1.2, run record "Release 1.2"). Release 1.1 is
commit ``4ee235c``. The tile and the ECO'd top passed the whole sign-off,
and the release sign-off, when rebuilt from a clean checkout of that commit
(run record "Release 1.1"). Release 1.1 is release 1.0.1
(commit ``91d31a5``) with the ring handshake changed by an ECO of the routed
top (section Ring handshake in release 1.1). The RTL in ``rtl/`` is frozen at
commit ``c935bf4`` (run record "RTL freeze"), and the patch of release 1.1
lies in ``eco/ring_handshake``. Figures are at SS
for setup and FF for hold with 5 % OCV unless a row says otherwise, and each
names the run record it comes from.


Views
=====

``make handoff`` writes the views of both levels from their final databases,
into one folder per level. In release 1.1 the top's views come from the ECO'd
top (``build/eco_ring``), and the tile's from the tile's layout of release
1.0.1, which the ECO does not touch.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - The final layout with the standard cells' layouts merged in by KLayout.
       The top's GDS carries the tile's GDS in its eight instances. The five
       SRAMs are empty cells under their macro names, and the chip's GDS merge
       must supply their layouts.
   * - LEF
     - The tile's LEF has the signal pins, VDD and VSS pins on the M5
       straps, and obstructions over M1 to M5. The top's LEF has its signal pins on M5
       at the die edge, VDD and VSS pins on M9 at the supply feed points
       (section Power), and obstructions over M1 to M9 on the rest of the
       die. The chip therefore routes nothing over the block and connects its
       supplies at the feed points only.
   * - Liberty SS, TT, FF
     - Timing models of the final layout on its extracted parasitics, one
       session per corner, under the functional constraints, with
       ``scan_en`` held low. The tile's models are the ones the top was
       built and signed off with, written on OpenROAD's extraction of the
       final layout, which equals the hand-off's SPEF. The top's are written
       on the SPEF itself, and rest on the SRAMs' typical views (section
       SRAMs).
   * - Shift Liberty SS, FF
     - Timing models for scan shift at 100 MHz, one session per corner on
       the hand-off's SPEF, from the shift SDC with its case analysis on
       ``scan_en`` taken off. They hold setup and hold arcs of ``scan_in``
       and ``scan_en`` and clock-to-output arcs of ``scan_out``. The other
       ports keep their functional arcs, timed at the shift period. At the
       top, ``scan_in[4]`` and ``scan_out[4]`` are on ``ring_clk``, and
       ``scan_en`` has arcs on both clocks.
   * - Logical netlist
     - Cells and nets of the final layout without supplies, for simulation
       and equivalence.
   * - Physical netlist
     - The same netlist with VDD and VSS connected, for the chip's LVS.
   * - SPEF
     - The sign-off's extraction of the final layout, with the kit's single
       rule file. The sign-off reads it at SS, FF and TT, and the hand-off
       carries it under each of those names.
   * - SDC
     - One file per mode (func and shift), written from the final timing
       session. The sign-off command's SDC procedures are replaced by the
       values they returned (the mean clock arrival at the level's
       registers), so the file can be read without the sign-off command.
       OpenSTA passes no clock through a clock gate whose SE pin is held at
       1, so in the shift mode it leaves the registers behind the top's
       eight clock gates untimed unless ``set_logic_dc`` is put on those SE
       pins, as the read-back does. From release 2.0 on there is one file
       per mode and corner (``eps_top_func_FF.sdc`` is the functional mode
       at FF), each written with only that corner loaded. The register
       nearest the mean arrival differs between corners, as in the
       sign-off, so each corner must be timed with its own file.
   * - Manifest
     - Generated with the views. It lists the size and checksum of every file
       and the commit the views were built from.

The GDS merge runs in KLayout. The LEF, Liberty, netlists and SDC are written
by the layout tool from OpenROAD scripts, and the SPEF comes from the
sign-off's extraction, which ``make handoff`` runs for each level. The
read-back of every view in fresh sessions is recorded in the run records
"Hand-off views read back" (release 1.0) and "Release 1.0.1". The tools and the versions that made the views are
listed in the document "Tools", section Versions, whose section Steps names
the tool of each step.

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - ``eps_tile``
     - ``eps_top``
   * - Folder
     - ``build/handoff/eps_tile/``
     - ``build/handoff/eps_top/``
   * - GDS
     - ``eps_tile.gds``
     - ``eps_top.gds``
   * - LEF
     - ``eps_tile.lef``
     - ``eps_top.lef``
   * - Liberty
     - ``eps_tile_SS.lib``, ``eps_tile_TT.lib``, ``eps_tile_FF.lib``
     - ``eps_top_SS.lib``, ``eps_top_TT.lib``, ``eps_top_FF.lib``
   * - Shift Liberty
     - ``eps_tile_shift_SS.lib``, ``eps_tile_shift_FF.lib``
     - ``eps_top_shift_SS.lib``, ``eps_top_shift_FF.lib``
   * - Logical netlist
     - ``eps_tile.v``
     - ``eps_top.v``
   * - Physical netlist
     - ``eps_tile.pg.v``
     - ``eps_top.pg.v``
   * - SPEF
     - ``eps_tile_SS.spef``, ``eps_tile_TT.spef``, ``eps_tile_FF.spef``
     - ``eps_top_SS.spef``, ``eps_top_TT.spef``, ``eps_top_FF.spef``
   * - SDC
     - ``eps_tile_func.sdc``, ``eps_tile_shift.sdc``
     - ``eps_top_func.sdc``, ``eps_top_shift.sdc``
   * - Manifest
     - ``MANIFEST.txt``
     - ``MANIFEST.txt``


Floorplan and pins
==================

The long edge runs east to west. Tile t stands at x = 2.16 + 55.728 t um for
t = 0 to 3 and at x = 285.12 + 55.728 (t - 4) um for t = 4 to 7, all at
y = 4.32 um, unmirrored, each 53.568 x 75.6 um (specification, section
Outline). The central region lies between tiles 3 and 4. Every signal pin is
on M5 at the die edge, and the west and east edges have none. The top's rows
and power grid stop 0.54 um inside the north and south edges and 0.432 um
inside the west and east edges, so no shape of either level's GDS lies
outside its LEF's size. The hand-off read-back checks this on every layer.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Pins
     - Position
   * - North
     - ``desc_valid``, ``desc_ready``, ``desc_data[127:0]``, ``rst_n``
     - Over the two FIFO register files of the central region. Each
       descriptor bit stands over the half that stores it, with the handshake
       and the reset between the halves.
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[7:0]``,
       ``ring_out_data[7:0]``, ``ring_out_frame``, ``scan_en``,
       ``scan_in[4:0]``, ``scan_out[4:0]``
     - East of the descriptor pins, over the sequencer and the coefficient
       table, up to the east edge of the central region.
   * - South
     - ``clk``
     - Middle of the edge, at x = 254.0 um (run record "Top, clock trunk and
       trees").
   * - South
     - ``dac_data[223:0]``
     - Bits 28t to 28t + 27 below tile t, each straight under the tile pin
       that drives it.

Tile t drives lanes 2t and 2t + 1. Lane k is ``dac_data`` bits 14k + 13 to
14k in two's complement, lane 0 being the earliest sample. The samples of
cycle c appear when the cycle counter reads c + 17 (specification, section
Pipeline and fixed latency). The testbench's workload run in the sign-off
measured 17 cycles (run record "Release 1.0.1").

Port budgets
------------

A budget is the time the chip may take outside the block, set as the maximum
input or output delay at the pin. It counts from the mean clock arrival at the
block's registers of the port's clock, so the block's insertion delay is not
part of it (section Clocks). Every minimum delay is 0. The constraints drive
every input with a BUFx4 and load every output with 4 fF. The figures are
those of the top's functional and shift constraints.

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 16 16

   * - Interface
     - Ports
     - Clock
     - func
     - shift
   * - Descriptor link, in
     - ``desc_valid``, ``desc_data``
     - clk
     - input 500 ps
     - input 4.0 ns
   * - Descriptor link, out
     - ``desc_ready``
     - clk
     - output 500 ps
     - output 4.0 ns
   * - Sample reset
     - ``rst_n``
     - clk
     - input 500 ps
     - input 4.0 ns
   * - DAC bus
     - ``dac_data``
     - clk
     - output 400 ps
     - output 4.0 ns
   * - Ring, in
     - ``ring_rst_n``, ``ring_in_data``, ``ring_in_frame``
     - ring_clk
     - input 4.0 ns
     - input 4.0 ns
   * - Ring, out
     - ``ring_out_data``, ``ring_out_frame``
     - ring_clk
     - output 4.0 ns
     - output 4.0 ns
   * - Scan chains 0 to 3
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - clk
     - 500 ps each way
     - 4.0 ns each way
   * - Scan chain 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ring_clk
     - 4.0 ns each way
     - 4.0 ns each way
   * - Scan enable
     - ``scan_en``
     - none
     - constant 0
     - constant 1

In the functional mode ``clk`` has a period of 1.0 ns and ``ring_clk`` 10 ns.
In shift both run at 10 ns (100 MHz). The uncertainty is 30 ps for setup and
8 ps for hold on ``clk``, and 300 ps and 8 ps on ``ring_clk``. The SRAMs'
delays take a 10 % derate on top of the 5 % OCV. ``scan_en`` is a constant in
both sets of constraints, so no path from it is timed.

Inside the block, the tile's constraints give its inputs 300 ps (30 ps
minimum) and its outputs 500 ps in the functional mode, and every tile port
4.0 ns in shift. They are derived in the specification, section Port budgets,
and replace the earlier estimates in "EPS interface", section Ports of
eps_tile.


Clocks
======

``clk`` enters at the middle of the south edge. A one-dimensional H-tree in
the south strip brings it to the eight tile clock pins and to a tap under the
central region, and the tile's tree and the central tree take it on to the
registers. ``ring_clk`` enters on the north edge with the ring pins and drives
only the ring interface in the central region.

The two clocks are asynchronous, and the chip needs no relation between them.
Requests and acknowledges cross through two-flop synchronizers in a
four-phase handshake, and the words they qualify are held until taken. The
constraints bound the crossing wires to one sample period (1.0 ns without
clock latency) in both directions and give them no hold relation.

Because the port budgets count from the mean arrival at the block's
registers, the chip's clock tree must balance the DAC's capture clock, and
the descriptor sender's launch clock, against the block's insertion delay
below.

.. list-table::
   :header-rows: 1
   :widths: 38 17 17 28

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk`` insertion, pin to registers, whole hierarchy
     - 280.1 to 299.8 ps
     - 174.0 to 197.5 ps
     - flat timing
   * - ``clk`` skew, whole hierarchy
     - 19.7 ps
     - 23.5 ps
     - flat timing
   * - Port registers from the top's mean arrival
     - 8.4 ps
     - 6.0 ps
     - flat timing
   * - Trunk, ``clk`` pin to the tile clock pins
     - 117.9 to 123.6 ps
     - not reported
     - run record "Top, clock trunk and trees"
   * - ``ring_clk`` mean insertion, pin to registers
     - 118.4 ps
     - 73.4 ps
     - the top's final reports
   * - ``ring_clk`` skew
     - 25.9 ps
     - 21.2 ps
     - the top's final reports

The flat timing and the top's final reports are those of the release
build (run record "Release 1.1"). The trunk's figures come from
its own run record and were not measured again.

The specification's limits are 595 ps of insertion and 100 ps of skew across
both levels.

.. list-table:: Slack at the final layouts
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``eps_tile``
     - ``eps_top``
     - Flat hierarchy
   * - Setup, SS
     - +39.8 ps
     - +74.7 ps
     - +39.8 ps
   * - Hold, FF
     - +8.5 ps
     - +5.7 ps
     - +6.2 ps

All figures of this table are from the run record "Release 1.1". The sign-off times the top with the tile's Liberty views, and the
flat timing across the hierarchy is our own check on OpenSTA (document "Own
checks").


Resets
======

Both resets are synchronous and active low. ``rst_n`` resets the sample domain
and ``ring_rst_n`` the ring domain, and no flip-flop has an asynchronous
reset. ``rst_n`` must come from the chip's reset synchronizer that is shared
by the four channel blocks and the descriptor sender, and must reach the pin
within the link's 500 ps. Every channel's cycle counter then reads 0 in the
same cycle, so a start cycle means the same time on every channel, and the
sender is in reset exactly when the link is. ``ring_rst_n`` is synchronous to
``ring_clk`` with the ring's 4.0 ns. Either reset may be applied alone at any
time.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_n``
     - ``desc_ready`` is 0 from the cycle after ``rst_n`` is first sampled
       low, and nothing is transferred at an edge where it is sampled low. The
       FIFO, the queues, the cycle counter, the bank assignment, the levels,
       the sticky errors and the counts are cleared. ``dac_data`` is zero from
       the second edge after ``rst_n`` is sampled low until the first edge
       after reset reaches the bus. After release the counter reads 0 in the
       next cycle (cycle 0), and ``desc_ready`` is 1 in that cycle. The table
       SRAMs keep their contents, and a ring access during the reset is
       answered with status RESET.
   * - ``ring_rst_n``
     - The node's parser is cleared and its outputs are zero with
       ``ring_out_frame`` low, so frames in flight through the node are lost.
       Edges keep running. A write that the sample side has already copied
       completes. After release the node forwards bytes again and parses from
       the next frame start.

Note that after a reset of one cycle ``dac_data`` still shows an old sample
in cycle 0 (specification, section Clocks and resets).

Around scan, both resets must be held low from before ``scan_en`` falls until
both domains are cleared, which takes at least 8 rising edges of each clock
after ``scan_en`` falls. The write guard of the shape tables relies on this
(section Scan).


Input rules
===========

A descriptor is transferred at a rising edge of ``clk`` where ``desc_valid``
and ``desc_ready`` are both 1 and ``rst_n`` is sampled high, at most one per
cycle. The sender holds ``desc_valid`` and ``desc_data`` until the transfer.
Descriptors are handled in the order of transfer, and bits 14:0 of
``desc_data`` are reserved, written as zero and ignored.

``desc_ready`` is a register. It is 0 while the FIFO and its output queue
hold as many descriptors as they can (at least 128), while 16 shape changes
wait for the loader, and in reset. The shape-change queue fills only when the
sender is more than 16 shape changes ahead, which at the spacing of 12 cycles
means at least 192 cycles of lead.

In the table, C is a descriptor's start cycle and a the cycle of its
transfer. A shape change is the first descriptor after reset or one whose
shape differs from that of the previous one, and same-shape edges may follow
every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 20

   * - Rule
     - Limit
     - When broken
     - Error bit
   * - Order
     - start cycles increase in transfer order
     - the later descriptor is dropped
     - LATE
   * - Lead of a descriptor
     - C >= a + 8 issues on time, if the descriptors ahead leave in time
     - dropped for certain when C <= a, and in between the outcome depends
       on the queue
     - LATE when dropped
   * - Lead of a shape change
     - C >= a + 12
     - issues on time, samples not specified until the loader catches up
     - LEAD, at acceptance
   * - Spacing of shape changes
     - starts at least 12 cycles apart
     - issues on time, samples not specified until the loader catches up
     - SPACING, at issue
   * - Step
     - D <= 2^28
     - plays with the step clamped to 2^28
     - STEP, at acceptance
   * - Horizon
     - start less than 2^47 cycles ahead
     - looks late and is dropped
     - LATE

The loader catches up by the second shape change after the fault that meets
both rules, and the samples are never unknown. Releases 1.0.1, 1.1 and 1.2
miss this bound after several broken rules in a row (section Release 1.3,
the loader's catch-up). In release 1.3 and from release 2.1 on this bound
does not hold after a dropped shape change: a shape change then plays its own
shape once its load fits its window after the loads ahead of it, and no
general bound is given. A dropped descriptor also
increases the DROPPED count. The reasons for the 12-cycle rules are given in
the specification, section Input rules.

The error bits are sticky. Writing 1 to a bit over the ring clears it, and so
does a sample reset. An error that occurs in the cycle of a clearing write
stays set.

.. list-table:: Status registers on the ring
   :header-rows: 1
   :widths: 14 14 16 56

   * - Address
     - Name
     - Access
     - Content
   * - 0x0001
     - STATUS
     - read
     - bits 7:0 descriptors held, bits 12:8 shape changes whose load has not
       started
   * - 0x0002
     - ERRORS
     - read, write 1 to clear
     - bit 0 LATE, bit 1 SPACING, bit 2 LEAD, bit 3 STEP
   * - 0x0003
     - ISSUED
     - read
     - issued edges, 32 bits, wraps
   * - 0x0004
     - DROPPED
     - read
     - dropped descriptors, 32 bits, wraps

The table SRAMs are unknown after power-up, so every shape that a descriptor
will use must be written over the ring first ("EPS interface", section
Register map).


Power
=====

The block takes its supplies from bump pads over it and has no other supply
connection. The grid was designed and signed off for pads of 16 um at a 50 um
pitch, VDD and VSS alternating in a checkerboard centred on the die. The
sign-off's IR-drop analysis feeds each pad's net at points every 4 um along the M9 straps of that
net under the pad, two VDD straps or three VSS straps a pad, and the top's
LEF has its supply pins at these points. The M8 and M9 mesh is 1.6 um wide at
a 6.25 um pitch, and M6 and M7 straps join it to the tiles' M5 pins and to the
central rows (specification, section IR drop and power). A chip that feeds
the block at other points or from fewer pads must repeat the IR-drop
analysis.

.. list-table:: Pad centres in um (sign-off configuration of the top, as the grid stage wrote them for the runs of "Release 1.0" and "Release 1.0.1")
   :header-rows: 1
   :widths: 16 42 42

   * - Row, y
     - VDD pads, x
     - VSS pads, x
   * - 17.120
     - 29.016, 129.016, 229.016, 329.016, 429.016
     - 79.016, 179.016, 279.016, 379.016, 479.016
   * - 67.120
     - 79.016, 179.016, 279.016, 379.016, 479.016
     - 29.016, 129.016, 229.016, 329.016, 429.016

The specification's limit of 3 % static drop per rail is shared as 0.5 %
inside a tile and 2.5 % at the top, because the drops of the two levels add.

.. list-table:: Power and drop on the sustained workload at TT
   :header-rows: 1
   :widths: 34 32 12 22

   * - Figure
     - Value
     - Limit
     - Run record
   * - Static drop in a tile, VDD and VSS
     - 0.26 % (1.8 mV)
     - 0.5 %
     - "Release 1.0.1"
   * - Static drop at the top, VDD
     - 2.18 % (15.3 mV)
     - 2.5 %
     - "Release 1.0.1"
   * - Static drop at the top, VSS
     - 1.29 % (9.0 mV)
     - 2.5 %
     - "Release 1.0.1"
   * - Power of a tile
     - 4.57 mW
     - none
     - "Release 1.0.1"
   * - Power of the block (estimate)
     - 70.7 mW
     - none
     - "Release 1.0.1"

The split of the block's power is that of release 1.0, as the
specification gives it in section IR drop and power (of 70.8 mW, 36.6 mW in
the eight tiles, 30.4 mW in the SRAMs and 3.8 mW in the top's own cells).
Release 1.0.1 changed the top's own cells only, and its total moved by
0.1 mW. The workload is the testbench's run of about 3,000
cycles of back-to-back edges with shape changes 12 cycles apart.

The SRAMs have typical views only. Their power is taken from those views and
the specification's figures, and the tiles count at their own sign-off's
power, so the top's power and its drop are estimates.


Scan
====

The block has five scan chains, stitched in the layout. Chains 0 to 3 hold
the ``clk`` flip-flops. Chain k runs from ``scan_in[k]`` through chain k of
tiles 0 to 7 and then through the top's own ``clk`` flip-flops to
``scan_out[k]``. Chain 4 holds the ``ring_clk`` flip-flops of the top. The
first stage of every synchronizer and the three flip-flops of the write guard
are on no chain. Shift runs with ``scan_en`` high and both clocks at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - Chain
     - Clock
     - Ports
     - Length in flip-flops (scan shift check, release build)
   * - 0
     - clk
     - ``scan_in[0]``, ``scan_out[0]``
     - 7,474 (8 x 882 in the tiles, 418 at the top)
   * - 1
     - clk
     - ``scan_in[1]``, ``scan_out[1]``
     - 7,474 (8 x 882 in the tiles, 418 at the top)
   * - 2
     - clk
     - ``scan_in[2]``, ``scan_out[2]``
     - 7,476 (8 x 882 in the tiles, 420 at the top)
   * - 3
     - clk
     - ``scan_in[3]``, ``scan_out[3]``
     - 7,482 (8 x 883 in the tiles, 418 at the top)
   * - 4
     - ring_clk
     - ``scan_in[4]``, ``scan_out[4]``
     - 485, all at the top

The chains pass through QN outputs and inverters, so the data at a chain's
output is inverted once for each of them. Our scan-shift check shifted a
walking one and pseudo-random bits through all five chains of the final
netlist and saw each come out after its stitched length (run record
"Release 1.1"). In the shift mode the top met setup by +0.754 ns and hold
by +0.006 ns, and the tile met setup by +5.844 ns (same record). The ECO of
release 1.1 put ``busy`` and ``in_reset`` into chain 2 and the second stage
of the new synchronizer into chain 4, and took the four flip-flops of the
ring node's time-out out of chain 4. The shift
views give the chip the arcs of ``scan_in``, ``scan_en`` and ``scan_out``
(section Views).

During shift every scan flip-flop takes arbitrary values, including some that
request a table write, so the first clocks after shift could overwrite the
shape tables. The write guard, a counter of three non-scan flip-flops, blocks
every write to the three table SRAMs while ``scan_en`` is high and for three
``clk`` cycles after it falls. The FIFO's writes are not blocked during
shift, and the reset held after it discards what they wrote. When the guard ends, the held ``rst_n`` has cleared the
top logic, which is why both resets must be held low from before ``scan_en``
falls until both domains are cleared. The tables then survive a scan test,
and the testbench run scan_guard checked this on the final netlist with its
chains shifting (document "Design review", case C4). In functional operation
``scan_en`` is tied low, and ``scan_in`` may be tied low when scan is not
used.


SRAMs
=====

The five SRAMs are the kit's placeholder macros, each behind a wrapper in the
RTL. The platform has no layout of them, so they are black boxes in the GDS,
in DRC and in LVS. Their Liberty views are typical only, and the constraints
derate their delays by 10 % at every corner. Timing and power that involve
them are estimates.

.. list-table:: SRAM macros (specification, section Area)
   :header-rows: 1
   :widths: 38 20 22 20

   * - Instance
     - Macro
     - Use
     - Size (um)
   * - ``u_desc_fifo.u_rf_low.u_rf``
     - ``fakeregfile_128x64``
     - FIFO, low half
     - 8.36 x 33.6
   * - ``u_desc_fifo.u_rf_high.u_rf``
     - ``fakeregfile_128x64``
     - FIFO, high half
     - 8.36 x 33.6
   * - ``u_shape_table.u_coef.u_ram``
     - ``fakeram_256x64``
     - coefficients
     - 16.72 x 42.0
   * - ``u_shape_table.u_breakpoint_low.u_ram``
     - ``fakeram_32x46``
     - breakpoints, low
     - 6.08 x 11.2
   * - ``u_shape_table.u_breakpoint_high.u_ram``
     - ``fakeram_32x46``
     - breakpoints, high
     - 6.08 x 11.2

The macros stand in R0 or MY, never turned, with a 1.08 um halo and 10.8 um
below the north edge. Their signal pins are 24 nm squares on M4 at a 144 nm
pitch along one vertical edge (the west edge in R0), facing the logic that
uses them. M5 straps at 2.16 um pitch meet their M4 supply stripes. The
macros in R0 stand half an M5 pitch (24 nm) east of the placement step, so
that their pins fall between M5 tracks, which cleared the pin-access
violations of the first route (run record "Top, first routed layout"). Each
SRAM clock pin has a BUFx12f of its own, fed from the register tree (run
record "Top, clock trunk and trees").

A memory that replaces one of them must match the following.

* The outline and the pin side, with signal pins and supply stripes on M4
  along one vertical edge. Otherwise the top must be floorplanned and routed
  again.
* The ports and behaviour of the testbench's simulation models. Read data is
  registered at the clock edge that takes the address, a write replaces the
  word (the kit's own models of the 256x64 and 32x46 macros store the OR of
  the old and new word), and the register file has one write and one read
  port on the same clock.
* Contents that survive both resets and scan. The array has no reset and no
  test mode that writes it, because the write guard gates only the write
  enables.
* Timing within the derated typical views that the top closed with.
  Otherwise the top must be timed again at SS and FF, and its hold repair on
  the SRAM inputs revisited.
* Power close to the specification's figures (3.5 mW for
  ``fakeram_256x64``, 2.5 mW for each ``fakeregfile_128x64`` and 1.2 mW for
  each ``fakeram_32x46``). Otherwise the IR-drop analysis must be repeated.


Accumulator loop
================

The phase accumulator of each tile (``u_phase.phase_loop_q`` back to itself)
is the block's critical path, a 35-bit add, an end-of-edge detect and a
three-way select in one cycle. The table below gives its worst slack at SS in
every tile instance, timed flat across the hierarchy. The run record
"Release 1.0.1" read +76.7 ps in all eight tiles.

.. include:: ../runs/loop_slack.rst


Limits of the sign-off
======================

The sign-off prints a note wherever it leaves something out or estimates it.
Those of the release build are kept in its run record ("Release 1.0.1"), and
the ones that matter to the chip are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Limit
     - What covers it
   * - The tile's RTL comparison proves 10,275 of its 10,615 compare points
       and rests the other 340 (products of the lane multipliers and
       ``segment_s5``) on 20,000 random cycles.
     - ``make signoff`` proves each level's final netlist equal to the RTL
       with the equivalence checker (``make equiv-final``), with ``scan_en``
       at 0 and the scan outputs taken off. The top's proof takes the tiles
       and the SRAMs as black boxes, and with two clocks it looks for no
       glitch on a clock or reset pin.
   * - DRC runs on a sample of windows, 36 of the tile's 48 and 92 of the
       top's 459.
     - Four other draws at each level of release 1.0.1 found nothing (run
       record "Other draws of DRC and mutants"). Together the five draws
       covered 47 of the tile's windows and about 206 of the top's. For the
       ECO of release 1.1, the whole run's draw and two others together
       checked every one of the 33 windows of the top that hold a new cell
       or new wiring, and found nothing (``make eco-drc-windows``). The kit
       has no antenna rules.
   * - LVS traces the GDS's metal and vias to the cells' pins and extracts
       no device, because ASAP7 has no LVS deck.
     - Nothing further. The cells' layouts are the kit's own.
   * - IR drop is static, with ideal supplies at the feed points under the
       pads.
     - Nothing further. The chip must repeat the analysis with its bumps
       and package, and dynamic drop was not analysed.
   * - The top is timed through the tile's Liberty views, not flat.
     - Our flat timing of the whole hierarchy at SS and FF (document "Own
       checks"), and the hand-off read-back, where every view agrees with
       its level's flat netlist within 2 ps.
   * - The SRAMs are black boxes with typical-only Liberty.
     - Nothing further. Their paths, power and drop are estimates (section
       SRAMs).


What was not checked
====================

* Capture in test mode. Only shift was simulated through the chains.
* Window c5r0 of the tile (x 44.64 to 53.57 um, y 0 to 9.45 um), which no
  draw of the sign-off's DRC covered, and the top's windows that no draw
  covered.
* Counter wrap at 2^48 cycles, which is not reachable in simulation. The
  reference model's tests cover the modulo compare.
* A formal proof that the two mutants of the changed modules that survive in
  release 1.1 change no port behaviour. Each has a written reason (run
  record "Release 1.1 ECO").


Ring handshake in release 1.1
=============================

Release 1.0.1 has one known functional defect (document "Design review",
case L14). When the input rules are broken by a long run of dropped shape
changes (in the testbench, 30 or more in a row), a ring access behind them
waits longer than the ring node's time-out of 15 ``ring_clk`` cycles and is
answered BUSY. The sample side still completes that access later, and the
node takes its acknowledge for the next access. A read can then return OK
with the earlier access's word, and a write can be answered OK and not be
done. The testbench run ``ring_timeout`` shows it on 1.0.1
(``make known-misses``).

Release 1.1 closes it. The node has no time-out: a started access ends only
when the sample side has finished it or reports that it is in reset, and the
next access starts only when the sample side is idle again. The ports,
pins, clocks, frame format and register map are those of 1.0.1, and so are
the answers whenever the input rules are kept and ``clk`` runs. Software
sees the following.

* An access answered OK was done exactly once, and a read answered OK
  returns the word that its own access read.
* An access that has not finished when its frame's result bytes leave
  answers BUSY, as before. It still completes, its result is dropped, and
  the next access for this node waits for it. While it waits, every frame
  for this node answers BUSY, and an access that is still waiting when a
  newer frame for this node arrives is given up before it starts. The ring
  never stalls.
* RESET means that the sample domain was in reset. A write that overlapped
  the start of a sample reset may have been done, with RESET or BUSY.
* A write that was answered BUSY or RESET is repeated by software, and a
  read-back before the shape is used remains good practice after a BUSY
  answer, since that write may also have been done.
* Keep ``clk`` running through a ring reset. If ``ring_rst_n`` cuts an
  access while ``clk`` is stopped and the sample side has already taken the
  access's request, the next read can start just as the sample side picks
  up the cut access and be answered OK with that access's word (design
  review L20). Releases 1.1 and 1.2 keep this case, and the testbench keeps
  it as a known miss (``ring_stop_cut_held``).

The change is an ECO of the routed top of release 1.0.1 (run record
"Release 1.1 ECO"). The tiles, their views and every placed cell of the top
are those of 1.0.1; 79 cells were added and 85 removed in the ring node and
the register bank.

The bank's two new levels reach the node through two-flop synchronizers on
``ring_clk``. ``bank_busy`` goes through ``u_sample_busy_sync``, which the
ECO added and placed with its stages 14.9 um apart, and ``bank_in_reset``
through ``u_sample_reset_sync``, which synchronized ``reset_q`` in 1.0.1 and
kept its place, with its stages 1.1 um apart (distances between the cells'
origins in the final DEF). A first stage that goes metastable has nearly the
whole 10 ns period to settle before the second stage samples it. The table
gives the time left for that, which is the setup slack with the 300 ps setup
uncertainty of ``ring_clk`` added back. The figures come from
``scripts/sync_slack.tcl`` in OpenSTA (``make sync-slack``) on the
sign-off's netlist and extraction of the ECO'd top of release 1.1, with the
functional constraints and propagated clocks.

.. list-table:: First to second stage of the handshake synchronizers
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Synchronizer
     - Stages apart
     - Setup slack, SS
     - Hold slack, FF
     - Resolution time, SS
   * - ``u_ring_node.u_sample_busy_sync``
     - 14.9 um
     - +9481.5 ps
     - +65.4 ps
     - 9781.5 ps
   * - ``u_ring_node.u_sample_reset_sync``
     - 1.1 um
     - +9557.6 ps
     - +31.3 ps
     - 9857.6 ps


Release 1.2
===========

Release 1.2 is the top of release 1.1 with a tile of lower power in its
eight instances. The chip sees the same abstract: the top's LEF, ports,
pins, pin order, outline, netlist, placement, clock tree and wiring are
those of release 1.1, and the tile's LEF equals the one of release 1.0.1
byte for byte. What is new is the tile's layout inside the GDS, the timing
views of both levels, and the power and drop. The views are made again from
the 1.1 layout with the 1.2 tile and read back against the flat netlist of
the 1.2 block (``make handoff-1-2 handoff-readback-1-2``, run record
"Release 1.2").

The tile keeps the trunk of its clock tree and the leaves that clock its
port registers, and its port registers and the logic between them and the
ports are those of release 1.0.1. Every boundary arc of its views stays
within 0.4 of the slack that its path has in the sign-off of the 1.1 top
(``make boundary-compare``). Inside, the other clock leaves are smaller and
most cells are RVT, so the tile's own setup slack at SS is +14.6 ps where it
was +39.8 ps, and the accumulator loop's flat slack is +28.3 ps in every tile
where it was +76.7 ps.

.. list-table:: Figures of release 1.2 that the chip sees (TT power on the testbench's sustained window unless a row says otherwise)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Run
   * - Power of a tile
     - 5.782 mW
     - 5.524 mW
     - tile sign-offs
   * - Power of a tile, whole run
     - 4.573 mW
     - 4.389 mW
     - tile sign-offs
   * - Power of the block (estimate)
     - not measured
     - 79.2 mW
     - top sign-off, ``make handoff-1-2``
   * - Power of the block, whole run (estimate)
     - 70.7 mW
     - 69.2 mW
     - ``make handoff-1-2``
   * - Static drop in a tile
     - 0.26 %
     - 0.23 %
     - tile sign-offs
   * - Static drop at the top, worse rail
     - 2.18 % (whole run's power)
     - 2.23 % (window's power)
     - top sign-offs
   * - Clock insertion across the hierarchy, SS
     - 280 to 300 ps
     - 279 to 302 ps
     - flat timing
   * - Clock insertion across the hierarchy, FF
     - 174 to 198 ps
     - 174 to 198 ps
     - flat timing
   * - Skew across the hierarchy, SS and FF
     - 19.7 ps, 23.5 ps
     - 23.2 ps, 23.5 ps
     - flat timing
   * - Flat hold at FF
     - +6.2 ps
     - +5.2 ps
     - flat timing

The block's power counts each tile at its own sign-off's power on the
window, and the SRAMs at their typical views and the specification's
figures. Over the whole run the tile has a power run alone, so that figure
is the top's run with the tiles left out (34.1 mW) plus eight times the
tile's 4.389 mW. The static drop at the top is judged at the window's
power, which is higher than the whole run's of release 1.1.

The flat hold at FF falls by 1 ps on a top path from ``desc_data``, because
the top's input budgets count from the mean clock arrival at the block's
registers, and the mean of the tiles' registers moved by about 1 ps. The
sign-off of the top reads it as +5.7 ps, as in release 1.1.


Release 1.3, the loader's catch-up
==================================

Release 1.3 is the top of release 1.1 with release 2.1's loader change,
made as a second functional ECO of its routed database (specification,
section Release 1.3: the loader's catch-up). The loader passes over a change
that has already retired, and ``bank_flip`` corrects the banks after a
dropped shape change. The catch-up of section Input rules then holds after
broken rules in a row, and a dropped descriptor no longer changes a sample of
an edge issued before it, as in release 2.1 (EPS interface, section
Descriptor link). Ports, pins, pin order, outline, clock trees and every
placed cell of release 1.1 stay, but for 16 cells added and 9 removed in the
top, and the tile is release 1.0.1's, shown equal by the fingerprint of its
final DEF.

``bank_flip`` joins scan chain 2, which grows to 7,477 flip-flops and now
inverts its data, so a pattern generator must take the chain list of release
1.3 (``scan_chains.txt`` of the ECO's build folder). Release 1.1's handshake
and its limits stay: ``ring_stop_cut_held`` still fails, and so do the tests
of section Clock ratios in releases 1.x of the interface, at the same points.

The views are made again from the ECO's layout (``make loader-eco-handoff``)
and read back against its flat netlist (``make
loader-eco-handoff-readback``). Timing, drop and power are those of release
1.1 within 2.2 ps (run record "Release 1.3"). A chip that takes release
1.2's tile for its lower power places it in release 1.3's top in the same way
as release 1.2 does in release 1.1's: ``make signoff-1-3-tile-1-2`` merges
the GDS and runs the whole sign-off, which stays open on that tile's power
goal alone.


Release 2.0, the 1.1 GHz grade
==============================

The grade runs ``clk`` at 1.1 GHz (0.909 ns) for a 17.6 GS/s generator, with
``ring_clk`` and scan shift at 100 MHz as before. Ports, formats, input rules
and the fixed latency of 17 cycles are those of release 1.x, so the chip's
logic sees no change but the period and the ring handshake of release 2.0
(EPS interface, section Handshake in release 2.0). The grade is not a drop-in
for the 1.x outline: the tile and the die are wider, and the pins of the top
move with the tiles. The figures below are those of release 2.0 (commit
``000741d``), whose release build in a fresh clone gave the closure layout
byte for byte and the same figures (run records "1.1 GHz grade: closure" and
"Release 2.0").

.. list-table:: Figures of the grade that the chip sees (TT power on the testbench's sustained window)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 2.0
     - Run
   * - ``clk`` period, sample rate
     - 1.0 ns, 16 GS/s
     - 0.909 ns, 17.6 GS/s
     -
   * - Latency
     - 17 cycles
     - 17 cycles
     - testbench
   * - Tile die
     - 53.568 x 75.6 um
     - 54.000 x 75.6 um
     - floorplan
   * - Top die
     - 508.032 x 84.24 um
     - 511.488 x 84.24 um
     - floorplan
   * - Power of a tile
     - 5.524 mW
     - 6.615 mW
     - tile sign-offs
   * - Power of the block (estimate)
     - 79.2 mW
     - 90.3 mW
     - top sign-offs
   * - Static drop in a tile, worse rail
     - 0.23 %
     - 0.21 %
     - tile sign-offs
   * - Static drop at the top, worse rail
     - 2.23 %
     - 2.41 % (VDD)
     - top sign-offs
   * - Clock insertion across the hierarchy, SS
     - 279 to 302 ps
     - 283 to 314 ps
     - flat timing
   * - Clock insertion across the hierarchy, FF
     - 174 to 198 ps
     - 180 to 199 ps
     - flat timing
   * - Skew across the hierarchy, SS and FF
     - 23.2 ps, 23.5 ps
     - 30.9 ps, 18.9 ps
     - flat timing
   * - Port registers from their level's mean, SS
     - 4.5 ps (tile)
     - 10.5 ps (top), 4.9 ps (tiles)
     - flat timing
   * - Mean clock arrival at the top's registers, SS, TT, FF
     -
     - 302.9, 230.7, 189.3 ps
     - top sign-off
   * - Flat setup at SS, hold at FF
     - +14.6 ps, +5.2 ps
     - +34.6 ps, +2.2 ps
     - flat timing

Clock ratios. The grade's testbench passes every one of its 24 tests at 69
points: ``clk`` at 1.0, 0.909 and 0.908 ns against ``ring_clk`` from 9.0 to
11.0 ns, finely spaced around 10.0 ns (``make ratio-sweep-grade``, run record
"Ratio sweep 1"). The two clocks may therefore stand at any ratio in that range
and need no phase relation.

Outline and pins. The tiles stand at x = 2.16 + 56.16 t for t = 0 to 3 and
at x = 286.848 + 56.16 (t - 4) for t = 4 to 7, at y = 4.32 um. Every pin
keeps its edge, layer and order, and the DAC pins of each tile stay under
its lanes (``dac_data`` bits 28t to 28t + 27). The bump pads keep their
50 um pitch, centred on the wider die, and the straps are those of release
1.x, since the top's drop stayed under its 2.5 %. The hand-off's LEF gives
every position (``make grade-handoff``, ``build/handoff_1100``).

Clock insertion. The chip balances ``clk`` against the mean arrival at the
top's registers, 302.9 ps at SS and 189.3 ps at FF from the pin, and the
tiles' registers sit 289 ps (SS) and 184 ps (FF) from it on average, so the
port budgets of the grade's Liberty views count from those means. The flat
hold at FF is +2.2 ps (``u_desc_fifo.desc_q[96]``): flat timing counts the
input budget from the mean over every register of the hierarchy, about
5 ps earlier than the top's own mean, which the sign-off and the views use
(+7.0 ps there).

The synchronizers of the ring handshake resolve from their first to their
second stage with these slacks at SS on the sign-off's extraction
(``make grade-sync-slack``):

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Synchronizer
     - Clock
     - Setup, SS
     - Hold, FF
     - Resolution, SS
   * - ``u_reg_bank.u_request_sync``
     - ``clk``
     - 783.7 ps
     - 18.5 ps
     - 813.7 ps
   * - ``u_reg_bank.u_clear_request_sync``
     - ``clk``
     - 765.9 ps
     - 10.4 ps
     - 795.9 ps
   * - ``u_ring_node.u_acknowledge_sync``
     - ``ring_clk``
     - 9,605.2 ps
     - 17.2 ps
     - 9,905.2 ps
   * - ``u_ring_node.u_sample_reset_sync``
     - ``ring_clk``
     - 9,606.2 ps
     - 18.0 ps
     - 9,906.2 ps
   * - ``u_ring_node.u_clear_grant_sync``
     - ``ring_clk``
     - 9,606.1 ps
     - 17.9 ps
     - 9,906.1 ps

Resets. Both resets stay synchronous and active low, as in section Resets,
with one rule added: after power-up, ``rst_n`` and ``ring_rst_n`` must both be
low together for at least 6 ``ring_clk`` cycles, so that the two sides of the
handshake start from a known state. A ring reset with ``clk`` stopped is safe
in release 2.0, so the 1.x rule to keep ``clk`` running through it does not
apply.

Spare cells
-----------

Each tile holds 15 groups of spare cells and the central region 13, for
metal-only changes of the grade. A group is an inverter, a buffer, a NAND2,
a NOR2, an AOI21, an OAI21, an AO22 (the libraries have no mux, so the group's
inverter drives the AO22's select) and a DFFHQNx1, with every input and the
flip-flop's D tied low by the group's TIELOx1. The flip-flop's clock is on
``clk``, so the tree clocks it, and it is on no scan chain. The gates and
ties are dont_touch, the flip-flops are not. The cells are named
``spare_<group>_<kind>``.

The groups stand on a grid over the tile's core, or over the central region
(specification, section Outline of the grade): 5 rows of 3 in a tile and 4
rows of 4 in the central region, where three grid points over SRAMs stay
empty. No two groups are closer than half the smaller pitch, 7.344 um in a
tile and 7.776 um at the top; the closest pairs are 13.8 um apart in the tile
and 12.0 um in the top (``make grade-floorplan``). The list below gives
every spare cell of both levels from their final DEFs (``make
grade-spare-list`` writes it).

.. include:: spares_1100.rst

Limits of the sign-off for the grade
------------------------------------

The limits of section Limits of the sign-off stand for the grade, with these
figures.

* DRC draws a sample of windows. For the grade, the whole run's draw and
  four more checked every one of the tile's 48 windows, and three draws at
  the top checked 172 of its 468. The other 296, most of them over the
  tiles, are listed in the run record "Release 2.0" and were not checked.
  On release 2.1's top the whole run and 43 draws checked 448 of the 468,
  every window that the ECO touched among them, and the 20 left are listed
  in the run record "DRC draws of release 2.1".
* The flow's timing matches the sign-off's within 0.03 ps at register
  paths and reads hold at input ports up to 0.59 ps better, so the top's
  post-route ECO repairs hold below 0.6 ps (run record "1.1 GHz grade:
  closure").
* One mutant of the grade's changed modules (the first stage of
  ``u_clear_grant_sync`` stuck at 0) survives the testbench, since only a
  power-up state that a two-state testbench cannot present needs the clear.
  The four-state reset check fails it (``make grade-reset-xcheck-mutant13``).
* LVS without devices, static drop with ideal supplies, the SRAMs as black
  boxes with typical-only views, and capture in test mode not checked, as
  for release 1.x.

Release 2.1, dropped shape changes
==================================

Release 2.1 is release 2.0 with one functional fix, made as a metal-only ECO
of the grade's routed top. A dropped descriptor no longer changes a sample of
an edge issued before it (EPS interface, section Descriptor link, and the
specification, section Release 2.1: dropped shape changes). Ports, pins,
outline, timing views of the tile and every figure of section Release 2.0,
the 1.1 GHz grade stand as they are, except where this section says
otherwise. The tile is release 2.0's, shown equal by the fingerprint of its
final DEF (``eco/dropped_change/tile.fingerprint``).

The change
----------

The sequencer gains ``bank_flip``, a register that toggles on each dropped
shape change and is cleared by the sample reset. The bank of every edge at
issue and of every load at its launch is exclusive-ored with it, and the
loader passes over the entry of a change that has retired before its load
started. The ECO connects 11 spare cells of the top into the logic and routes
the 26 nets whose pins changed. No cell was added, removed, moved or resized,
fill included, and the clock tree is as it was, since the spare flip-flop was
already one of its sinks. Every start cell still drives a load after the
change, so no logic was left dead to tie off as a new spare.

.. list-table:: Spare cells used by release 2.1
   :header-rows: 1
   :widths: 22 18 60

   * - Instance
     - Cell
     - Function
   * - ``spare_5_flop``
     - DFFHQNx1
     - ``bank_flip`` (QN gives its complement)
   * - ``spare_5_nor2``
     - NOR2x1
     - dropped shape change (drop, ``slot_change[0]``, not reset)
   * - ``spare_4_nor2``, ``spare_5_aoi21``
     - NOR2x1, AOI21x1
     - toggle of ``bank_flip`` (exclusive-or)
   * - ``spare_9_nor2``
     - NOR2x1
     - next state with the sample reset
   * - ``spare_12_nor2``, ``spare_12_aoi21``
     - NOR2x1, AOI21x1
     - ``slot_bank[0]`` exclusive-or ``bank_flip`` into ``edge_bank``
   * - ``spare_6_nor2``
     - NOR2x1
     - launch and ``bank_flip``
   * - ``spare_2_nor2``, ``spare_6_aoi21``
     - NOR2x1, AOI21x1
     - corrected bank into ``bank_active``
   * - ``spare_6_nand2``
     - NAND2x1
     - launch unless ``outstanding`` is negative, into ``load_active``

The other 106 spare cells of the top and all 135 of each tile are free. The
list below gives every spare cell of release 2.1 from the final DEFs, with its
state (``make drop-eco-spare-list`` writes it).

.. include:: spares_2_1.rst

Masks
-----

The changed nets run on M2 to M5. A comparison of the top's final GDS with
release 2.0's, mask by mask (``make drop-eco-masks``), finds 8 of the 41
layers drawn different: M2, M3, M4, M5 and the vias V1 to V4. M6 to M9, V5 to
V9 and every base layer are unchanged, as are all 174 cells below the top
(library cells, tiles and SRAM abstracts). The sign-off's ``frozen`` check
holds M6 to M9 and V5 to V8 against the start.

Scan
----

``bank_flip`` lies on no scan chain, so it takes the sample reset through its
data input and is known one edge after ``reset_q`` (four-state reset check,
``make drop-eco-reset-xcheck``). The chains are release 2.0's, and scan shift
passes through all five of them. The 11 cells used have 36 signal pins, 72 of
the top's 85,742 uncollapsed stuck-at faults (0.08 %). Scan can neither set
nor observe ``bank_flip``, so the 32 faults of the flip-flop and of the four
gates of its next state are not testable by scan. In test mode ``bank_flip``
stays at 0 after a reset, so the faults of the three exclusive-ors that need
it at 1 are not testable either. No ATPG run measured the coverage, so these
are counts of faults, not a measured loss.

Timing and the rest
-------------------

The ECO's timing on the sign-off's extraction is that of release 2.0 within
0.3 ps: setup +44.2 ps at SS and hold +6.0 ps at FF, and the paths through
the new cells have +330 ps of setup and +36 ps of hold. The hand-off views of
the top are made again from the ECO's layout (``make drop-eco-handoff``) and
read back. With constraints per corner, every one of the read-back's 16 slack
comparisons is within 0.33 ps of the sign-off's (``make
drop-eco-handoff-readback``), and within 0.011 ps for release 2.0 (``make
grade-handoff-readback``). Everything else of section Release 2.0, the 1.1
GHz grade stands, with the limits of section Limits of the sign-off for the
grade. Releases 1.0.1, 1.1, 1.2 and 2.0 keep the defect that releases 1.3
and 2.1 fix.

Release 2.2, two rows of four tiles
===================================

Release 2.2 is the grade for a chip that places its four channel blocks in a
two by two array. Function, ports, clocks, modes, latency, port budgets and
the pin edges are those of release 2.1, and the tile is release 2.0's, shown
equal by the fingerprint of its final DEF. Only the outline, the pins' places
along their edges and the clock insertion differ. The figures below come from
the release build of release 2.2, commit ``2bcb47b`` (run record "Release
2.2"), whose final layout equals that of run record "Release 2.2: closure,
port buffers after legalization" byte for byte.

Outline and pins
----------------

The die is 256.176 x 166.32 um (42,607.2 um2, 1.54:1). Tiles stand in two rows
of four, unmirrored, with their origins at x = 2.16, 58.32, 143.856 and
200.016 um. Column c holds tile 2c at y = 4.32 um and tile 2c + 1 at
y = 86.4 um. The top's logic and its five SRAMs fill the central column from
x = 112.32 to 143.856 um over the die's height, and plain strips of 4.32 um
(north and south) and 6.48 um (between the rows) run across the die.

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - Ports
     - Edge
     - Place
   * - ``desc_data[63:0]``, ``desc_valid``, ``desc_ready``, ``rst_n``,
       ``desc_data[127:64]``
     - north
     - in that order from x = 112.476 to 143.676 um, 0.240 um apart
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``, ``ring_*``
     - north
     - from x = 96.828 to 111.228 um, 0.48 um apart
   * - ``dac_data[55:0]``, lanes 0 to 3
     - south
     - x = 2.652 to 55.692 um, in bus order
   * - ``dac_data[111:56]``, lanes 4 to 7
     - south
     - x = 58.812 to 111.852 um
   * - ``dac_data[167:112]``, lanes 8 to 11
     - south
     - x = 144.348 to 197.388 um
   * - ``dac_data[223:168]``, lanes 12 to 15
     - south
     - x = 200.508 to 253.548 um
   * - ``clk``
     - south
     - x = 128.076 um
   * - VDD, VSS
     - M9 pads
     - 16 um pads at a 50 um pitch, 5 by 4 centred on the die, checkerboard,
       ten of each net

The DAC ports are 0.964 um apart on M5. Under each column the south row's two
lanes come first and the north row's two follow, so the chip's DAC wiring
sees lanes 0 to 15 in order from west to east as in release 2.1, on a quarter
of the width. The top's LEF and GDS in the hand-off give every pin.

Clock insertion by row
----------------------

``clk`` runs from its pin through a scripted trunk to a branch point in the
column, then to the south strip and the middle channel, and along each to
the four clock pins of its row. Insertion to the registers, from flat timing
on the sign-off's extraction (``make g2x4-flat-timing-SS``,
``g2x4-flat-timing-FF``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Registers
     - SS (ps)
     - FF (ps)
     - Mean, SS / FF (ps)
   * - South row tiles (0, 2, 4, 6)
     - 290.0 to 306.6
     - 180.0 to 190.7
     - 295.9 / 183.9
   * - North row tiles (1, 3, 5, 7)
     - 301.0 to 317.2
     - 187.2 to 197.4
     - 306.8 / 190.9
   * - Top's own
     - 288.9 to 302.1
     - 171.7 to 186.8
     - 294.9 / 177.0

The skew across the hierarchy is 28.3 ps at SS and 25.7 ps at FF. The north
row's DAC registers are clocked 11 ps after the south row's, and their
outputs have the longer wire. The difference lies in the trunk's two arms:
the south arm runs 142 um on M4 and loads its buffer with 17.0 fF, the north
arm 148 um on M6 with 28.9 fF, so the north arm's buffer and the row buffers
behind it take 9.5 ps more to the tiles' clock pins at SS (129.1 against
119.6 ps from ``clk`` to tile 1's and tile 0's clock pins, in a one-off
probe session of OpenSTA on the hand-off's SS views). Against the 400 ps output budget their worst setup slack at SS
is +226.7 ps (north) and +358.4 ps (south), and their worst hold slack at FF
+77.3 and +43.6 ps, so the chip can take all 16 lanes on one edge.

Power, drop and spare cells
---------------------------

Power on the sustained window is 90.45 mW at TT, as in release 2.1 (90.33 mW).
The top's own cells take 5.26 mW in the column's 5,245 um2. With the pads of
the table above as sources, the top's static drop is 1.94 % on VDD and
2.24 % on VSS, against its share of 2.5 %, both worst at the breakpoint
table near (139.6, 28.8) um. The tiles' drop is release 2.0's (0.21 %).

The top has 14 spare groups of the grade's kinds in the column's logic west
of the coefficient table, on 14 rows of one column (least distance 5.90 um),
and the tiles keep release 2.0's. The list of the top's spare cells is
generated from the final DEF (``make g2x4-spare-list``).

.. include:: spares_2_2.rst

Hand-off views
--------------

The hand-off (``make g2x4-handoff``, in ``build/handoff_2_2``) holds the top's
GDS, LEF, netlist, SPEF, and Liberty and SDC at SS, TT and FF in both modes,
beside release 2.0's tile views; the read-back (``make
g2x4-handoff-readback``) compares them with the flat netlist in OpenSTA. All
16 worst slacks lie within 0.42 ps of the sign-off's. One Liberty row is
outside its tolerance: at FF the top's view asks 2.51 ps more hold at
``desc_data[29]`` than the flat paths need, because the layout tool's timer,
which writes the Liberty, times one ``AO221x1`` arc on that path 2.4 ps
faster than OpenSTA (run record "Release 2.2: closure, port buffers after
legalization"). The view errs on the safe side: a chip that meets it meets
the flat paths.

What differs from release 2.1
-----------------------------

- The outline, the pins' places along their edges, the pad array (5 by 4
  against 10 by 2) and the feed points.
- Insertion: the north row's registers are clocked 10.9 ps after the south
  row's at SS, where release 2.1's tiles all lie within 283 to 314 ps.
- The top is synthesized and laid out afresh from release 2.1's sources, so
  its netlist, spare cells and scan chain order are its own. The final
  netlist is proved equal to release 2.1's sources.
- Everything else of sections Release 2.0, the 1.1 GHz grade and Release
  2.1, dropped shape changes stands, with the limits of section Limits of the
  sign-off for the grade.

Interpretations of the requirements
===================================

The releases document ("EPS releases", section Interpretations of the
requirements) reads the requirements as follows, and
the chip's sender and software must follow the same reading.

* A sample belongs to the edge whose start time (cycle, offset and fraction)
  it has reached. When an edge starts at a fraction, its first lane is s + 1,
  and the previous edge keeps lane s.
* One loader and two banks cannot follow a shape change on every cycle. A
  shape change is therefore accepted at least 12 cycles before it starts, and
  successive shape changes start at least 12 cycles apart. Same-shape edges
  may follow every cycle. The sequencer flags a broken rule and still issues
  the edge on time.
* The block has about half the planned cell count with 8 segments, the
  largest number the requirements accept. No logic was added to reach a size.
* The specification sets no budget for the scan ports in the functional
  mode, so they take the descriptor link's 500 ps (chain 4 keeps the ring's
  4.0 ns on ``ring_clk``).
