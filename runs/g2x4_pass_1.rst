Release 2.2: first full pass
============================

The first full pass takes the floorplan of trial B (run record "Release 2.2:
trial placement of two rows of four") through scan chains, the scripted
trunk, the trees, global and detailed routing, the grade's post-route ECO
stage and GDS, with ``make g2x4-top`` at 8 threads. The ECO stage found
nothing to repair. The whole sign-off then ran on ``eps_top_1100_2x4`` in
both modes (``make g2x4-signoff``, its own ``--out``).

Sign-off
--------

The first whole run (layout of commit ``658a76c`` with the feed points of
the grid stage as it then stood) failed two checks and passed 28::

   ERROR ir           1 of 2 items passed, 245 s
           error drop/VSS: power.sources: ['M9', 85.1, 2.16] lies on no wire of VSS
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for eps_top_1100_2x4
   SIGNOFF FAIL eps_top_1100_2x4 (not signed off): 28 passed; failed: ir, record

Both are classed and closed. The grid stage put four feed points on each M9
strap under a pad, from 2 um above the pad's lower edge. On this die the
outer pad rows lie 0.16 um inside the die's edges, and pdngen ends the VSS
straps at 3.325 um, so the lowest points of the south pads fell off the
straps. The derivative's grid stage (``flow/grade_2x4/pdn.tcl``) keeps the
points on the straps (185 points, 80 VDD and 105 VSS), the sign-off's
configuration lists them, and ``make g2x4-feed-points`` compares the two,
with ``g2x4-feed-points-bad`` failing a list with one point missing. The
layout itself did not change. The record row was then written by a
``--record`` run of commit ``0d32aa3``'s layout (the same final DEF)::

   PASS  slack        36 of 36 items passed, 46 s
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 591 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: ... die_area_um2=42607 ... wire_length_um=2.2314e+05 power_mw=90.461
     setup_slack_ns=0.059602 hold_slack_ns=0.0042 ...
   SIGNOFF PASS eps_top_1100_2x4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop is 1.94 % on VDD and 2.24 % on VSS, both at the breakpoint table
(139.6, 28.8 um), against the top's share of 2.5 % (``signoff run --only
ir``). A run with the release bars on the same layout followed::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eps_top_1100_2x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(``signoff run signoff/eps_top_1100_2x4.toml --release``, layout of commit
``7c85344``, the same final DEF).

Own checks
----------

All ran on the sign-off's extraction of this layout (``make
g2x4-own-checks``, ``g2x4-equiv``, ``g2x4-equiv-bad``, ``g2x4-vt-share``,
``g2x4-floorplan``, ``g2x4-floorplan-bad``), each failing case failing as it
must.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Result
     - Target
   * - Flat setup at SS (0.909 ns)
     - +34.6 ps, inside tile 2
     - >= 0
   * - Flat hold at FF
     - +4.5 ps (``u_ring_node.stage_frame[0]``)
     - >= 0
   * - Insertion, SS, all registers
     - 289.4 to 317.9 ps, mean 301.2
     - at most 595 ps
   * - Insertion, FF
     - 171.4 to 197.9 ps, mean 187.0
     -
   * - Skew, SS / FF
     - 28.5 / 26.5 ps
     - at most 100 ps
   * - South row tiles' registers, SS / FF
     - 290.3 to 306.3 (mean 295.9) / 180.1 to 190.4 ps
     -
   * - North row tiles' registers, SS / FF
     - 301.5 to 317.9 (mean 307.3) / 187.4 to 197.9 ps
     -
   * - Top's registers, SS
     - 289.4 to 301.9 ps, mean 294.3
     -
   * - Port registers from their level's mean, SS
     - 3.3 ps (top), 4.9 ps (tiles)
     - within 50 ps
   * - Loop slack, every tile
     - +119.2 ps
     - >= 0
   * - Broadcast, worst tile input, south / north row
     - +293.9 / +339.9 ps setup, +48.7 / +47.0 ps hold
     - >= 0
   * - DAC ports, south / north row
     - +358.5 / +226.2 ps setup, +43.7 / +77.4 ps hold
     - >= 0
   * - Scan shift
     - 5 chains of the top, 4 of the tile
     - every chain
   * - Four-state reset, release 2.1's sources
     - PASS, and fails with either reset held off
     -
   * - Final netlist against release 2.1's sources
     - equivalent, 2,717 compare points
     - proved
   * - Final netlist against release 2.0's sources
     - 1 differing point (``load_bank``), in release 2.1's change
     - must fail there
   * - SLVT share over the hierarchy
     - 10.8 % of 121,316 cells
     - at most 25 %
   * - Floorplan and scan targets
     - 0 misses
     -

