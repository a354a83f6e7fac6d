Release 2.1 ECO: dropped shape changes
======================================

Release 2.0 lets a dropped shape change move the bank alternation of the
changes behind it, so a load can go into the bank that an edge issued before
the drop still plays (design review L22). The drop tests of the patched
testbench show it on the released RTL (``make drop-eco-tests-released``)::

   drop_d1 fails on the released RTL, as it must: 4610 wrong samples
   drop_two fails on the released RTL, as it must: 5460 wrong samples
   drop_clear fails on the released RTL, as it must: 36550 wrong samples

The fix (specification, section Release 2.1: dropped shape changes) is a
patch of the sequencer, the loader and the top in ``eco/dropped_change``,
taken into the grade's final routed top as a metal-only ECO. The figures
below come from the build of commit ``133ea68`` on this machine; the release
build in a fresh clone is recorded in "Release 2.1".

Tests
-----

On the patched sources the twelve drop tests pass with no wrong sample
(``make drop-eco-tests``), and ``far_start`` kills the one mutant that
survived the first draw in the changed modules (bit 26 of the start cycle
lost in the queue's shift; 30 of 30 caught after it). The whole testbench, 37
tests, passed at every one of the sweep's 69 pairs of clock periods
(``make ratio-sweep-drop-eco``)::

   2553 runs, 0 not PASS, 479 s wall, longest run 9 s (ring_reset_sample 0.908/11.0)

The old testbench held the tables for its ring tests with dropped shape
changes, which no longer load, so its four ring tests that rely on a held
table (``ring_frames``, ``ring_reset_sample``, ``ring_slot_race``,
``ring_clock_stop``) failed on the patched RTL until the patch held the
tables with shape changes that issue 8 cycles apart.

Connection
----------

The patched RTL needs one flip-flop and ten gates: ``bank_flip`` with its
next state (an exclusive-or with the dropped change, and the sample reset),
an exclusive-or into the issue register's bank, one into the loader's
``bank_active`` gated by the launch, and a NAND2 that keeps ``load_active``
low when ``outstanding`` is negative. Each exclusive-or is an AOI21 with a
NOR2 on its third input, since the groups have no XOR. The stage finds the
registers by name and the pins to move by their drivers, and stops if the
start does not have the structure it expects. It used spare groups 2, 4, 5,
6, 9 and 12, nearest to the sequencer and the loader::

   connect: 26 nets changed

The connected netlist was proved equal to the patched RTL before routing,
both by the checker (2,717 points) and by the sign-off's equivalence with
the patched synthesis. The first proof failed on ``segment[2:0]``, whose
next state in the patch differed from the netlist's in unreachable states
only: the patch now clears ``segment`` on every launch, skipped or not,
which is what the netlist does.

Routing
-------

The changed nets had to be routed on M2 to M5 with M6 to M9 held. Three
methods were tried on trial edits and on the real one, each compared net by
net and layer by layer with release 2.0's DEF (``scripts/def_wiring_compare.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Method
     - Result
   * - Incremental global route with the design's layers set to M2 to M5
     - 2,721 nets with wires on M6 or M7 routed again, 24,065 violations
   * - Incremental global route with M6 and M7 left out of the global
       route only, detailed route up to M7
     - ``u_sequencer.bank_flip_n`` (78 um) went up to M7 and a neighbour
       (``_02197_``) was moved on M6: 4 held layers changed
   * - Scratch session from the DEF in which every other net is special
       wiring, the changed nets routed on M2 to M5, wiring copied back
     - only the 26 changed nets differ, no held layer changes, 0 violations,
       0 antenna nets, 3 s of routing

The third method is ``flow/drop_eco/route.tcl``. Clock nets with a
non-default rule get blockages with the rule's spacing in the scratch DEF,
since without them the router left 5 wires inside a clock net's spacing. A
changed net with wires above M5 that only gains pins keeps its wiring, and a
stand-in net joins the new pins to a stretch of it below M6 (not needed by
this edit). Wire of the changed nets: 9.5 um on M2, 9.1 on M3, 155.3 on M4
and 213.9 on M5.

Result
------

Nothing was repaired. Timing on OpenROAD's extraction, and the sign-off's
whole run (``SIGNOFF PASS``, 30 checks)::

   setup_slack_ns=0.044183 hold_slack_ns=0.005999 power_mw=90.331
   worst paths through the connected spare cells
   func   SS  setup     0.330 ns  u_shape_loader.bank_active$_DFFE_PP_/D
   func   FF  hold      0.036 ns  u_shape_loader.load_active$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - ECO
   * - Setup at SS, hold at FF (sign-off)
     - +44.2 ps, +6.0 ps
     - +44.2 ps, +6.0 ps
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 26
   * - Masks differing from release 2.0
     -
     - 8 of 41: M2 to M5, V1 to V4
   * - Flat setup at SS, hold at FF
     - +34.6 ps, +2.2 ps
     - +34.6 ps, +2.2 ps
   * - Skew SS / FF, loop slack
     - 30.9 / 18.9 ps, +119.2 ps
     - 31.1 / 19.0 ps, +119.2 ps

The mask comparison (``make drop-eco-masks``) read both merged GDS files
flat and cell by cell::

   masks differing: 8 of 41 (M2 V1 V2 M3 V3 M4 V4 M5); held layers unchanged; base layers unchanged; 174 cells unchanged

The sign-off's draw and its own DRC checked 12 of the 15 windows that the
ECO touched; the other draws are in "Release 2.1". Not checked here: device
LVS, dynamic IR drop and capture in test mode, as for release 2.0.
