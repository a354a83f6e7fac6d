============
EPS releases
============

The edge pulse synthesizer has been released seven times since release 1.0,
each time as a commit that ``make signoff`` builds in a fresh clone. Releases
1.0.1, 1.1, 1.2 and 1.3 run the sample clock at 1.0 GHz on one floorplan,
release 2.0 is a faster grade at 1.1 GHz on an outline of its own, release
2.1 fixes a defect of the grade's top as a metal-only ECO, and release 2.2
lays the grade's top out in two rows of four tiles. Release 1.3 takes
release 2.1's fix, which also mends the loader's catch-up, into the 1.0 GHz
top as a functional ECO. The newest release comes first below. Setup is at
SS and hold at FF throughout, with 5% OCV and the specification's
uncertainty. SRAM timing and power rest on typical-only views and are
estimates.


Release 1.3, the loader's catch-up
==================================

Release 1.3, commit ``a0707d5``, is release 1.1 with the loader change of
release 2.1 taken into its routed top as a second functional ECO
(``eco/loader_catchup``; specification, section Release 1.3: the loader's
catch-up). It mends two defects that releases 1.0.1, 1.1 and 1.2 share: the
loader missed the catch-up by the second following good shape change after
broken rules in a row (design review L36), and a dropped shape change could
change the samples of an edge issued before it (L22). On release 1.1 the two
catch-up tests find 16 and 576 wrong samples and nine drop tests up to
36,550; on release 1.3 none of the 14 finds any. The ECO added 16 cells and
removed 9, moved and resized none, and routed 76 nets again, and the tile is
release 1.0.1's (run record "Release 1.3 ECO: the loader's catch-up").
``make signoff`` in a fresh clone of ``a0707d5`` built it beside the other
releases in 3 h 8 min 24 s and gave SIGNOFF PASS with ``--release`` on
``eps_top_loader_eco`` (run record "Release 1.3").

Release 1.2's tile goes into release 1.3's top as it went into release
1.1's: ``eps_top_loader_eco_1_2`` gives SIGNOFF OPEN on that tile's power
goal alone, as release 1.2 does.

