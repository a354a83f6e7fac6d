Release 1.0
===========

Release 1.0 is commit ``322dd8e``. In a fresh clone of that
commit we ran ``make signoff``: synthesis, both levels to GDS with the
post-route ECO stage in the chain, the tile's and the top's whole sign-off,
and every own check. It ended with exit 0 after 25 min on 4 layout threads.
We then ran ``make handoff handoff-readback``, and last
``signoff run signoff/NAME.toml --release`` at both levels, each into a
folder of its own. Both levels gave SIGNOFF PASS in the whole run and again
with ``--release``, nothing is open, and ``signoff/pending`` does not exist.
Every figure here comes from this build.

Sign-off
--------

The whole runs of ``make signoff`` and the release runs gave the same
verdicts and figures. The release runs' lines, with the notes left out:

.. code-block:: text

   signoff run signoff/eps_tile.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 67 s
   PASS  slack        30 of 30 items passed, 68 s
   PASS  equiv        5 of 5 items passed, 69 s
   PASS  crossings    2 of 2 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  routing      6 of 6 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 96 s
   PASS  exceptions   3 of 3 items passed, 167 s
   PASS  clocks       10 of 10 items passed, 167 s
   PASS  constrained  19 of 19 items passed, 167 s
   PASS  sdc          20 of 20 items passed, 168 s
   PASS  rtl          6 of 6 items passed, 288 s
   PASS  gatesim      24 of 24 items passed, 333 s
   PASS  drc          3 of 3 items passed, 338 s
   PASS  power        3 of 3 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 368 s
   PASS  ir           2 of 2 items passed, 373 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/eps_top.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  crossings    7 of 7 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  corners      11 of 11 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 171 s
   PASS  constrained  19 of 19 items passed, 172 s
   PASS  exceptions   3 of 3 items passed, 172 s
   PASS  sdc          21 of 21 items passed, 173 s
   PASS  macros       19 of 19 items passed, 177 s
   PASS  rtl          6 of 6 items passed, 184 s
   PASS  routing      5 of 5 items passed, 187 s
   PASS  gatesim      24 of 24 items passed, 199 s
   PASS  power        4 of 4 items passed, 226 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  ir           2 of 2 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 453 s
   PASS  drc          3 of 3 items passed, 463 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals item holds the outline fixed at RTL freeze: 4,049.74 um2 for the
tile and 42,796.62 um2 for the top, against the specification's 4,049.75 and
42,796.7 um2. The top's other two goals are the testbench's 16 samples per
cycle and its latency of at most 21 cycles (17 measured).

Own checks
----------

.. code-block:: text

   reset_xcheck: PASS
   reset check failed with the sample reset held off, as it must
   reset check failed with the ring reset held off, as it must
   PASS: 4 chains of eps_tile
   PASS: 5 chains of eps_top
   scan shift failed the planted chains and passed the others
   setup slack   39.8   >= 0    PASS   (SS)
   hold slack    14.1   >= 0    PASS   (SS)
   insertion max 298.6  <= 595  PASS   (SS)
   skew          22.7   <= 100  PASS   (SS)
   loop slack    76.7   >= 0    PASS   (SS, every tile)
   hold slack     5.9   >= 0    PASS   (FF)
   skew          21.1   <= 100  PASS   (FF)
   flat timing failed the tightened limits
   PASS  SLVT share 9.5% of 118265 cells (limit 25%)
   SLVT check failed the planted block, as it must
   PASS  utilization                   60.1% of 3775 um2    58% +-5
   PASS  utilization, central region   54.5% of 5240 um2    52% +-5
   PASS  aspect                        6.03 (508.0 x 84.2 um)
   PASS  chain balance (chains 0 to 3) 7474 7474 7474 7482 488
   PASS  0 miss(es)
   check_floorplan failed the bad tile on each planted fault

The flat-timing run at SS wrote the loop table of the deliverable,
``runs/loop_slack.rst``, which names this commit. ``make eco-planted``,
``handoff-bad`` and ``handoff-readback-bad`` also ran on this build and each
failed its planted cases as it must, with the ECO figures of the run record
"Post-route ECO stage 1".

Figures against the targets
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Specification
     - Release build
   * - Setup at SS, tile and top
     - slack >= 0 at 1.0 GHz
     - +39.8 ps, +89.2 ps
   * - Hold at FF, tile and top
     - slack >= 0
     - +8.5 ps, +4.9 ps
   * - Flat timing, setup (SS) and hold (FF)
     - slack >= 0
     - +39.8 ps, +5.9 ps
   * - Accumulator loop, each tile, SS
     - deliverable
     - +76.7 ps
   * - Insertion delay, skew
     - at most 595 ps, 100 ps
     - 276.0 to 298.6 ps, 22.7 ps (SS)
   * - SLVT share
     - at most 25 %
     - 9.5 % of 118,265 cells
   * - Static IR drop, tile and top
     - 0.5 % and 2.5 % of the 3 % per rail
     - 0.26 %, 2.21 %
   * - Latency and throughput
     - fixed, at most 21 cycles; 16 samples per cycle
     - 17 cycles; 16
   * - DRC and router violations
     - none
     - 0 and 0 at both levels
   * - Post-route ECO
     - no miss left
     - nothing missed, no change
   * - Hand-off read-back
     - within 1 ps of sign-off
     - 16 of 16 within 0.5 ps

Power on the workload is 4.57 mW a tile and 70.8 mW for the block, of which
the SRAMs' share rests on their typical views and is an estimate.

Not checked
-----------

DRC ran on the sign-off's sample of windows only. ASAP7 has no device LVS,
capture in test mode was not simulated, and the SRAMs are black boxes. The
TT corner of the hand-off was not read back.
