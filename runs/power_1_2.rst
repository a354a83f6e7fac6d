Release 1.2 power
=================

Release 1.2 lowers the tile's power with physical levers only and drops the
new tile into the top of release 1.1. The plan is in the specification,
section Release 1.2 power recovery. Power is the sign-off's ``power`` check
at TT on the testbench's sustained window, 7,999 to 11,033 ns of the
workload run, where the lanes deliver 16 samples in every cycle. The
figures below come from runs on this machine at the commits named; the
release build in a fresh clone is recorded in "Release 1.2".

Baseline
--------

The 1.0.1 tile (``signoff/eps_tile_baseline.toml``, ``--only bench,power``)
takes 5.782 mW on the window and 4.573 mW over the whole run.
``scripts/power_split.py`` splits the run by group and by role::

   clock                                 1.264 mW   21.9 %
   sequential                            3.398 mW   58.8 %
   combinational                         1.119 mW   19.4 %
   leakage                               0.028 mW    0.5 %
   leakage LVT (58646 cells)            0.0177 mW
   leakage SLVT (4795 cells)            0.0107 mW

   role                                cells  dynamic mW  leakage mW  total mW   share
   flip-flops SDFHx1                    3524      3.3792     0.00999    3.3892   58.6 %
   clock tree buffers                    140      1.2394     0.00071    1.2401   21.4 %
   datapath and control                 8187      1.0544     0.01507    1.0695   18.5 %
   port buffers                          279      0.0291     0.00035    0.0294    0.5 %
   clock gates                            16      0.0232     0.00126    0.0244    0.4 %
   scan hold buffers                     880      0.0156     0.00080    0.0164    0.3 %
   flip-flops SDFHx2                       5      0.0085     0.00010    0.0086    0.1 %
   functional hold buffers               166      0.0038     0.00014    0.0040    0.1 %

