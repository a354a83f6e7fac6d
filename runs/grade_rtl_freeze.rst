1.1 GHz grade: RTL freeze
=========================

The grade's RTL is frozen at commit ``f5aeba8``. Its sources (the released
``rtl/`` with ``grade/rtl/eps_phase.sv``, ``eps_reg_bank.sv``,
``eps_ring_node.sv`` and ``eps_top.sv`` in place of release 1.1's) last
changed in ``62c4111``; the commits up to ``f5aeba8`` changed the grade's
testbench and configurations only. ``make grade-diff`` prints the grade's
difference from release 1.1 as one diff.

The outline that the freeze gives is in the specification, section The
1.1 GHz grade, Outline of the grade: tile die 54.000 x 75.6 um
(4,082.4 um2), central region 62.208 x 84.24 um, die 511.488 x 84.24 um
(43,087.7 um2, 6.07:1), at 58% in the tiles and 52% in the central region
of the grade's synthesis, on the 1.x grids. These are the die areas that the
grade's goals are to hold.

At the freeze both levels had a routed, filled GDS and a whole sign-off run
at that commit (run record "1.1 GHz grade: first full pass"), and:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - eps_tile_1100
     - eps_top_1100
   * - Lines covered
     - 100 % (167 of 167)
     - 99.67 % (606 of 608)
   * - Branches covered
     - 100 % (32 of 32)
     - 99.52 % (208 of 209)
   * - Mutants caught, all modules
     - 30 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 20 of 20
   * - Ratio sweep (20 tests, 69 points)
     - 1,380 of 1,380 runs passed (grade's design file)
     -

The uncovered line and branch at the top are the ``default`` arm of the
register bank's state machine (``grade/rtl/eps_reg_bank.sv``, lines 203 and
204), which no reachable state takes.

Survivors of the whole sign-off's draw:

* Tile 101 and 104, the tile's load valid register through reset and the
  current bank loaded in every cycle: both survive as in release 1.0.1
  (run record "RTL freeze"), because the top drives those inputs so that the
  change cannot show.
* Top 17, a bit of the scan write guard's count: as in release 1.0.1.
* Top 13, the first stage of the new ``u_clear_grant_sync`` in the ring node
  stuck at 0. This is in a module that the grade changed, and it needs a
  better test (see below).

From here CI runs the grade's lock, design file, testbench and coverage
(``signoff/eps_top_1100.toml``) and mutants drawn only in the four changed
modules (``signoff/eps_top_1100_changed.toml``). A later RTL change needs a
reason from a report, a review finding or a failing test, and reopens both
levels' sign-off.
