Release 2.2
===========

Release 2.2 is the 1.1 GHz grade in two rows of four tiles
(``eps_top_1100_2x4``): release 2.1's sources and release 2.0's tile as
built, in a die of 256.176 x 166.32 um (specification, section Release 2.2:
two rows of four tiles; run records "Release 2.2: first full pass" and
"Release 2.2: closure, port buffers after legalization"). Release 2.2 is
commit ``2bcb47b``.

The release build started at 12:12:55 from a fresh clone of ``2bcb47b``
with an empty build folder and ran ``make signoff`` to its end with no step
run by hand: 2 h 18 min 30 s, exit 0, the checkout clean at the end. It
built releases 1.1 and 1.2, 2.0, 2.1 and 2.2 in turn beside each other, with
the whole sign-off runs taking turns, at the pinned thread counts. The clone
stood beside the lock folder, so the sign-off's ``lock`` check ran and passed.

Two earlier starts are not counted. The first, from ``739ff75``, was stopped
by hand after half an hour, because the derivative's planted read-back case
still held constraints written with both corners loaded, which the closure's
layout no longer tells apart from the sign-off; ``2bcb47b`` drops that plant
(run record "Release 2.2: closure, port buffers after legalization"). The
second, from a fresh clone of ``2bcb47b``, ended with exit 0 on an earlier
machine, whose build folder and log were lost with it; no figure of it is
used here.

Verdicts
--------

Every verdict and fingerprint line of the build, as ``make signoff``
summed them up at its end::

   releases 1.1 and 1.2 (build/signoff_1_x.log):
   fingerprint: PASS build/eps_top/5_3_eco.def matches eco/ring_handshake/start.fingerprint
   fingerprint: PASS build/eps_tile/final.def matches eco/ring_handshake/tile.fingerprint
   SIGNOFF PASS eps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults
   fingerprint check failed the moved cell, as it must
   SIGNOFF OPEN eps_tile_1_2 (not signed off): 28 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eps_top_1_2 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   release 2.0 (build/signoff_2_0.log):
   SIGNOFF PASS eps_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release 2.1 (build/signoff_2_1.log):
   fingerprint: PASS build/eps_top_1100/final.def matches eco/dropped_change/start.fingerprint
   fingerprint: PASS build/eps_tile_1100/final.def matches eco/dropped_change/tile.fingerprint
   fingerprint check failed the moved cell, as it must
   SIGNOFF PASS eps_top_1100_drop_eco: 31 passed; not applicable: antenna, rebuilt, faults
   release 2.2 (build/signoff_2_2.log):
   fingerprint: PASS build/eps_tile_1100/final.def matches eco/dropped_change/tile.fingerprint
   SIGNOFF PASS eps_top_1100_2x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(The fingerprint lines that the summary repeats, where a later step checked
the same file again, are given once.) The runs of ``eps_tile_1100``,
``eps_top_1100`` and ``eps_top_1100_2x4`` were made with ``--release``.
Releases 1.1, 2.0 and 2.1 are as released, and release 1.2 is as released:
its tile open on its power goal alone, its top on that tile's level.

The whole run of ``eps_top_1100_2x4`` gave::

   figures: synth_cells=7781 die_area_um2=42607 core_area_um2=42188 cell_area_um2=1779.9
            wire_length_um=2.2293e+05 power_mw=90.447 period_ns=0.909
            setup_slack_ns=0.042828 hold_slack_ns=0.003389 timed_endpoints=13670
   drop/VDD 1.9411 % (at most 2.5), 13.6 mV at u_shape_table.u_breakpoint_high.u_ram (139.576, 28.752)
   drop/VSS 2.2386 % (at most 2.5), 15.7 mV at u_shape_table.u_breakpoint_high.u_ram (139.576, 28.752)
   note: the deck ran on 89 of the die's 442 windows; --seed draws others

The final DEF and GDS of the derivative's top equal those of the closure's
layout byte for byte (MD5 ``ce2a91b1...`` and ``520bf485...``), and the
tile's final DEF is release 2.0's (``33996fbb...``).

Own checks of release 2.2
-------------------------

