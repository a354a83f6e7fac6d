Top, first routed layout
========================

These runs took the top from its clock trees (record ``eps_top_clock_1``)
through global and detailed routing to a filled database, a GDS with the
tile's own GDS merged in, and the whole sign-off. The tile came in as its
routed views. Four faults changed the flow on the way, and the layout now
passes every layout, timing and deck check of the sign-off.

Repair on the global routes
---------------------------

The first global route ended with 205 tracks over the derated capacity,
all with free tracks left. The repair of slew and load limits that followed
then buffered 7,187 nets (8,297 buffers, mostly on the nets over the tiles)
against crosstalk, although no net broke a limit on the routes. The
incremental route after it did not converge. We now repair only timing at
this stage. A check of the unrepaired routes found no slew, load or fanout
violation.

Hold repair with a margin of 0 or more padded every end that met hold
narrowly a second time, after the tree's stage had padded it to its margin
(1,241 buffers for a worst slack that was already +3 ps). On the routes
hold is now repaired only where it is missed (a margin just under 0), which
took 2 to 133 buffers in the later runs.

Pin access at the FIFO
----------------------

The first detailed route left 378 violations, 375 of them on the west edge
of the unmirrored FIFO half at x = 245.808 um: metal spacing, shorts and
end-of-line spacing on M4 and M5, and cut spacing on V5, each between the
nets of neighbouring SRAM pins (for example a short on M5 between
``_02373_`` and ``_02375_`` from y = 50.68 to 50.86 um).

The SRAMs' pins are 24 nm squares on M4 at 144 nm pitch. On the step grid
an unmirrored SRAM has its pin centres right under an M5 track, and the
router dropped every pin's via into that one track. The mirrored half's
pins lie between tracks and routed clean. SRAMs in R0 now stand half an M5
pitch (24 nm) east, and the next route had no violation.

Congestion at the north edge
----------------------------

A partial sign-off on that layout failed one slew limit::

  fail slew/func/SS: 1 pins over; worst u_ring_node.stage_frame[2]$_SDFF_PP0_/D 0.3502 ns (at most 0.32)

Its net ran 158 um between pins 12 um apart. The global route's overflow
(381 tracks over the derated capacity) sat above the FIFO pair and the
sequencer column, between the SRAMs' top edge and the 131 descriptor and
reset pins, where the input buffers and their hold buffers crowd into 6.48
um. The SRAMs now stand 10.8 um below the north edge. The overflow fell to
132 tracks, and the slew check passed.

Results
-------

Flow figures are at SS for setup and FF for hold with 5 % OCV. Placement and
the tree use estimated wires, global route its own estimate, and the routed
stages the extraction. Cells and area are the top's standard cells without
taps and fillers.

========================  =========  =========  =========  =========
Figure                    3_place    4_cts      5_1_grt    final
========================  =========  =========  =========  =========
Setup WNS (ns)            +0.084     +0.086     +0.069     +0.083
Setup TNS (ns)            0          0          0          0
Hold WNS, FF (ns)         -0.013     +0.007     +0.001     +0.005
Overflow (tracks)         n/a        n/a        126        n/a
Router violations         n/a        n/a        n/a        0
Cells                     11,446     12,687     12,689     12,689
Cell area (um2)           1,654.2    1,783.4    1,783.5    1,783.5
Central utilization       n/a        56.8 %     56.8 %     56.8 %
========================  =========  =========  =========  =========

The overflow counts tracks over the derated capacity, each with free tracks
left. Central utilization is the cells and SRAMs of the central region
over its area, the full die height between the fourth and fifth tiles. Of
the 1,241 cells that the tree's stage added, 1,109 are hold buffers, most
on the SRAM data inputs and the descriptor inputs.

Sign-off
--------

The whole run gave SIGNOFF OPEN: 24 checks passed, and the five that fail
stand in ``signoff/pending``. Timing, clocks, electrical limits,
parasitics, placement, grid, macros, routing, power, IR drop, DRC and LVS
passed:

=============================  ================================
Figure                         Sign-off
=============================  ================================
Setup slack, SS / TT / FF      +0.089 / +0.210 / +0.266 ns
Hold slack, SS / TT / FF       +0.018 / +0.009 / +0.005 ns
Shift mode, setup / hold       +0.821 / +0.005 ns
Clock latency, skew            290 ps, 22.7 ps
Port skew                      13.4 ps
IR drop, VDD / VSS             2.08 % / 1.26 % (at most 2.5 %)
Power (TT, workload)           34.2 mW
Router and DRC violations      0, 0
Wire length                    225,793 um, 154,822 vias
=============================  ================================

::

  ir  drop/VDD  2.0836 % (at most 2.5), 14.6 mV at clkbuf_sram_4 (234.252, 71.55)
  ir  drop/VSS  1.257 % (at most 2.5), 8.8 mV at u_shape_table.u_breakpoint_low.u_ram (280.84, 7.584)

None of the five failing checks comes from the layout: the testbench's reset monitor reads ``desc_ready`` while the
stitched chains shift (gatesim on the final netlist), the reserved
descriptor bits are unread (structure), the 216 crossings between the two
clocks have no entries (crossings), the limits give the scan ports no
budget in the functional mode (sdc), and the tile's own whole run says FAIL
and predates the ring node's change (levels).

The power and IR drop are estimates, because the tiles and SRAMs count
only with what their views and the specification state. DRC ran on 92 of
the die's 459 windows, and the SRAMs are black boxes in the GDS, DRC and
LVS, since the platform has no layout of them.