Every figure in this table comes from the release build of ``a0707d5`` in a
fresh clone (run record "Release 1.3"), but for those that name another run.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Target
     - Specification
     - Measured at ``a0707d5``
     - Run
   * - Sample clock at SS, top
     - 1.0 GHz, slack >= 0
     - setup +72.5 ps, hold +5.2 ps (release 1.1: +74.7, +5.7)
     - ``eps_top_loader_eco`` sign-off
   * - Tile
     - 1.0 GHz, slack >= 0
     - release 1.0.1's, fingerprint passed: setup +39.8 ps, hold +8.5 ps
     - ``eps_tile`` sign-off
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +39.8 ps (SS), hold +6.5 ps (FF)
     - ``make loader-eco-own-checks``
   * - Accumulator loop, each tile
     - deliverable
     - +76.7 ps in all eight tiles
     - flat timing
   * - Scan shift
     - 100 MHz
     - setup +0.75 ns, hold +5.2 ps; all five chains shift
     - sign-off, shift mode; own checks
   * - Clock insertion delay
     - at most 595 ps
     - 280 to 300 ps (SS), 174 to 198 ps (FF)
     - flat timing
   * - Clock skew
     - at most 100 ps
     - 19.8 ps (SS), 23.5 ps (FF)
     - flat timing
   * - Port registers to their level's mean
     - within 50 ps
     - 8.3 ps (SS), 6.0 ps (FF)
     - flat timing
   * - Static IR drop, top
     - 2.5% per rail
     - 2.18 % VDD, 1.29 % VSS
     - sign-off
   * - Power on the workload (TT)
     - reported
     - 70.72 mW (release 1.1: 70.71 mW)
     - sign-off
   * - SLVT share
     - at most 25%
     - 9.5 % of 118,125 cells
     - ``make loader-eco-vt-share``
   * - Catch-up and drops
     - samples as specified
     - 0 wrong samples in 14 tests (release 1.1: 16, 576, and up to 36,550)
     - ``make loader-eco-tests``, ``loader-eco-tests-released``
   * - Clock ratios
     - none set
     - the new tests pass at all 69 points; three tests fail at the points
       where release 1.1's fail
     - ``make ratio-sweep-1-3`` (run record "Release 1.3 ECO: the loader's
       catch-up")
   * - ECO cells
     - goals of the plan
     - 16 added, 9 removed, 0 moved or resized, 76 nets routed again
     - sign-off goals
   * - Frozen top of release 1.1
     - ports, pins, pin order, outline, placement
     - 0 changes each, 9 removed cells named
     - sign-off ``frozen``
   * - Equivalence, final netlist
     - proved
     - proved against the patched RTL; release 1.1's fails at one point of
       the changed logic
     - ``make loader-eco-equiv loader-eco-equiv-bad``
   * - DRC
     - none
     - 0 in every draw; all 40 windows that the ECO changed checked
     - ``make loader-eco-drc-windows``
   * - Hand-off read-back
     - within 1 ps of sign-off, views within 2 ps of flat
     - 16 of 16 slacks within 0.60 ps, 78 view comparisons within 1.04 ps
     - ``make loader-eco-handoff-readback``
   * - With release 1.2's tile
     - as release 1.2
     - SIGNOFF OPEN on the tile's power goal alone (5.524 mW)
     - ``eps_top_loader_eco_1_2`` sign-off


Release 2.2, two rows of four tiles
===================================

Release 2.2, commit ``2bcb47b``, is the grade for chips that place their
four channel blocks in a two by two array: the same function, ports, clocks
and targets as release 2.1, on release 2.1's sources and release 2.0's tile
as built, in a die of 256.176 x 166.32 um (1.54:1, 42,607.2 um2) with two
rows of four tiles and the top's logic and SRAMs in a central column
(specification, section Release 2.2: two rows of four tiles). ``make
signoff`` in a fresh clone of ``2bcb47b`` built it beside releases 2.1, 2.0,
1.1 and 1.2 in 2 h 18 min 30 s and gave SIGNOFF PASS with ``--release`` on
``eps_top_1100_2x4`` in both modes, with the tile's fingerprint passing and
the earlier releases as released (run record "Release 2.2"). Its final
layout equals the closure's byte for byte.

The figures: setup +42.8 ps at SS and hold +3.4 ps at FF at the top, flat
timing across the hierarchy +34.6 ps and +5.7 ps, the loop +119.2 ps in
every tile, a static drop of 1.94 % on VDD and 2.24 % on VSS with a 5 by 4
pad array, 90.45 mW. The descriptor broadcast gains over 200 ps of setup
against release 2.1's row, while the north row's DAC ports keep +226.7 ps,
132 ps less than the south row's: that row is clocked 10.9 ps later, through
the trunk's north arm on M6, and its outputs run the height of the south
row. The hand-off is made and read back with one row open (the top's FF
Liberty at ``desc_data[29]``, 2.51 ps against 2 ps): the Liberty is written
by the layout tool's timer, which times one ``AO221x1`` arc on that path
2.4 ps faster than OpenSTA, so the view asks more hold than the flat paths
need; the row is listed in ``signoff/pending`` (run record "Release 2.2:
closure, port buffers after legalization"). DRC draws are in run record
"DRC draws of release 2.2". The way there is in run records "Release 2.2:
trial placement of two rows of four", "Release 2.2: first full pass" and
"Release 2.2: closure, port buffers after legalization", and the README
gives the targets table of this release.

Two weaknesses of the build were seen after the release. The tile's GDS
carries its write time in its library and structure headers, so a tile GDS
built again differs from another build's in those bytes alone (the final
DEFs and the top's GDS repeat byte for byte), and a whole run of the top
then fails ``levels`` until a run of the tile has judged that GDS (run record
"DRC draws of release 2.2"). The project's flat timing takes a level's
parasitics from the sign-off's folder only where those files are newer than
the level's final DEF, and otherwise from the flow's own extraction, so a
copied build folder can time with the other extraction (seen once in the
comparison of the rows with release 2.1: loop +116.3 ps against +119.2 ps,
run again on the sign-off's extraction).


Release 2.1, dropped shape changes
==================================

Release 2.1 fixes design review case L22, which every earlier release has:
when a descriptor carrying a shape change is dropped as late, the changes
queued behind it keep the bank alternation that counted it, and the next load
can overwrite the bank that an edge issued before the drop still plays. In
release 2.1 a dropped descriptor never changes a sample of an edge issued
before it (specification, section Release 2.1: dropped shape changes). On
release 2.0 the drop tests find up to 36,550 wrong samples a test; on
release 2.1 they find none.

The fix is a patch of the sequencer, the loader and the top
(``eco/dropped_change``), taken into release 2.0's final routed top as a
metal-only ECO: 11 spare cells connected, 26 nets routed again on M2 to M5,
no cell added, removed, moved or resized, and M6 to M9 with V5 to V8 held.
Eight masks differ from release 2.0 (M2 to M5 and V1 to V4). The tile is
release 2.0's. The figures of release 2.0 stand within 0.3 ps (run records
"Release 2.1 ECO: dropped shape changes" and "Release 2.1").

The read-back of the top's hand-off views first missed its 1 ps tolerance at
one comparison (setup at FF, 1.49 ps), because the hand-off's constraints
counted the port budgets from one register for both corners and the sign-off
from one per corner. The hand-offs of releases 2.0 and 2.1 are now written
with one SDC per mode and corner, each from a session with that corner alone.
Release 2.1's 16 slack comparisons are then within 0.33 ps (``make
drop-eco-handoff-readback``) and release 2.0's within 0.011 ps (``make
grade-handoff-readback``).