Each with its failing case, from ``build/signoff_2_2.log``::

   RESET XCHECK PASS (1059 clk and 105 ring_clk edges checked, handshake on 965 clk edges)
   reset check failed with the sample reset held off, as it must
   reset check failed with the ring reset held off, as it must
   PASS: 4 chains of eps_tile / PASS: 5 chains of eps_top (7475 7483 7483 7483 485 flops)
   FAIL: 2 of 4 chains of eps_tile / scan shift failed the planted chains and passed the others
   PASS: flat timing at SS / PASS: flat timing at FF / flat timing failed the tightened limits
   PASS  0 miss(es)                           (floorplan and scan check, level top_2x4)
   floorplan check failed the planted faults on exactly the expected lines
   PASS  SLVT share 10.7% of 121317 cells (limit 25%)
   equivalent: 2717 compare points (234 outputs, 2459 box pins)   (final netlist against release 2.1's sources)
   1 differing points, 0 outside release 2.1's change
   equivalence failed the derivative against release 2.0's sources, in release 2.1's change only, as it must
   the sign-off's feed points are the grid stage's
   the feed point comparison failed a list with a point missing, as it must
   seed 1: PASS  drc  3 of 3 items passed, 754 s
   seed 2: PASS  drc  3 of 3 items passed, 765 s
   151 of 442 windows checked by at least one draw (34.2 %)
   Hand-off read-back: 1 failed
     note: eps_top func FF: desc_data[29] rise: +2.51 ps
   the read-back failed at its listed miss only (signoff/pending, handoff_readback_2_2)
   the read-back failed the planted faults, as it must
   the LEF read-back failed the DAC port under the wrong column, as it must

Floorplan figures of the check: aspect 1.54 (1.3 to 1.7), die 42,607.19 um2
(goal at most 43,087.75), channels in the rows 2.160 um, middle channel
6.480 um, strips 4.32 um, central column 31.536 um wide at 55.0 % of its
5,245 um2 (52 % +-5), 14 spare groups at least 11.498 um apart (rule: at
least 5.901 um), signal layers M2 to M7.

The hand-off's 16 worst slacks lie within 0.418 ps of the sign-off's (worst:
the top's functional setup at SS, 42.828 against 43.246 ps). Of its Liberty
rows, one is outside the 2 ps tolerance, as listed in ``signoff/pending``:
the top's FF view asks 2.51 ps more hold at ``desc_data[29]`` than the flat
paths need (run record "Release 2.2: closure, port buffers after
legalization").

Flat timing across the hierarchy
--------------------------------

At 0.909 ns on the sign-off's extraction (``make g2x4-own-checks``; loop
table in ``runs/loop_slack_2_2.rst``)::

   SS  setup +34.6 ps (g_tile[4] high_product_q[23]), hold +16.2 ps
       insertion 288.9 to 317.2 ps (mean 301.0), skew 28.3 ps, port register offset 4.9 ps
       loop +119.2 ps in every tile
       south  290.0  295.9  306.6  skew 16.6  inputs +286.5  dac +358.4
       north  301.0  306.8  317.2  skew 16.1  inputs +346.8  dac +226.7
   FF  setup +184.0 ps, hold +5.7 ps (u_ring_node.stage_frame[0])
       insertion 171.7 to 197.4 ps, skew 25.7 ps, port register offset 3.6 ps
       south  180.0  183.9  190.7  skew 10.7  inputs +48.7   dac +43.6
       north  187.2  190.9  197.4  skew 10.2  inputs +47.2   dac +77.3

The row lines give the insertion of the row's tile registers (min, mean,
max) and the worst slack of the tiles' inputs (the descriptor broadcast from
the top) and of the DAC ports, setup at SS and hold at FF.

Against release 2.1
-------------------

Release 2.1's figures come from the same build (``build/signoff_2_1.log``),
and its rows from ``make g2x4-compare-rows-2-1``, run on that build's layout
and extraction at ``cce952a`` (eight tiles as one row; the target is not
part of ``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.1 (``eps_top_1100_drop_eco``)
     - Release 2.2 (``eps_top_1100_2x4``)
   * - Die
     - 511.488 x 84.24 um, 43,087.7 um2
     - 256.176 x 166.32 um, 42,607.2 um2
   * - Aspect
     - 6.07 : 1
     - 1.54 : 1
   * - Top's sign-off slack
     - setup +44.2 ps SS, hold +6.0 ps FF
     - setup +42.8 ps SS, hold +3.4 ps FF
   * - Flat timing
     - setup +34.6 ps SS, hold +2.2 ps FF
     - setup +34.6 ps SS, hold +5.7 ps FF
   * - Broadcast (tiles' inputs), setup at SS
     - +71.7 ps (one row)
     - +286.5 ps south, +346.8 ps north
   * - Broadcast, hold at FF
     - +46.7 ps
     - +48.7 ps south, +47.2 ps north
   * - DAC ports, setup at SS
     - +349.2 ps
     - +358.4 ps south, +226.7 ps north
   * - DAC ports, hold at FF
     - +46.3 ps
     - +43.6 ps south, +77.3 ps north
   * - Insertion at SS, all registers
     - 282.6 to 313.7 ps
     - 288.9 to 317.2 ps
   * - Insertion at SS, tile registers by row
     - 282.6 to 299.5 ps (mean 288.6)
     - south 290.0 to 306.6 (295.9), north 301.0 to 317.2 (306.8)
   * - Insertion at FF, all registers
     - 179.7 to 198.6 ps
     - 171.7 to 197.4 ps
   * - Skew across the hierarchy, SS / FF
     - 31.1 / 19.0 ps
     - 28.3 / 25.7 ps
   * - Port registers from the top's mean, SS
     - 10.5 ps
     - 4.9 ps
   * - Static drop of the top, VDD / VSS
     - 2.41 % / 1.33 %
     - 1.94 % / 2.24 %
   * - Power, sustained window (TT)
     - 90.331 mW
     - 90.447 mW
   * - Wire length of the top
     - 228,820 um
     - 222,930 um
   * - Top's cells: synthesis, final, area
     - 7,781; 12,951; 1,814.2 um2
     - 7,781; 12,349; 1,779.9 um2
   * - Cells of the hierarchy, SLVT share
     - 121,919, 10.4 %
     - 121,317, 10.7 %
   * - Loop slack, every tile
     - +119.2 ps
     - +119.2 ps

The broadcast gains 215 to 275 ps of setup, since the descriptor link now
enters over the column and reaches its tiles across at most half of a die
256 um wide, where release 2.1's row was 511 um long. The
north row's DAC ports lose 132 ps against the south row's: their registers
are clocked 11 ps later (the trunk's north arm on M6) and their outputs run
the height of the south row to the south edge. The north row's DAC hold at
FF gains for the same reasons.

Not checked: device LVS, dynamic IR drop and capture in test mode, as in
the earlier releases. DRC of the top beyond the release build's two draws is
in run record "DRC draws of release 2.2".
