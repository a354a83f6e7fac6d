Release 2.0
===========

Release 2.0 is the 1.1 GHz grade of the block (specification, section The
1.1 GHz grade): ``clk`` at 0.909 ns, the RTL frozen at ``2cb589f``, both
levels laid out anew at the grade's outline and closed as in the run record
"1.1 GHz grade: closure". Release 2.0 is commit ``000741d``.

The release build started at 16:23 from a fresh clone of ``000741d`` with an
empty build folder and ran ``make signoff`` to its end with no step run by
hand: 90 min 45 s, exit 0, and the checkout clean at the end. The grade's
chain (``signoff-2-0``, layout at 8 threads) ran beside the chains of
releases 1.1 and 1.2 (``signoff-1-1`` then ``signoff-1-2``, layout at 4
threads), with the whole sign-off runs taking turns. The clone had no lock
folder beside it, so the sign-off's ``lock`` check was not applicable there
(``there is no ../shared/lock, so nothing was compared``); ``signoff lock``
in the working checkout at the same commit gave::

   pass files: 0 of 32 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Verdicts
--------

Every verdict and fingerprint line of the build::

   releases 1.1 and 1.2 (build/signoff_1_x.log):
   fingerprint: PASS build/eps_top/5_3_eco.def matches eco/ring_handshake/start.fingerprint
   fingerprint: PASS build/eps_tile/final.def matches eco/ring_handshake/tile.fingerprint
   SIGNOFF PASS eps_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_ring_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   fingerprint check failed the moved cell, as it must
   SIGNOFF OPEN eps_tile_1_2 (not signed off): 27 passed; open: goals; not applicable: lock, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eps_top_1_2 (not signed off): 29 passed; open: levels; not applicable: lock, antenna, rebuilt, faults
   release 2.0 (build/signoff_2_0.log):
   SIGNOFF PASS eps_tile_1100: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both grade runs were made with ``--release``, and both met their outline
goals (``die_area_um2`` 4,082.4 against at most 4,082.41, and 43,088 against
at most 43,087.75; the die as drawn is 43,087.749 um2). Release 1.2 is as
released: its tile is open on its power goal alone (5.524 mW against at
most 5.204 mW, ``signoff/pending``), and its top is open on that tile's
level. Release 1.1's two fingerprints pass, and its configurations give
SIGNOFF PASS as before.

The grade's final DEFs of the release build equal those of the closure
runs (run record "1.1 GHz grade: closure") byte for byte (MD5
``33996fbb...`` for ``eps_tile_1100``, ``5966813d...`` for
``eps_top_1100``), so a clean build gives the layout that was signed off.

Own checks of the grade
-----------------------

Each with its failing case, from ``build/signoff_2_0.log``::

   PASS: 4 chains of eps_tile / PASS: 5 chains of eps_top     (scan shift; the planted chains: FAIL: 2 of 4 chains)
   RESET XCHECK PASS (1059 clk and 105 ring_clk edges checked, handshake on 965 clk edges)
   reset check failed with the sample reset held off, as it must
   reset check failed with the ring reset held off, as it must
   reset check failed mutant 13, as it must
   PASS: flat timing at SS / PASS: flat timing at FF / flat timing failed the tightened limits
   equivalent: 76 compare points (28 outputs, 0 box pins)           (tile final netlist)
   equivalent: 2717 compare points (234 outputs, 2459 box pins)     (top final netlist)
   PASS  SLVT share 10.4% of 121919 cells (limit 25%)
   PASS  spare group distance  13.784 um, groups 5 and 8  >= 7.344 um
   PASS  spare group distance  11.971 um, groups 8 and 9  >= 7.776 um
   floorplan check failed the planted spare pair, as it must
   phase_compare: PASS / phase_compare --planted: PASS (the planted loop failed)
   48 of 48 windows checked by at least one draw (100.0 %)
   172 of 468 windows checked by at least one draw (36.8 %)
   the coverage check failed a draw of one tile window, as it must
   Hand-off read-back: 0 failed
   the constraints check failed constraints/eps_tile_1100_func.sdc, as it must
   the constraints check failed build/handoff_bad_1100/unpropagated.sdc, as it must
   the shift view's writer failed build/handoff_bad_1100/gates_stopped.sdc, as it must
   the read-back failed the planted faults, as it must