The cell counts include taps and fill in the leakage lines only. Of the
3,529 flip-flops, 2,337 are clocked in every cycle of the window and 1,192
sit behind the shape banks' clock gates, which stay off there; 46 of the
2,337 hold their value through the window (from the run's activity on the
flip-flops' outputs). The 59 clock leaves that run in the window take
0.331 mW inside their BUFx12 cells and 0.740 mW switching their nets, which
is mostly the flip-flops' clock pins.

Hold at FF, flat against alone (``make hold-compare`` on the 1.0.1 tile in
the 1.1 top, 56,568 endpoints of eight tiles in each mode)::

                            count      min       p1       p5      p50      p99      max
   all tiles, func          56568   -0.001   -0.001    0.000    0.000  155.477  277.584
     started inside         54624   -0.001   -0.001    0.000    0.000    0.000    0.001
     started at a port       1944   14.697   28.150   48.302  122.201  236.075  277.584

The top's trunk adds the same delay to the launch and the capture clock of
a path inside a tile, and the timer removes the common part, so a path
inside a tile reads the same flat as alone. Paths from the tile's inputs
only gain, because the top's real paths arrive later than the tile's input
budget. A hold margin of 3 ps, the post-route ECO's, covers the half
picosecond between the sign-off's timer and the flow's.

Scan paths at FF (``make scan-hold-count``, 3,525 paths from QN to the next
SI): with zero wire and zero skew the worst has 7.7 ps of slack at one SI
pin's load, so no path needs a buffer for the 8 ps uncertainty alone in any
order, and 18 need one for the 10 ps margin. In the present order skew
makes 37 paths miss with no buffer and 810 miss the 10 ps margin, against
882 scan-path buffers in the tile. They take 0.016 mW on the window.

Attempts
--------

Each attempt ran from the 1.0.1 placement through routing, the post-route
ECO and the recovery stage, and its power was measured by the sign-off on
the window (``--only power``).

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Attempt
     - Change
     - Power
     - Saving
     - Result
   * - 1
     - Leaves at a 60 ps slew aim, hold margin 10 ps, recovery with a
       15 ps guard; a swap on a path below a floor is taken back together
       with the swaps on its nets' loads and on both ends' clock leaves
     - 5.603 mW
     - 3.1 %
     - 9,618 cells swapped. Tree 1.149 mW. Port registers 6.6 ps from
       the mean at SS, against 4.7 ps in 1.0.1, since the smaller leaves
       moved the mean later
   * - 2
     - Leaves at 45 ps, hold margin 3 ps
     - 5.619 mW
     - 2.8 %
     - Port registers 4.8 ps from the mean. Tree 1.196 mW, hold buffers
       579 against 1,046. Only 661 of the 2,337 clocked flip-flops went to
       RVT in attempt 1 and about as many here: the broad take-back barred
       every flip-flop on a leaf where one path missed
   * - 3
     - As 2, and the take-back goes no further than it must: the swaps on
       the failing path first, then on its nets' loads, then on the clock
       paths of its ends
     - 5.511 mW
     - 4.7 %
     - 10,955 cells swapped (10,356 LVT to RVT, 286 SLVT to RVT, 313 SLVT
       to LVT). The boundary comparison failed on the hold arc of
       ``load_coef[20]`` at SS (+38.1 ps against 35.0 ps): the 3 ps margin
       had also left out the hold padding of the tile's input paths
   * - Release
     - As 3 with the hold margin of release 1.0.1, 10 ps
     - 5.524 mW
     - 4.5 %
     - 10,607 cells swapped (10,027 LVT to RVT, 281 SLVT to RVT, 299
       SLVT to LVT). Boundary comparison passed. The release tile

The counts of attempts 1 to 3 include the tile's 819 taps, which the
recovery first swapped to RVT as well. The tile's own sign-off passed with
them, but the top's ``lvs`` check found no n-well of any tile reaching a tap
(1,088 wells), so the recovery now leaves every cell that is not a logic
cell as it is. Taps take no power, so the figures do not change.

A guard of 3 ps in place of 15 ps with the broad take-back swapped fewer
cells (8,528) than attempt 2, since more paths missed and each took back
more; its power was not measured.

Planned against measured, the release tile against the baseline on the
window:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Lever
     - Planned
     - Measured
     - Where
   * - Clock tree leaves
     - 0.05 to 0.08 mW
     - 0.052 mW
     - tree 1.240 to 1.188 mW
   * - Thresholds, flip-flops
     - 0.10 mW
     - 0.121 mW
     - flip-flops 3.398 to 3.277 mW
   * - Thresholds, datapath
     - 0.05 mW
     - 0.084 mW
     - datapath and control 1.070 to 0.986 mW
   * - Hold margin
     - 0.01 mW
     - none (margin kept at 10 ps)
     - hold buffers 0.020 to 0.020 mW
   * - Total
     - 0.2 mW (3 to 4 %)
     - 0.258 mW (4.5 %)
     - 5.782 to 5.524 mW

The goal of 10 % (5.204 mW) is missed and stays in ``signoff/pending``. The
best figure, 5.511 mW, came from attempt 3, whose margin broke the boundary.
The flip-flops keep 3.28 mW, 59 % of the tile: each of the 2,291 that change in
the window takes about 1.4 uW, most of it on its clock pin, and the tree's
leaves switch their clock pins' capacitance. Only fewer registers, or
registers gated off while they hold, would reduce that, and in the window
almost every register carries new data in every cycle.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0.1 tile
     - 1.2 tile
     - Run
   * - Power, sustained window
     - 5.782 mW
     - 5.524 mW (4.5 % less)
     - ``eps_tile_baseline``, ``eps_tile_1_2``
   * - Power, whole run
     - 4.573 mW
     - 4.389 mW (4.0 % less)
     - ``eps_tile``, ``eps_tile_1_2_whole_run``
   * - Setup slack (SS), hold slack (FF)
     - +39.8 ps, +8.5 ps
     - +14.6 ps, +8.9 ps
     - tile sign-offs
   * - Cells, hold buffers
     - 13,197, 1,046
     - 13,220, 1,117
     - final reports
   * - Threshold mix
     - 0 % RVT, 10.4 % SLVT
     - 78 % RVT, 6.1 % SLVT
     - final reports
   * - Clock insertion, skew (SS)
     - 170.7 ps, 13.9 ps
     - 170.3 ps, 22.3 ps
     - final clock reports
   * - Port registers to the mean (SS, FF)
     - 4.7 ps, 3.0 ps
     - 4.5 ps, 3.3 ps
     - final clock reports

Not checked
-----------

Glitch power is left out, as the sign-off's activity comes from a run
without cell delays. The SRAM views are typical-only, so the block's power
is an estimate. Hold delay cells were not tried, since all hold buffers
together take 0.02 mW on the window. Down-sizing of datapath cells was not
tried: it would change footprints and need the tile routed again, and most
datapath cells are already the smallest of their kind.
