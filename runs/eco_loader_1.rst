Release 1.3 ECO: the loader's catch-up
======================================

Releases 1.1 and 1.2 miss the catch-up that the specification promises after
a broken input rule (section Input rules): the loader of releases 1.x starts
a full load for every queued change, also for one that has already issued
ahead of its load or been dropped, so faulty changes in a row leave a
backlog of loads. Two tests of the new patch to release 1.1's bench show it
on release 1.1's RTL (``make loader-eco-tests-released``)::

   catch_up_spacing fails on the released RTL, as it must: 16 wrong samples
   catch_up_three_drops fails on the released RTL, as it must: 576 wrong samples

In ``catch_up_spacing``, three shape changes break the spacing rule (starts
36, 38 and 43), and the change at 67, the second following one that meets
both rules, plays the old level in every lane of its first cycle. In
``catch_up_three_drops``, three changes are dropped behind an edge, and the
change at 124 plays a bank that its own load has not yet written. The twelve
drop tests of release 2.1, ported to the same bench, show the dropped-change
defect of releases 1.x (design review L22) on release 1.1 as on release 2.0:
nine fail (4,610 wrong samples in ``drop_d1``, 36,550 in ``drop_clear``) and
three pass on both.

The fix is release 2.1's change of the sequencer, the loader and the top
(``eco/loader_catchup/rtl.patch``), applied by make to a copy of release
1.1's patched sources, with ``bank_flip`` reset like the sequencer's other
registers. The figures below come from the working build of commit
``8fb43e5`` and the commits after it on this machine.

Tests
-----

On the patched sources all 14 new tests pass with 0 wrong samples, and so
do the other runs of release 1.1's list (workload at 16 samples a cycle and
17 cycles of latency, transitions, loader window, both resets, errors, ring
access and frames, table rewrite, scan guard, vectors, random, the seven
ring handshake tests). The bench held the tables for its ring tests with
dropped shape changes, which no longer load, so it now holds them with
shape changes 8 cycles apart (design review L37). The four-state reset check
passes (1,049 ``clk`` and 104 ``ring_clk`` edges) and fails on a copy whose
``bank_flip`` keeps its value through the reset.

The sign-off's mutants drawn in the three changed modules left one survivor
at first, bit 26 of the sequencer's queue shift stuck at 0, which release
2.1 met as well. ``far_start``, ported with the drop tests, now runs in the
sign-off's bench, the draw leaves no survivor, and ``make
loader-eco-far-start-bad`` sees ``far_start`` fail on that mutant.

The ratio sweep (``make ratio-sweep-1-3``, 2,346 runs at 69 ratios of
``clk`` to ``ring_clk``) passes every new test at every point. The same
three tests fail as on release 1.1 at the same counts of points, which
``make ratio-sweep-1-1`` ran again for the comparison:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Release 1.1
     - Release 1.3
   * - ``reset_sample``
     - 40 of 69
     - 40 of 69
   * - ``ring_clock_stop``
     - 63 of 69
     - 63 of 69
   * - ``ring_stop_cut_held``
     - 69 of 69
     - 69 of 69
   * - every other test
     - 0
     - 0

Patch
-----

The patched RTL was synthesized with the frozen script and settings of the
top (7,893 cells against 7,890, 2,166 registers against 2,165). ``make
loader-eco`` ran on a copy of release 1.1's routed top before fill
(``6_timing``), after its DEF matched the committed fingerprint and the tile
matched release 1.0.1's. Of 7,052 endpoints, three changed, and one register
is new::

   cells           added removed
   logic              15      9
   buffers             0      0
   flip-flops          1      0
   total              16      9
   cells resized 0, moved 0
   nets created 16, changed 45, removed 9
   endpoints compared 7052, unchanged 7049, changed 3
   registers new 1, removed 0

``bank_flip`` went into chain 2 with 0.0 um of extra chain length, on the
clock leaf of a sequencer register 7.8 um away. The patched netlist was
proved equal to the patched RTL before placement (2,717 compare points). The
16 new cells were placed at most 8.9 um from their centroids with no start
cell moved, and 63 nets were routed again with 0 router violations and no
antenna net. Nothing missed timing, so the repair had nothing to do, and the
stage's figures equal the start's (functional setup +68 ps at SS, hold +5 ps
at FF).

Sign-off
--------

``signoff run signoff/eps_top_loader_eco.toml --record`` gave SIGNOFF PASS,
30 checks passed. The first whole run failed ``design`` (13 bench runs
against at most 12, so the new tests joined the ``transitions`` run),
``levels`` (no whole run of the tile in this build yet) and ``record`` (no
row yet)::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 9 changes
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS eps_top_loader_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Plan and result
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - Goal
     - Result
   * - Cells added
     - 16
     - at most 20
     - 16
   * - Cells removed
     - 9
     - at most 12
     - 9
   * - Cells moved, resized
     - 0, 0
     - 0, 0
     - 0, 0
   * - Nets rerouted (sign-off's count, neighbours included)
     - 63 to about 126
     - at most 150
     - 76

.. list-table:: Before and after (sign-off; release 1.1 from its run record)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.3
   * - Setup, functional, SS
     - +74.7 ps
     - +72.5 ps
   * - Hold, functional, FF
     - +5.7 ps
     - +5.2 ps
   * - Setup, shift, SS
     - +0.75 ns
     - +0.75 ns
   * - Static IR drop, VDD
     - 2.18 %
     - 2.18 %
   * - Power on the workload (TT)
     - 70.71 mW
     - 70.72 mW

Own checks
----------

Flat timing across the hierarchy on the sign-off's extraction: setup
+39.8 ps at SS (inside a tile), hold +15.9 ps at SS and +6.5 ps at FF,
insertion 280.1 to 300.0 ps at SS and 174.0 to 197.5 ps at FF, skew 19.8 and
23.5 ps, port registers within 8.3 ps of their level's mean, the loop
+76.7 ps in every tile. Scan shift passes through all five chains of the top
(chain 2 now 7,477 flip-flops, inverting) and the tile's four. SLVT share
9.5 % of 118,125 cells. The final netlist is proved equal to the patched RTL
(2,717 compare points), and release 1.1's final netlist fails against it at
one point, ``load_bank`` of a tile, which the loader drives.

DRC: the whole run's draw and seeds 1 to 4 passed, and together they check
all 40 windows that hold a new cell or new wiring (``make
loader-eco-drc-windows``). Seeds 1 and 2 alone left two of them unchecked
(c28r6 and c31r7), so the release build draws four seeds.

The hand-off of release 1.3 (``make loader-eco-handoff``, release 1.1's
targets with this top) was read back: 16 slack comparisons within 0.60 ps of
the sign-off, 78 Liberty rows within 1.04 ps of the flat netlist, and the
planted faults fail as they must.

With release 1.2's tile
-----------------------

``make signoff-1-3-tile-1-2`` merged the same DEF with release 1.2's tile,
whose whole run gave SIGNOFF OPEN on its power goal alone (5.524 mW, 28
passed). The top's whole run with ``--record`` gave SIGNOFF OPEN on
``levels`` alone, which reads that tile's open goal (29 passed), with the
same top slacks as with release 1.0.1's tile (+72.5 ps setup at SS, +5.2 ps
hold at FF)::

   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN eps_top_loader_eco_1_2 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

Its first run failed ``record`` only, for want of a row.
