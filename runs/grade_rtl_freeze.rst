The grade's RTL is frozen at commit ``2cb589f``. Its sources (the released
``rtl/`` with ``grade/rtl/eps_phase.sv``, ``eps_reg_bank.sv``,
``eps_ring_node.sv`` and ``eps_top.sv`` in place of release 1.1's) last
changed there. ``make grade-diff`` prints the grade's difference from
release 1.1 as one diff.

A first freeze was declared at ``f5aeba8`` after the first full pass. It
was moved because a test written for a surviving mutant of the new
synchronizer ``u_clear_grant_sync`` (``ring_clear_stop``) failed on that
RTL: with ``clk`` held through both resets, the edge at which the register
bank granted a clear could still copy a waiting read, which the ring node
then answered OK with the ID register's value (design review L25). In
``2cb589f`` the bank refuses from the edge that raises the grant, and the
node starts no access while it sees the grant. The top was laid out again
from that RTL (the tile's netlist did not change), and both levels were
signed off again (run record "1.1 GHz grade: first full pass", section
After the last RTL change).

The outline that the freeze gives is in the specification, section The
1.1 GHz grade, Outline of the grade: tile die 54.000 x 75.6 um
(4,082.4 um2), central region 62.208 x 84.24 um, die 511.488 x 84.24 um
(43,087.7 um2, 6.07:1), at 58% in the tiles and 52% in the central region
of the grade's synthesis, on the 1.x grids. These are the die areas that the
grade's goals are to hold.

At the freeze both levels had a routed, filled GDS and a whole sign-off run
with ``--record`` on inputs equal to those of ``2cb589f`` (layout at
``18b1c37``, which adds the top's hold floor in its post-route ECO stage; run
record "1.1 GHz grade: first full pass"), and:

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
   * - Ratio sweep (24 tests, 69 points)
     - 1,656 of 1,656 runs passed (grade's design file, at ``f03451e``)
     -

The uncovered line and branch at the top are the ``default`` arm of the
register bank's state machine (``grade/rtl/eps_reg_bank.sv``, lines 205 and
206), which no reachable state takes.

Survivors of the whole sign-off's draw:

* Tile 101 and 104, the tile's load valid register through reset and the
  current bank loaded in every cycle: both survive as in release 1.0.1
  (run record "RTL freeze"), because the top drives those inputs so that the
  change cannot show.
* Top 17, a bit of the scan write guard's count: as in release 1.0.1.
* Top 13, the first stage of the new ``u_clear_grant_sync`` in the ring
  node stuck at 0. The node then never clears its request under a grant, and
  every access still ends through the bank's refusal. In a two-state
  simulation, where the handshake registers start at 0, no stimulus at the
  ports that we tried or reasoned out shows a difference; this is an
  argument, not a proof. The clear is there for the unknown state of power-up: the
  project's four-state reset check fails this mutant with 2,027 unknown
  outputs (``make grade-reset-xcheck-mutant13``, also in CI).

From here CI runs the grade's lock, design file, testbench and coverage, and
mutants drawn only in the four changed modules
(``signoff/eps_tile_1100_changed.toml``, ``signoff/eps_top_1100_changed.toml``),
and the grade's four-state reset check with its failing cases. A later RTL
change needs a reason from a report, a review finding or a failing test, and reopens both
levels' sign-off.
