Release 1.2
===========

Release 1.2 is the top of release 1.1 with a tile of lower power in its
eight instances (specification, section Release 1.2 power recovery; run
record "Release 1.2 power"). The top's netlist, placement, clock tree and
wiring are those of release 1.1, its GDS is merged again around the new
tile, and every view and figure of the top that depends on the tile is made
again. The findings of a reading of release 1.1 are mended with it (design
review L17 to L21).

The release build started from a fresh clone of commit ``2355d7e`` and ran
``make signoff`` (4 layout threads). While its release 1.1 part ran, the
checkout was fast-forwarded to ``22eeead``, ``372ab88`` and ``f880693``
before the make of its release 1.2 part read its rules. These commits move
one make rule to the include where its variables are defined, give the RVT
libraries to the 1.2 block's checks and hand-off by a variable of their own
(the first form had changed a setting that the 1.0.1 tile's synthesis
hashes, which a run in the working build showed), and add the tiles to the
block's whole-run power. None changes an input of a layout stage.

``make signoff`` stopped after 89 min at ``boundary-compare``: a fresh build
had not made the 1.0.1 tile's hand-off, whose shift views the comparison
reads. Commit ``fe9829d`` makes ``signoff-1-2`` build that hand-off first.
The checkout was fast-forwarded to it, and the remaining steps of
``signoff-1-2`` ran by hand in the order of the rule: ``make handoff-tile``,
``boundary-compare``, ``gds-1-2``, the top's whole sign-off, then the own
checks, DRC draws and hold measurements side by side, and the last checks
with their failing cases. ``make handoff-1-2 handoff-readback-1-2`` ran from
the same checkout meanwhile. ``handoff-readback-bad-1-2`` needed a view that
the 1.2 top does not have, and ran after commit ``3d1787f`` gave it release
1.1's. The commits after ``3d1787f`` change documents only, and the checkout
was clean at the end. Release 1.2 is therefore commit ``3d1787f``.

Both configurations of release 1.2 ended OPEN in their whole runs, on the
tile's power goal alone, and both fail ``--release`` for it, as an open item
must. Everything else passed.

Release 1.1 inside the build
----------------------------

The 1.1 part rebuilt the 1.0.1 tile, the 1.0.1 top as the ECO's start and
the ECO'd top. The start's DEF matched its fingerprint before the ECO ran,
and the tile's final DEF matched the tile fingerprint before any step of
1.2::

   fingerprint: PASS build/eps_top/5_3_eco.def matches eco/ring_handshake/start.fingerprint
   fingerprint: PASS build/eps_tile/final.def matches eco/ring_handshake/tile.fingerprint

``eps_tile`` and ``eps_top_ring_eco`` gave SIGNOFF PASS again (28 and 31
checks), the latter with the testbench's new ``ring_stop_cut`` test in its
``ring_handshake`` run. The 33 changed windows of the ECO were all checked
by the DRC draws, mutant 103 was proved invisible and the planted mutant
failed the proof, and the synchronizers' stage-to-stage slacks came out as
in the integration notes::

   instance                         clock       setup SS    hold FF  resolution SS
   u_ring_node.u_sample_busy_sync   ring_clk      9481.5       65.4         9781.5
   u_ring_node.u_sample_reset_sync  ring_clk      9557.6       31.3         9857.6

The 1.2 tile
------------

The 1.2 tile was built from the 1.0.1 placement with its own stages, and
its whole sign-off gave SIGNOFF OPEN with 28 checks passed and only its
power goal open, as ``signoff/pending`` lists it. Its verdicts, cut to the
items that differ from a plain pass:

.. code-block:: text

   signoff run signoff/eps_tile_1_2.toml
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 48 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
           note: activity is counted from 7999 to 11033 ns of the run's 12230.4
   PASS  ir           2 of 2 items passed
   OPEN  goals        1 of 2 items passed, 0 s
           fail power_mw: 5.5243 (at most 5.2034) [open: ...]
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=2360 wire_length_um=48622 power_mw=5.5243 period_ns=1 setup_slack_ns=0.014627 hold_slack_ns=0.008906 ...
   SIGNOFF OPEN eps_tile_1_2 (not signed off): 28 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults

The baseline's power run on the same window gave 5.7816 mW for the 1.0.1
tile, and the 1.2 tile's whole-run power run 4.3891 mW. The LEF equals the
1.0.1 tile's, and the changed copy failed the comparison. The equivalence
checker proved the final netlist equal to the RTL (76 compare points) and
found the planted swap (``different: dac_lanes[0] in frame 38``).

Seeds 5, 6 and 7 of the drc check all passed, and with the whole run's draw
they checked every one of the tile's 48 windows (``make drc-coverage-1-2``);
the draw of one window failed the coverage check, as it must. Window c5r0,
which no draw of release 1.0.1 had checked, was checked by seeds 5 and 6.

.. list-table:: DRC draws that checked each window of the 1.2 tile (column c, row r from the south-west corner; windows of 8.928 x 9.45 um)
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Row
     - c0
     - c1
     - c2
     - c3
     - c4
     - c5
   * - r7
     - 5 6 7
     - whole run 5 6 7
     - 6 7
     - whole run 5 6
     - whole run 5 6
     - whole run 7
   * - r6
     - 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5
   * - r5
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 7
   * - r4
     - whole run 5 6
     - 5 7
     - 5 6 7
     - whole run 5 6 7
     - 5 6 7
     - whole run 5 6 7
   * - r3
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - whole run 5 6 7
     - 5 6 7
     - whole run 5 6
   * - r2
     - 5 7
     - whole run 6 7
     - whole run 7
     - whole run 5 6 7
     - whole run 6 7
     - whole run 6 7
   * - r1
     - whole run 6 7
     - whole run 5 6 7
     - 7
     - whole run 5
     - whole run 5
     - whole run 5 6 7
   * - r0
     - whole run 5
     - whole run 5
     - whole run 6 7
     - 6
     - 5
     - 5 6