The north row's registers are clocked 11.4 ps after the south row's at SS.
The trunk gives both rows the same wire within 0.6 um (202.0 to 204.3 um),
and the cause of the difference was not traced in this pass. It is within
the skew target, and the DAC registers of both rows stay on one edge: the
north row's DAC outputs, with the longer wire and the later clock, keep
+226 ps.

The flow's ECO session and the sign-off agree closely on this layout (``make
g2x4-endpoints``, the sign-off's 20 worst endpoints): setup at SS reads
-3.95 to +0.70 ps apart (flow minus sign-off) and hold at FF -0.05 to
+0.68 ps. The largest hold spread is at the ring node's inputs
(``u_ring_node.stage_frame[0]``, ``stage_data[0][*]``), where the flow's
session still picks one port-budget reference for both corners. The grade's
top ECO stage, which this top runs, repairs hold only below 0.6 ps; with the
worst hold at +4.2 ps it found nothing to do, but a repair on this top would
need its floor at 0.7 ps to cover the spread.

Power is 90.46 mW on the sustained window at TT, 5.27 mW of it in the top's
own cells. Over the column's 5,245 um2 that is 1.0 W/mm2 for the top's cells
and 7.2 W/mm2 with the SRAMs' estimated power (7.1 W/mm2 in release 2.1's
central region of the same area).

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.2, first pass
   * - Die
     - 511.488 x 84.24 um, 43,087.7 um2
     - 256.176 x 166.32 um, 42,607.2 um2
   * - Aspect
     - 6.07
     - 1.54
   * - Pads
     - 10 by 2, ten of each net
     - 5 by 4, ten of each net
   * - Top setup / hold (sign-off)
     - +44.2 / +6.0 ps
     - +59.6 / +4.2 ps
   * - Flat setup at SS / hold at FF
     - +34.6 / +2.2 ps
     - +34.6 / +4.5 ps
   * - Insertion at SS
     - 283 to 314 ps
     - 289 to 318 ps
   * - Skew at SS / FF
     - 31.1 / 19.0 ps
     - 28.5 / 26.5 ps
   * - Static drop, top
     - 2.41 %
     - 1.94 % VDD, 2.24 % VSS
   * - Power, sustained window
     - 90.33 mW
     - 90.46 mW
   * - Top's wire length
     - 228,820 um
     - 223,140 um
   * - Top's cell area (sign-off)
     - 1,814.2 um2
     - 1,785.7 um2
   * - SLVT share
     - 10.4 %
     - 10.8 %

Hand-off
--------

The derivative's hand-off views were made from this layout (``make
g2x4-handoff``, constraints per mode and corner, the tile's views copied
from release 2.0's hand-off) and read back (``make g2x4-handoff-readback``).
Manifests, LEF (with the lanes-under-columns rule: 224 of 224 ports within
0.024 um of their places), GDS and the top in scan shift pass, and all 16
slack comparisons are within 1 ps of the sign-off (worst +0.853 ps, the top's
functional setup at SS). The comparison of the top's Liberty with its flat
paths fails 6 of 90 rows against its 2 ps tolerance::

   eps_top func FF desc_data hold            +2.66 ps  (desc_data[29] rise)
   eps_top shift SS/FF/TT scan_in setup      +2.07 / +2.52 / +2.50 ps
   eps_top shift FF/TT scan_in hold          -2.16 / -2.13 ps  (scan_in[3] fall)

The port ``scan_in[3]`` drives an 11.6 fF net, 47 um from its pin on the
north edge (x = 99 um) west to a repair buffer (``rebuffer147``, at 51.7,
164.2 um) in the north strip over tile 1. The placement stage buffers an input at its pin when
its nearest load lies more than 20 um away, and the grade's top had all four
``scan_in`` ports buffered so, but here ``scan_in[2]`` and ``scan_in[3]`` were
not; why the rule passed them over was not traced. The ``desc_data[29]`` row's
cause was not found. Both are left to the closure. The read-back's planted
cases fail as they must (``make g2x4-handoff-bad``,
``g2x4-handoff-readback-bad``), among them a DAC port moved under the wrong
column in a copy of the LEF, which fails the lane rule.

Not done in this pass: DRC beyond the whole run's 89 of 442 windows (further
draws run on idle cores, ``make g2x4-drc-draws``), the read-back's six
Liberty rows, and the release build.