Every figure in this table comes from the release build of commit
``b66cd08`` in a fresh clone (run record "Release 2.1"), but for those that
name another run. The figures that the ECO leaves alone are release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Target
     - Specification
     - Measured at ``b66cd08``
     - Run
   * - Tile at 1.1 GHz (0.909 ns)
     - slack >= 0
     - setup +34.6 ps, hold +8.5 ps
     - ``eps_tile_1100`` sign-off
   * - Top at 1.1 GHz
     - slack >= 0
     - setup +44.2 ps, hold +6.0 ps
     - ``eps_top_1100_drop_eco`` sign-off
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +34.6 ps, hold +2.2 ps
     - ``make drop-eco-own-checks``
   * - Accumulator loop, each tile
     - deliverable
     - +119.2 ps
     - flat timing
   * - Clock insertion delay
     - at most 595 ps
     - 283 to 314 ps (SS), 180 to 199 ps (FF)
     - flat timing
   * - Clock skew
     - at most 100 ps
     - 31.1 ps (SS), 19.0 ps (FF)
     - flat timing
   * - Port registers to their level's mean
     - within 50 ps
     - 10.5 ps (top), 4.9 ps (tiles)
     - flat timing
   * - Power, sustained window (TT)
     - reported
     - 6.615 mW a tile, 90.3 mW for the block
     - sign-offs
   * - SLVT share
     - at most 25%
     - 10.4 %
     - ``make drop-eco-vt-share``
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - 0.21%, 2.41%
     - sign-offs
   * - Edges before a dropped descriptor
     - samples unchanged
     - 0 wrong samples in 12 tests (release 2.0: up to 36,550)
     - drop tests
   * - ECO cells
     - none added, removed, moved or resized
     - 0, 0, 0, 0; 11 spare cells used, 26 nets routed
     - sign-off goals
   * - Masks
     - M1 to M5 and their vias at most
     - 8 of 41 differ (M2 to M5, V1 to V4)
     - ``make drop-eco-masks``
   * - Clock ratios
     - none set
     - 37 tests pass at 69 points
     - run record "Release 2.1 ECO: dropped shape changes"
   * - Equivalence, final netlists
     - proved
     - both proved
     - own checks
   * - Hand-off read-back
     - within 1 ps of sign-off
     - 16 of 16 slacks within 0.33 ps with per-corner constraints (at ``7cc619d``; 1.49 ps at the release)
     - ``make drop-eco-handoff-readback``
   * - DRC
     - none
     - 0 in every draw; 448 of the top's 468 windows and all 15 that the ECO touched checked
     - run record "DRC draws of release 2.1"


Release 2.0, the 1.1 GHz grade
==============================

