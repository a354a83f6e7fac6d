Release 2.1
===========

Release 2.1 is release 2.0 with dropped shape changes fixed (specification,
section Release 2.1: dropped shape changes; design review cases D1 to D5 and
L22), taken into release 2.0's final routed top as a metal-only ECO (run
record "Release 2.1 ECO: dropped shape changes"). Release 2.1 is commit
``b66cd08``.

The release build started at 22:15 from a fresh clone of ``b66cd08`` with an
empty build folder and ran ``make signoff`` to its end with no step run by
hand: 1 h 54 min 58 s, exit 0, the checkout clean at the end. Release 2.0's
chain (``signoff-2-0``) ran first and release 2.1's (``signoff-2-1``) after
it, beside the chains of releases 1.1 and 1.2, with the whole sign-off runs
taking turns. The clone stood beside the lock folder, so the sign-off's
``lock`` check ran and passed in every whole run.

Verdicts
--------

Every verdict and fingerprint line of the build::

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

The runs of ``eps_tile_1100``, ``eps_top_1100`` and
``eps_top_1100_drop_eco`` were made with ``--release``. Release 1.1's two
fingerprints pass, and release 1.2 is as released: its tile open on its power
goal alone, its top on that tile's level. The ECO's start is release 2.0's
final top as this build made it, equal to the committed fingerprint, and the
ECO's final DEF and GDS equal those of the working build byte for byte (MD5
of the final DEFs: ``33996fbb...`` for ``eps_tile_1100``, ``5966813d...``
for ``eps_top_1100``, both as in release 2.0, and ``00284c04...`` for
``eps_top_1100_drop_eco``).

The ECO's frozen table and goals
--------------------------------

From the whole run of ``eps_top_1100_drop_eco``::

   frozen  ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes each
   frozen  layer/M6, M7, M8, M9, V5, V6, V7, V8: 0 changes each
   goals   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
   goals   nets_rerouted 26 (at most 30), die_area_um2 43088 (at most 43088)
   figures setup_slack_ns=0.044183 hold_slack_ns=0.005999 power_mw=90.331 synth_cells=7781

Masks changed, by the project's comparison of the merged GDS with release
2.0's (``make drop-eco-masks``, with its planted M6 shape)::

   masks differing: 8 of 41 (M2 V1 V2 M3 V3 M4 V4 M5); held layers unchanged; base layers unchanged; 174 cells unchanged
   planted M6 shape: masks differing: 1 of 41 (M6); held layers differing: M6; base layers unchanged; 174 cells unchanged

Own checks of release 2.1
-------------------------

Each with its failing case, from ``build/signoff_2_1.log``::

   PASS: 4 chains of eps_tile / PASS: 5 chains of eps_top     (scan shift; the planted chains: FAIL: 2 of 4 chains)
   RESET XCHECK PASS (1059 clk and 105 ring_clk edges checked, handshake on 965 clk edges)
   reset check failed bank_flip without its reset, as it must
   PASS: flat timing at SS / PASS: flat timing at FF / flat timing failed the tightened limits
   equivalent: 2717 compare points (234 outputs, 2459 box pins)     (the ECO's final netlist against the patched RTL)
   1 differing points, 0 outside the changed logic                 (release 2.0's top against the patched RTL)
   drop_d1 .. drop_reset: 12 tests pass, 0 wrong samples
   drop_d1 fails on the released RTL, as it must: 4610 wrong samples   (and 8 more, up to 36550 in drop_clear)
   far_start failed the queue shift without bit 26, as it must
   the wiring comparison failed the moved M6 segment, as it must
   PASS  SLVT share 10.4% of 121919 cells (limit 25%)
   eco drc windows: PASS every one of 15 changed windows checked by a draw
   the window check failed a draw of one window, as it must
   Hand-off read-back: 1 failed
   the read-back failed at its listed miss only (signoff/pending, handoff_readback_2_1)
   the read-back failed the planted faults, as it must

Flat timing across the hierarchy at 0.909 ns (the loop table is
``runs/loop_slack_2_1.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup at SS, hold at FF
     - +34.6 ps, +2.2 ps
     - +34.6 ps, +2.2 ps
   * - Skew at SS and FF
     - 30.9 ps, 18.9 ps
     - 31.1 ps, 19.0 ps
   * - Insertion at SS, at FF
     - 282.6 to 313.5 ps, 179.7 to 198.5 ps
     - 282.6 to 313.7 ps, 179.7 to 198.6 ps
   * - Port registers from the top's mean, SS
     - 10.5 ps
     - 10.5 ps
   * - Loop slack, every tile
     - +119.2 ps
     - +119.2 ps

The read-back of the hand-off views stays open at one of its 16 slack
comparisons::

   eps_top   func   FF      setup  199.883   201.376    +1.493  <= 1 ps  FAIL

The hand-off's constraints count the top's port budgets from one register
for both corners (``u_sequencer.product_part0[31]``), the one that the
sign-off's procedure gives with both corners loaded, while the sign-off
times each corner alone and takes ``u_shape_loader.change_count[0]`` at FF.
The worst setup path at FF is a port path (``desc_valid`` to
``desc_ready``), so it moves by the two registers' difference in clock
arrival. In release 2.0 the two picks differed by 0.02 ps at this
comparison. The other 15 comparisons are within 0.50 ps. The row stands in
``signoff/pending`` and ``make drop-eco-handoff-readback-listed`` passes only
while it is the one failure.

Figures against the README
--------------------------

Every figure of the README's table for release 2.1 is taken from this build:
the whole run's figures above, the own checks, the masks, the drop tests
and the read-back. The clock-ratio sweep (37 tests at 69 points, 2,553 runs,
none failed) and the equivalence of the connected netlist before routing
come from the run record "Release 2.1 ECO: dropped shape changes". DRC of the
grade's top beyond the changed windows is in the run record "DRC draws of
release 2.1".

Not checked: device LVS, dynamic IR drop and capture in test mode, as in
release 2.0.