The failing cases of the SLVT count, the synchronizer slack and the final
netlists' equivalence are those of release 1.1's chain in the same build
(``SLVT check failed the planted block``, ``the synchronizer slack stopped
on the missing synchronizer``, ``equivalence failed the planted netlist``),
since the grade runs the same scripts.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release build
     - README and closure record
   * - Setup at SS, tile and top
     - +34.6 ps, +44.2 ps
     - same
   * - Hold at FF, tile and top
     - +8.5 ps, +6.0 ps
     - same
   * - Flat setup at SS, hold at FF
     - +34.6 ps, +2.2 ps (``u_desc_fifo.desc_q[96]``)
     - same
   * - Loop slack, each tile
     - +119.2 ps in all eight (``runs/loop_slack_1100.rst``)
     - same
   * - Insertion, SS and FF
     - 282.6 to 313.5 ps, 179.7 to 198.5 ps
     - same
   * - Skew, SS and FF
     - 30.9 ps, 18.9 ps
     - same
   * - Port registers from their mean, SS
     - 10.5 ps (top), 4.9 ps (tiles)
     - same
   * - Power on the sustained window
     - 6.615 mW a tile, 90.3 mW for the block
     - same
   * - Static drop, tile and top
     - 0.21 %, 2.41 %
     - same
   * - SLVT share
     - 10.4 % of 121,919 cells
     - same
   * - Synchronizer stages, setup at SS
     - 765.9 ps and up on ``clk``, 9,605.2 ps and up on ``ring_clk``
     - same
   * - Hand-off read-back
     - 16 of 16 slacks within 0.895 ps of the sign-off; 90 view
       comparisons within 1.30 ps of the flat netlist (top, ``desc_data``
       hold at SS)
     - same
   * - Worst endpoints, flow minus sign-off, hold at FF
     - tile -0.02 to +0.03 ps, top -0.13 to +0.55 ps
     - same

The hand-off of the grade is in ``build/handoff_1100`` of the release
build: for each level the GDS, LEF, Liberty in ``func`` and ``shift`` at SS,
TT and FF, the netlist with and without supplies, the SPEF of each corner,
the constraints of both modes and a manifest that names commit
``000741d52f75``.

DRC windows
-----------

The tile's 48 windows were all checked: the whole run's draw and seeds 1,
2, 3 and 5 (``make grade-drc-draws``), each PASS. At the top, the whole
run's draw and seeds 1 and 2 (each PASS, about 13 minutes each side by side,
as long as the top's whole sign-off) checked 172 of the 468 windows
(52 columns of 9.84 um by 9 rows of 9.36 um). The sample favours the
central region, where most windows were checked. These 296 windows were
drawn by no draw and are not checked::

   r0: c0 c2 c3 c5 c7 c8 c9 c10 c11 c12 c13 c14 c15 c18 c19 c20 c21 c22 c25 c26 c27 c29 c30 c31 c32 c33 c34 c36 c37 c38 c39 c40 c41 c42 c44 c45 c46 c47 c49 c50 c51
   r1: c0 c1 c2 c3 c4 c6 c9 c10 c11 c12 c13 c14 c15 c16 c17 c18 c19 c20 c21 c22 c29 c31 c32 c34 c35 c36 c37 c38 c39 c40 c42 c43 c44 c45 c46 c47 c48 c49 c50 c51
   r2: c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 c10 c11 c12 c14 c15 c16 c17 c18 c20 c21 c29 c30 c31 c32 c33 c34 c37 c40 c42 c44 c45 c46 c47 c49 c51
   r3: c0 c2 c5 c6 c7 c8 c9 c10 c12 c13 c14 c15 c16 c17 c20 c21 c30 c31 c32 c33 c35 c36 c38 c39 c40 c42 c44 c45 c46 c47 c48 c50 c51
   r4: c0 c3 c4 c5 c6 c7 c8 c9 c10 c11 c12 c13 c15 c16 c17 c18 c19 c20 c21 c28 c29 c30 c31 c32 c33 c34 c35 c37 c38 c39 c40 c41 c42 c44 c45 c47 c49 c50 c51
   r5: c0 c1 c2 c3 c4 c6 c7 c8 c9 c10 c11 c12 c13 c14 c15 c16 c17 c19 c20 c22 c25 c30 c33 c34 c37 c38 c39 c40 c41 c42 c44 c45 c46 c47 c48 c50 c51
   r6: c0 c1 c2 c3 c4 c5 c8 c9 c10 c11 c12 c13 c15 c16 c17 c18 c19 c20 c21 c22 c23 c25 c28 c30 c33 c34 c35 c37 c38 c39 c42 c43 c45 c48 c49 c50 c51
   r7: c0 c1 c2 c3 c4 c5 c6 c7 c8 c9 c10 c16 c17 c18 c19 c20 c23 c28 c34 c35 c38 c46 c47 c49 c50 c51
   r8: c0 c3 c8 c41 c48 c49 c50 c51

Most of them lie over the tiles, whose own layout every tile draw covers;
what the top adds there (its straps, the wiring over the tiles and the
abutment at the tiles' edges) was not checked in those windows.

Not run in the build
--------------------

The ratio sweep depends on the RTL and testbench alone and was not run
again; it passed all 24 of the grade's tests at all 69 points at
``f03451e`` (run record "Ratio sweep 1"), and neither has changed since.
The hand-off of release 1.2 (``make handoff-1-2 handoff-readback-1-2``) is
not part of ``make signoff`` and was not run again. Capture in test mode,
device LVS and dynamic IR drop are not checked, as for release 1.x.

The build printed one make warning, in release 1.2's hold measurements
(``-j4 forced in submake: resetting jobserver mode``), where the hold
comparison starts a make of its own at the thread count; the grade's make
printed none.

CI
--

``.ci/run`` on a fresh clone with an empty HOME passed 23 of 23 steps in
10 min 58 s at ``0a08327`` (the grade's places, early runs, placed tile's
equivalence and the spare rule among them). The commits after it change
documents only.