Release 2.0, the 1.1 GHz grade, is commit ``000741d``, built in a fresh
clone and signed off with ``--release``. The grade runs ``clk`` at 0.909 ns
for a 17.6 GS/s generator, with the same ports, latency (17 cycles) and
function. Its sources are the released RTL with four changed modules in
``grade/rtl`` (a loop add split at bit 20 with a registered carry, and a ring
handshake whose status is exact at every clock phase), frozen at
``2cb589f``, and its testbench is release 1.1's with the ring tests'
stimulus sized from the clock ratio (``grade/tb``). ``make grade-diff``
shows the difference from release 1.1.

Both levels are laid out anew on the 1.x floorplan at the outline that the
grade's synthesis gave (tile 54.000 x 75.6 um, top 511.488 x 84.24 um, the
locked die-area goals), with spare cells on a grid, so the grade is not a
drop-in for the 1.x outline. ``make signoff`` in a fresh clone built both
levels and gave SIGNOFF PASS with ``--release`` for ``eps_tile_1100`` and
``eps_top_1100`` (setup +34.6 and +44.2 ps at SS, hold +8.5 and +6.0 ps at
FF, 6.615 mW a tile, 90.3 mW for the block, drop 0.21 % and 2.41 %), and its
final layouts equal those of the closure runs byte for byte. Flat timing
across the hierarchy passes with hold +2.2 ps at FF and the loop +119.2 ps
in every tile, the hand-off views are read back, and DRC checked every
window of the tile and 172 of the top's 468 (run records "Release 2.0" and
"1.1 GHz grade: closure").

For the grade, closure also fixed the flow's hold correlation with the
sign-off at its cause (the router's extraction, and SRAM clock pins counted
as register sinks), pinned the layout's thread count in the stage hashes,
and spread the spare groups by a rule that the floorplan check applies.

Every figure in this table comes from the release build of commit
``000741d`` in a fresh clone (``make signoff``, recorded in run record
"Release 2.0"). The clock ratios are the exception, and name their commit.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Target
     - Specification
     - Measured at ``000741d``
     - Run
   * - Sample clock at SS, tile
     - 1.1 GHz (0.909 ns), slack >= 0
     - setup +34.6 ps, hold +8.5 ps
     - ``eps_tile_1100`` sign-off
   * - Sample clock at SS, top
     - 1.1 GHz, slack >= 0
     - setup +44.2 ps, hold +6.0 ps
     - ``eps_top_1100`` sign-off
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +34.6 ps (SS), hold +2.2 ps (FF)
     - ``make grade-own-checks``
   * - Accumulator loop slack, each tile
     - deliverable
     - +119.2 ps in all eight tiles
     - ``make grade-flat-timing-SS``
   * - Ring clock, scan shift
     - 100 MHz
     - met in both modes
     - sign-offs
   * - Clock insertion delay
     - at most 595 ps
     - 283 to 314 ps (SS), 180 to 199 ps (FF)
     - ``make grade-own-checks``
   * - Clock skew across the hierarchy
     - at most 100 ps
     - 30.9 ps (SS), 18.9 ps (FF)
     - ``make grade-own-checks``
   * - Port registers to their level's mean
     - within 50 ps
     - 10.5 ps (top), 4.9 ps (tiles)
     - ``make grade-own-checks``
   * - Power on the sustained window (TT)
     - reported
     - 6.615 mW a tile, 90.3 mW for the block
     - sign-offs
   * - Threshold mix
     - at most 25% SLVT
     - 10.4 % of 121,919 cells
     - ``make grade-vt-share``
   * - Utilization
     - 58% tile, 52% central region, at sizing
     - 60.6%, 54.8% placed
     - ``make grade-floorplan``
   * - Outline
     - about 6:1, die-area goals at RTL freeze
     - 511.488 x 84.24 um (6.07:1), tile 54.000 x 75.6 um; both goals met
     - sign-off goals
   * - Static IR drop
     - 0.5% tile, 2.5% top
     - 0.21%, 2.41%
     - sign-offs
   * - Latency, throughput
     - fixed, at most 21 cycles; 16 samples a cycle
     - 17 cycles, 16
     - testbench
   * - Clock ratios
     - none set
     - 24 tests pass at 69 points of ``clk`` and ``ring_clk`` (at
       ``f03451e``, RTL since unchanged)
     - ``make ratio-sweep-grade``
   * - Spare cells
     - about 1%, spread evenly
     - 15 groups a tile, 13 at the top, closest 13.8 and 12.0 um apart
       (rule: at least 7.3 and 7.8 um)
     - ``make grade-floorplan``
   * - DRC, router violations
     - none
     - 0 and 0; 48 of 48 tile windows, 172 of 468 top windows checked
     - sign-offs, ``make grade-drc-coverage``
   * - Equivalence of the final netlists
     - proved
     - both proved
     - ``make grade-equiv-final``
   * - Hand-off read-back
     - within 1 ps of sign-off, views within 2 ps of flat
     - 16 of 16 slacks within 0.90 ps, 0 failed
     - ``make grade-handoff-readback``
   * - Layout repeats from a clean build
     - the signed-off layout
     - both final DEFs equal byte for byte
     - release build


