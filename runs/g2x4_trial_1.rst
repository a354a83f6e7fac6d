Release 2.2: trial placement of two rows of four
===============================================

Release 2.2 lays the grade's top out as two rows of four tiles on release
2.0's tile as built (section Release 2.2: two rows of four tiles of the
specification). Before the first full pass we placed it and routed it
globally at 0.909 ns, at SS with scan flip-flops, clock gates, 5% OCV and the
specification's uncertainty in, to read the broadcast to each row, the DAC
ports of each row, the top's worst paths and the congestion at the north end
and in the middle channel. Every trial ran ``make g2x4-place`` and ``make
g2x4-grt`` at 8 threads on the top synthesized from release 2.1's sources
(7,794 cells, the same netlist as release 2.1's synthesis), and ``make
g2x4-rows`` at each stage for the figures by row.

Trial A took the first floorplan: the SRAM stack from the north with no
regard to the channel, the ring node's region of the grade's area (840 um2)
over the column's north-west corner, and the spare groups over the whole
column. Trial B is the floorplan as committed.

Results
-------

Slacks are in ps, setup at SS and hold at FF. Placed figures have ideal
clocks, global-route figures the built trees and wires from the global
routes. Broadcast is the worst path into the tiles' inputs of the row, DAC
the worst path from the row's tiles to their DAC ports.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - Trial A
     - Trial B
     - Grade (release 2.0)
   * - Placed setup, top's worst
     - +83.7
     - +86.0
     - +89
   * - Placed broadcast, south row / north row
     - +287.0 / +284.2
     - +310.4 / +387.7
     - n/a
   * - Placed DAC, south row / north row
     - +351.1 / +208.6
     - +350.6 / +211.2
     - n/a
   * - Global route setup / hold
     - +54 / +6
     - +54 / +2
     - +14 / +6
   * - Global route broadcast, south / north
     - n/a
     - +245.1 / +285.1
     - n/a
   * - Global route DAC, south / north
     - n/a
     - +315.3 / +171.9
     - n/a
   * - Global route insertion at SS, most (ps)
     - 335.7
     - 335.7
     - 329.6
   * - Global route skew at SS (ps)
     - 35.7
     - 36.6
     - 35.4
   * - Global route overflow after the extra passes (tracks)
     - 95
     - 65
     - 132

Timing is far inside the bar of 5% of the period (45 ps): the top's worst
path keeps +54 ps at global route (``u_desc_fifo`` and the sequencer's
product registers), and the broadcast keeps +285 ps to the north row, where
the grade's worst tile input had +71.9 ps over a longer run. The plan's
alternative, the north row mirrored so that both rows' broadcast pins face
the middle channel, was therefore not taken. The north row's DAC ports read
about 140 ps less than the south row's, for their 80 um M7 run across the
south row, and keep +172 ps. No RTL change was asked for.

Congestion
----------

The global router's report after repair (``5_1_grt_congestion_repaired``)
lists 39 gcell edges over capacity, all horizontal and all at the north end.
Most lie along x = 132.2 to 134.5 um between y = 153.9 and 166.3 um, where
the descriptor pins over the FIFO halves turn west into the column's logic at
the FIFO's north-west corner, and a few in the north strip over tiles 1, 3, 5
and 7 (x = 48 to 60 and 194 to 198 um), where the broadcast meets the north
row's pins. The middle channel has none. Trial A's report had its worst edges
at the column's west edge (x = 111.7 to 112.3 um, y = 161.9 to 166.3 um),
where the ring and scan pins come in beside the ring node's region, and along
the same FIFO corner. The detailed router cleared every edge in trial B (0
violations, run record "Release 2.2: first full pass").

Causes and fixes
----------------

- Spare groups. In trial A the grade's rule spread 14 groups over the whole
  column on a grid of 9 rows by 2 columns, and the east column's points fell
  on the SRAMs. Their spots crowded west of the SRAMs, and the later
  legalizations brought groups 3 and 5 to 6.34 um, under the rule's 7.88 um.
  The spare region is now the column's logic west of the coefficient table
  (112.320 to 124.656 um), and the spare cells are fixed once placed: 14
  groups on 14 rows, closest pair 10.67 um against 5.90 um.
- Ring node region. Over the north-west corner it took the whole width of the
  spare region, so the rule found no spot for the north groups. It now stands
  in the lane between the coefficient table's wall and the FIFO's (8.64 um
  wide, 43.2 um high), sized for the ring node's 179 um2 of cells at about
  half density.
- Clock trunk. The middle channel's arm stands under the clock pin, at the
  die's middle, where the coefficient table first reached into the channel.
  An SRAM over that point now goes below the channel.
- Descriptor pins. At 0.233 um the pins fell on whole tracks at 0.240 um and
  ran 0.3 um past the column. The spacing is now rounded to whole tracks
  before the row is centred (112.476 to 143.676 um).
- SRAM rows. With the stack on a 0.27 um step the coefficient table stood
  half an M4 pitch off its pins' tracks, and the first detailed route stopped
  with no access to any of its 541 pins (DRT-0073). Every SRAM's bottom edge
  is now set on the M4 pitch, as in the grade.

The placed and routed pictures are ``eps_top_1100_2x4_placed.png`` and
``eps_top_1100_2x4_routed.png`` in this folder.