The hold measurements were repeated on both tiles. Inside the 1.2 tile,
flat hold at FF is again never worse than alone by more than 0.001 ps
(56,568 endpoints in each mode). Its scan paths carry 930 buffers and
inverters (1,117 hold cells in all, against 1,046 in the 1.0.1 tile), and
none would need one for the uncertainty alone in any order.


The 1.2 top
-----------

The 1.2 top's whole sign-off gave SIGNOFF OPEN with 30 checks passed and
only its level open, because the tile's run says OPEN on its power goal.
Its frozen table held every item against the 1.1 top's routed stage::

   PASS  frozen       24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed, 0 s
           fail eps_tile: build/signoff/eps_tile_1_2/report.json says OPEN [open: listed at the block's level]
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN eps_top_1_2 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

Setup slack is +74.7 ps at SS and hold +5.7 ps at FF, as in release 1.1,
since the top is timed through the tile's views and its boundary arcs
moved within their allowances. The block takes 79.2 mW on the window and
the static drop is 2.23 % (15.6 mV) on the worse rail. The boundary
comparison passed before the top was run, the largest use of an allowance
being 22.6 of 22.7 ps on the hold arc of ``load_breakpoints[17]`` at SS; at
FF the largest move was +2.7 ps of the clock pin's insertion.

Scan shift passed through all five chains of the 1.2 block (7,474, 7,474,
7,476, 7,482 and 485 flip-flops, ``make own-checks-1-2``) and the four of
the tile, and the planted chains failed. Flat timing across the hierarchy,
with the 1.2 tile's netlist and extraction in all eight instances and the
top's extraction from its sign-off, gave::

   check                    value ps   limit ps  result
   setup slack (SS)             14.6       >= 0  PASS
   hold slack (FF)               5.2       >= 0  PASS
   insertion max (SS)          301.9     <= 595  PASS
   skew (SS, FF)           23.2, 23.5     <= 100  PASS
   port register offset          8.4      <= 50  PASS
   loop slack                   28.3       >= 0  PASS

The loop slack is +28.3 ps in every tile (``runs/loop_slack_1_2.rst``,
written by ``make record-loop-slack-1-2`` from this build). The SLVT share
of the block is 5.6 % of 118,302 cells.

Release bars
------------

``signoff run --release`` ran on both configurations after the whole runs,
each into a folder of its own. The tile's failed on its open goal alone, as
the release bars require of an open item::

   FAIL  goals        1 of 2 items passed, 0 s
           fail power_mw: 5.5243 (at most 5.2034) [open: ...]
   SIGNOFF FAIL eps_tile_1_2 (not signed off): 28 passed; failed: goals; not applicable: macros, antenna, rebuilt, levels, faults

The top's failed on its level alone, since the tile's run says OPEN::

   FAIL  levels       0 of 1 items passed, 0 s
           fail eps_tile: build/signoff/eps_tile_1_2/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL eps_top_1_2 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Hand-off
--------

``make handoff-1-2 handoff-readback-1-2`` ended with exit 0 after 20 min::

   Hand-off read-back: 0 failed

The sign-off's worst slacks of both levels were read back within 0.66 ps
(16 of 16), and the 78 comparisons of the views with the flat netlist of the
1.2 block within 1.28 ps. Every layer of each GDS lies inside its LEF's
size. The first hand-off named commit ``f880693``. Commit ``3d1787f``
changed ``flow/handoff.mk``, whose text the hand-off's stages hash, so the
hand-off was written again from the same layouts, and ``make handoff-1-2
handoff-readback-1-2`` ran once more on it, with the same figures and 0 failed. Its manifests name
``3d1787f`` (clean). The integration figures::

   Power at TT
     block on the sustained window     79.15 mW, of which macros 74.61 mW
     top and SRAMs on the whole run    34.13 mW, of which macros 30.38 mW
     block on the whole run            69.24 mW, the line above and 8 x 4.389 mW of the tile's whole run
     tile, eps_tile_1_2                 5.52 mW
     tile, eps_tile_1_2_whole_run       4.39 mW

``make handoff-bad-1-2`` failed the planted constraints and shift-view
faults, as it must. ``make handoff-readback-bad-1-2`` failed the read-back on the planted faults, as it must. ``make known-misses`` and
``make eco-known-misses`` fail, as they must while ``ring_timeout`` fails
on release 1.0.1 and ``ring_stop_cut_held`` on releases 1.1 and 1.2.

Not checked
-----------

The hand-off keeps the file set of release 1.1, so the top's shift-mode
Liberty exists at SS and FF only, not at TT. The SRAMs stay black boxes with
typical-only views, capture in test mode is not checked, the DRC of the top
runs on the sign-off's sample and the windows that the ECO of 1.1 changed,
and ASAP7 has no LVS deck. The known miss ``ring_stop_cut_held`` of releases
1.1 and 1.2 fails (``make eco-known-misses``), as listed in the design
review (L20).