Release 1.2
===========

Release 1.2, commit ``3d1787f``, with its power goal open, stays as
released and is rebuilt beside the grade. It puts a tile with lower power
into the top of release 1.1, whose layout stays as it was. The tile
(``eps_tile_1_2``) gave SIGNOFF OPEN with every check passed but its power
goal: it takes 5.524 mW on the testbench's sustained window, 4.5 % below the
5.782 mW of the released tile, against the goal of 10 %. Three recorded
attempts missed the goal, which stands in ``signoff/pending``, because 59 %
of the tile's power is its flip-flops' own clock power (run record "Release
1.2 power"). The top (``eps_top_1_2``) gave SIGNOFF OPEN on the tile's level
alone, with its frozen table kept with no exception. With the goal open,
``signoff run --release`` fails on both. Release 1.1 stays signed off, and
both of its fingerprint checks pass inside the release build (run records
"Release 1.2" and "Release 2.0").

The 1.2 tile keeps the placement, LEF, ports, pins and scan chains of
release 1.0.1 and changes from the clock tree on: the leaves that clock no
port register are smaller, and a post-route stage moves 10,607 cells to a
slower threshold where their slack allows. Every boundary arc of its views
stays within 0.4 of its path's slack in the 1.1 top, and its LEF equals the
1.0.1 tile's. The top's GDS, views and figures are made again from the 1.1
layout with the 1.2 tile, and read back against the 1.2 flat netlist.

Every figure below comes from the release build in a fresh clone, which
ended at commit ``3d1787f`` (``make signoff``, then
``make handoff-1-2 handoff-readback-1-2``), recorded in run record "Release
1.2", and is of release 1.2 unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 24

   * - Target
     - Specification
     - Measured at ``3d1787f``
     - Run
   * - Sample clock at SS, tile
     - 1.0 GHz, slack >= 0
     - setup +14.6 ps, hold +8.9 ps (1.0.1 tile: +39.8, +8.5)
     - tile sign-off
   * - Sample clock at SS, top
     - 1.0 GHz, slack >= 0
     - setup +74.7 ps, hold +5.7 ps
     - top sign-off
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +14.6 ps (SS), hold +5.2 ps (FF)
     - ``make own-checks-1-2``
   * - Accumulator loop slack, each tile
     - deliverable
     - +28.3 ps in all eight tiles (1.1: +76.7 ps)
     - ``make flat-timing-SS-1-2``
   * - Ring clock
     - 100 MHz
     - met in both modes
     - top sign-off
   * - Scan shift
     - 100 MHz
     - setup +5.84 ns tile, +0.75 ns top; hold as above
     - sign-off, shift mode
   * - Clock insertion delay
     - at most 595 ps
     - 279 to 302 ps (SS), 174 to 198 ps (FF)
     - ``make own-checks-1-2``
   * - Clock skew across the hierarchy
     - at most 100 ps
     - 23.2 ps (SS), 23.5 ps (FF)
     - ``make own-checks-1-2``
   * - Port registers to their level's mean
     - within 50 ps
     - 8.4 ps (top), 4.3 ps (tiles)
     - ``make own-checks-1-2``
   * - Tile's boundary against release 1.0.1
     - each arc within 0.4 of its path's slack in the 1.1 top
     - all arcs within, largest use 99.7 % (a hold arc at SS)
     - ``make boundary-compare``
   * - Tile's LEF
     - equal to release 1.0.1's
     - equal
     - ``make lef-tile-1-2``
   * - Tile power on the sustained window (TT)
     - at most 90 % of release 1.0.1's 5.782 mW
     - 5.524 mW, 95.5 % (open)
     - tile sign-off
   * - Tile power over the whole run (TT)
     - reported
     - 4.389 mW (1.0.1: 4.573 mW)
     - ``signoff/eps_tile_1_2_whole_run.toml``
   * - Block power (TT)
     - none set
     - 79.2 mW on the window, 69.2 mW over the whole run (SRAMs estimated)
     - top sign-off, ``make handoff-1-2``
   * - Threshold mix
     - at most 25% SLVT
     - 6.1 % SLVT and 78 % RVT in a tile
     - final reports, ``make vt-share-final-1-2``
   * - Utilization
     - 58% tile, 52% central region, at sizing
     - 60.1%, 54.6% placed; 63.1%, 56.8% final
     - floorplan check, final reports
   * - Outline
     - about 6:1, fixed at RTL freeze
     - 508.032 x 84.24 um (6.03:1); tile 53.568 x 75.6 um; both die-area
       goals met
     - sign-off goals
   * - Channels between tiles
     - plain, at most 10 um
     - 2.16 um, no cells
     - ``make check-floorplan-top``
   * - Static IR drop, tile
     - 0.5%
     - 0.23% (1.6 mV)
     - tile sign-off
   * - Static IR drop, top
     - 2.5% per rail
     - 2.23% (15.6 mV) on the window's power
     - top sign-off
   * - Latency, issue to DAC bus
     - fixed, at most 21 cycles
     - 17 cycles on every edge
     - testbench workload run
   * - Throughput
     - 16 samples per cycle sustained
     - 16
     - testbench workload run
   * - Cells
     - about 206,000 placed
     - 118,302 (8 x 13,220 + 12,542)
     - final layouts
   * - DRC, router violations
     - none
     - 0 and 0 at both levels; every window of the 1.2 tile checked
     - sign-off, ``make drc-coverage-1-2``
   * - Equivalence of the final netlists
     - proved
     - 1.2 tile, 1.0.1 tile and ECO'd top proved; planted netlists fail
     - ``make equiv-tile-1-2 equiv-final-tile equiv-eco``
   * - Frozen top of release 1.2
     - ports, netlist, clock tree, placement, pins, pin order, outline,
       wiring
     - all kept, 0 cells added, removed, moved or resized
     - top sign-off (``frozen``)
   * - Hand-off read-back
     - within 1 ps of sign-off, views within 2 ps of flat
     - 16 of 16 slacks within 0.66 ps, 78 view comparisons within 1.28 ps
     - ``make handoff-readback-1-2``


Release 1.1
===========

Release 1.1, commit ``4ee235c`` (run record "Release 1.1"), fixed the one
known defect of release 1.0.1, in the register ring's handshake, as an ECO
of the routed top: a patch of the ring node and the register bank in
``eco/ring_handshake``, applied by make to a copy of the RTL, and a script
on the released top's routed database that added 79 cells and removed 85,
moved none and left the tiles untouched (run record "Release 1.1 ECO").

.. figure:: ../runs/eps_top_routed.png
   :alt: Routed top level of release 1.1

   Routed top level: eight tiles in a row with the central region between
   tiles 3 and 4.


Release 1.0.1
=============

Release 1.0.1 is commit ``91d31a5``. The released RTL in ``rtl/`` and the
testbench in ``tb/`` stay locked (RTL frozen at commit ``c935bf4``, run
record "RTL freeze"), and make still rebuilds release 1.0.1 as the start of
release 1.1's ECO, which must match its committed fingerprint.


Closed and open items
=====================

Closed in the sign-off and our own checks: function, timing at SS and FF in
both modes, clock, power grid and IR drop, DRC and routing, the outline
goals (the grade's too), scan, the frozen tables and goals of the ECOs of
the tops, the 1.2 tile's boundary against the 1.1 top, and the hand-off views
of releases 1.2 and 2.0 with their read-back.

Open, and what covers it (details in the integration notes, section Limits
of the sign-off):

* The power goal of release 1.2: 5.524 mW against at most 5.204 mW on the
  sustained window (``signoff/pending``). Release 1.3's top with that tile
  is open on the same goal.
* Releases 1.0.1, 1.1, 1.2 and 2.0 keep the dropped shape change defect
  (design review L22), and 1.0.1, 1.1 and 1.2 miss the loader's catch-up
  after broken rules in a row (L36). Releases 1.3 and 2.1 mend both; after a
  drop no general bound for the catch-up is given.
* Releases 1.0.1, 1.1, 1.2 and 1.3 fail tests when ``clk`` and ``ring_clk``
  are not at exactly 10 to 1 (``make ratio-sweep``, run record "Ratio sweep
  1", interface notes section Clock ratios in releases 1.x; release 1.3 fails
  the same tests at the same points as 1.1). The locked
  ``reset_sample`` fails at 40 of 69 points: a write answered RESET had been
  done, which the 1.x interface allows and the test does not. On 1.1, 1.2
  and 1.3, ``ring_clock_stop`` fails near the acknowledge (an answer the
  interface leaves free) and in its table wait (a stimulus that assumed 10
  to 1), and ``ring_stop_cut_held`` fails everywhere (L20). On 1.0.1 every
  ring test fails (L14). The 1.x releases stay as released; the grade passes
  all 24 of its tests at all 69 points.
* The grade: DRC checked 172 of the top's 468 windows over three draws
  (every one of the tile's 48); the other 296 were not checked. Flat hold at
  FF is +2.2 ps at an input port, because flat timing counts the port budget
  from the mean over every register of the hierarchy, about 5 ps earlier
  than the top's own mean that the sign-off and the views use. The flow's
  timing reads hold at the ring's input ports up to 0.59 ps better than the
  sign-off, so the top's ECO repairs hold below 0.6 ps. One mutant of a
  changed module (``u_clear_grant_sync``'s first stage stuck at 0) survives
  the testbench and is caught only by the four-state reset check
  (``make grade-reset-xcheck-mutant13``).
* After a ring reset with ``clk`` stopped, a read that starts just as the
  sample side picks up the cut access can be answered OK with that access's
  word (design review L20). Releases 1.1, 1.2 and 1.3 keep it, since their
  ring node is release 1.1's; ``ring_stop_cut_held`` fails and stays out of the run list
  (``make eco-known-misses``), and the interface asks for ``clk`` to run
  through a ring reset.
* The sign-off's RTL comparison of the tile rests 340 of 10,615 compare
  points on random cycles. ``make signoff`` proves each tile's and the ECO'd
  top's final netlists equal to their RTL.
* The sign-off's DRC runs on a sample of windows (36 of the tile's 48, 92 of
  the top's 459). Every window of the 1.2 tile was checked by the whole
  run's draw or seeds 5 to 7 (``make drc-coverage-1-2``); at the 1.x top,
  only the windows that the ECOs of 1.1 and 1.3 changed were all checked.
* ASAP7 has no LVS deck: the sign-off traces metal and vias to the cells'
  pins and extracts no device. Nothing further covers it.
* IR drop is static with ideal supplies at the pads' feed points. The chip
  must repeat it with its bumps and package.
* The sign-off times the top through the tile's Liberty. Our flat timing
  covers the whole hierarchy, and the read-back holds every view within 2 ps
  of its level's flat netlist.
* The SRAMs are black boxes with typical-only views, so the top's SRAM
  timing and power are estimates. Capture in test mode is not checked, and
  mutants that no run can catch stay with written reasons (mutant 103 of the
  ECO's draw is proved invisible, ``make eco-mutant-proof``).


Interpretations of the requirements
===================================

* A sample belongs to the edge whose start time (cycle, offset and
  fraction) it has reached, so when an edge starts at a fraction, its first
  lane is ``s + 1``. The previous edge keeps lane ``s``.
* One loader and two banks cannot follow a shape change on every cycle. We
  read the requirement that a shape change arrives at least 12 cycles before
  its edge, together with the plan, as two input rules: a shape change is
  accepted at least 12 cycles before it starts, and successive shape changes
  start at least 12 cycles apart. Same-shape edges may follow every cycle.
  The sequencer flags a broken rule and still issues the edge on time.
* The block is about half the planned cell count with 8 segments, the
  largest number the requirements accept. No logic was added to reach a
  size.
* The specification sets no budget for the scan ports in the functional
  mode; they take the descriptor link's 500 ps.
