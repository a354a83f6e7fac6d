Post-route ECO stage 1
======================

The flow gained a scripted ECO stage, ``5_3_eco``, between detailed routing
and fill at both levels (``flow/tile/eco.tcl``, ``flow/top/eco.tcl`` and the
shared ``flow/common/eco.tcl``). It times the routed database on its
extraction at SS and FF in the functional and shift modes, with the modes'
constraints as sign-off reads them (5 % derates, the specification's
uncertainty). It repairs only what misses, legalizes only new and resized
cells, routes the touched nets again and extracts. A second session
(``flow/common/eco_check.tcl``) then times the saved stage afresh, writes the
before-and-after table to ``reports/5_3_eco.txt`` and stops the flow on any
miss or router violation left, so a bad ECO never reaches fill.

All figures here come from ``make tile top`` and ``make eco-planted`` on the
build of commit 9a67084. The release build (a fresh clone of commit
``322dd8e``) gave the same tables at both levels and in both planted cases.

Today's layouts
---------------

Nothing misses at either level, so the stage changes no cell and keeps every
wire. The tile's table:

.. code-block:: text

   ECO of eps_tile on 5_2_route
   figure                                   before      after
   func SS setup (ns)                        0.033      0.033
   func FF hold (ns)                         0.009      0.009
   shift SS setup (ns)                       5.830      5.830
   shift FF hold (ns)                        0.009      0.009
   func slew violations                          0          0
   cells added 0, resized 0, removed 0
   routing: no change, wires kept

The top's reads +0.083 ns setup at SS and +0.005 ns hold at FF in the
functional mode, +0.819 and +0.005 ns in shift, with no limit violation and
no change. The stage stays in the chain, since later ECOs start from it.

Planted misses
--------------

``make eco-planted`` runs the stage on copies of the tile's routed stage in
``build/eco_planted``. The first copy is timed under the functional
constraints with the hold uncertainty raised from 8 to 20 ps
(``tests/cases/eco_hold_tight.sdc``), which leaves hold 3 ps short at FF. The
stage found the misses and repaired them by delay cells, padding also the
endpoints within its 3 ps margin, and routed the changes without a
violation:

.. code-block:: text

   figure                                   before      after
   func SS hold (ns)                         0.001      0.004
   func FF hold (ns)                        -0.003      0.003
   func SS setup (ns)                        0.033      0.033
   shift FF hold (ns)                        0.009      0.015
   cells added 1209, resized 116, removed 0
   routing: 1435 nets routed again, 0 router violations

The second copy is timed with the setup uncertainty raised from 30 to 200 ps
(``tests/cases/eco_setup_unreachable.sdc``), a miss of 137 ps that sizing
alone cannot close. The repair brought it to -114 ps, and the check stopped
the stage as it must:

.. code-block:: text

   func SS setup (ns)                       -0.137     -0.114
   cells added 0, resized 88, removed 0
   Error: eco_check.tcl, 9 ECO: misses left after repair: func SS setup

Both copies ran in about 17 s together on 4 threads. The repaired copy was
not taken through sign-off, since it exists only to show the stage at work.
