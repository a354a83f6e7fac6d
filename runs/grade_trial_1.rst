1.1 GHz grade: trial netlist
============================

The plan's estimate for the grade took the 1.x layouts' delays to 0.909 ns:
the accumulator loop at about -14 ps, a Horner product stage at about
-51 ps and the top at about -16 ps at SS. Before any stage was added we
synthesized and placed both levels at 0.909 ns to see what the slack really
is once synthesis and repair target the faster clock. Both runs used the
1.x flow unchanged, with the grade's functional constraints (period 909 ps,
everything else as in 1.x), scan flip-flops, clock gates, 5% OCV and the
specification's uncertainty.

Trial 0 took the RTL of release 1.1. Trial 1 took the grade's RTL at commit
``62c4111`` (the split loop and the new ring handshake) with the spare cells
in, through ``make grade-tile grade-top``.

Results
-------

Slacks are in ps, at SS for setup and at FF for hold. Placed timing has
ideal clocks, routed timing the built trees and extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Figure
     - Tile, trial 0
     - Tile, trial 1
     - Top, trial 0
     - Top, trial 1
     -
   * - Cells after synthesis
     - 11,617
     - 11,698
     - 7,909
     - 7,916
     -
   * - Synthesis slack (ideal wires)
     - -43.8
     - -42.2
     - -8.2
     - -7.2
     -
   * - Placed setup
     - +46
     - +19
     - +101
     - +80
     -
   * - Placed loop, ``phase_loop_q`` to itself
     - +109
     - +91
     - n/a
     - n/a
     -
   * - Routed setup
     - +39
     - +31
     - +72
     - +18
     -
   * - Routed hold at FF
     - +11
     - +11
     - +4
     - +5
     -
   * - Routed loop
     - +89
     - +90
     - n/a
     - n/a
     -
   * - Cells after routing
     - 13,478
     - 13,440
     - 12,943
     - 12,685
     -
   * - SLVT share after routing
     - 12.7%
     - 10.7%
     - n/a
     - n/a
     -

Synthesis reads slack with ideal wires and fan-out estimates only, and its
negative figures were all taken back by the flow's repair. Both levels
placed well inside 5% of the period (45 ps), and the tile's worst placed
path in trial 1 is a Horner product stage::

   Startpoint: g_lane[1].u_lane.position[51]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_step2.low_product_q[16]$_DFF_P_
                                    19.35   slack (MET)

So no stage was added (the stage table of the specification counts none),
and neither the multipliers' structure nor the broadcast was changed. The
only timing change in the RTL is the loop, made because the plan aims at
its carry. Alone at SS with ideal wires it took the loop from 229 to
193 ps and the lane path from 211 to 208 ps. In the placed tile the loop
moved from +109 to +91 ps, within the run-to-run spread of placement, since
the loop was not the tile's worst path.

Outline
-------

``scripts/grade_outline.py`` repeats the 1.x floorplans' arithmetic on the
synthesis areas. From the 1.x synthesis it gives the 1.x outline exactly
(tile 53.568 x 75.6 um, top 508.032 x 84.24 um). From trial 0 it keeps the
tile's height of 75.6 um and gives a tile of 54.000 x 75.6 um and a top of
511.920 x 84.24 um, 6.08:1. Trial 1's top came out 511.488 um wide. Both
trials pass the script's check against their placed DEFs.

Spares
------

``flow/grade/spares.tcl`` put 15 groups (120 spare cells and 15 tie cells)
into the tile after global placement, against 11,956 cells there, and
13 groups (104 spare cells and 13 tie cells) into the top's central
region. The flow's later stages ran unchanged. In trial 1 the tile's four
chains hold 882, 883, 883 and 883 flip-flops and the top's five 418, 419,
419, 419 and 485, with no spare among them, and the tree builder clocked
the spare flip-flops at both levels.

Not done in the trial: sign-off, flat timing, power.
