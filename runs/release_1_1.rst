Release 1.1
===========

Release 1.1 is commit ``4ee235c``. It is release 1.0.1 (commit ``91d31a5``)
with the register ring's handshake brought to its documented behaviour, which
closes the known defect of 1.0.1 (document "Design review", cases L14 and E1
to E3). The change is an ECO of the routed top: the RTL and testbench
patches in ``eco/ring_handshake`` are applied by make to a copy, and a script
on the released top's routed database adds 79 cells and removes 85, moves
none and leaves the tiles as they are (run record "Release 1.1 ECO"). Two
findings of a reading of 1.0.1 are mended with it: a build no longer changes
a tracked file, so the manifests name a clean commit (L15), and the top's
proof has a failing case of its own (L16).

In a fresh clone of ``4ee235c`` we ran ``make signoff``: synthesis, the tile
and the released top to GDS, the fingerprint check of the ECO's start, the
ECO to GDS, the whole sign-off of the tile and of the ECO's configuration,
two more DRC draws of the ECO'd top, the own checks on the ECO'd design and
the equivalence of the tile and the ECO'd top with their failing cases. It
ended with exit 0 after 52 min on 4 layout threads, and left the checkout
clean. We then ran ``signoff run signoff/NAME.toml --release`` for
``eps_tile`` and ``eps_top_ring_eco``, each into a folder of its own, and
``make handoff handoff-readback``, ``handoff-bad`` and
``handoff-readback-bad`` and ``known-misses``. Every figure here comes from
this build.

Sign-off
--------

Both configurations gave SIGNOFF PASS in the whole run and again with
``--release``, nothing is open, and ``signoff/pending`` does not exist. The
ECO's release run, with its notes, and the tile's verdicts:

.. code-block:: text

   signoff run signoff/eps_top_ring_eco.toml --release
   signoff 1.6d: eps_top_ring_eco (block, asap7); logs in build/release/eps_top_ring_eco
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  size         2 of 2 items passed, 78 s
           note: cells inside eps_tile are not counted
   PASS  structure    7 of 7 items passed, 82 s
           note: unread inputs that are listed: 15
   PASS  frozen       6 of 6 items passed, 115 s
           note: placement: frozen.except allows 85 changes
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 122 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 124 s
           note: paths that touch fakeram_256x64, fakeram_32x46, fakeregfile_128x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: eps_tile
   PASS  equiv        6 of 6 items passed, 129 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   PASS  crossings    8 of 8 items passed, 133 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  corners      11 of 11 items passed, 134 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  design       14 of 14 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  macros       19 of 19 items passed, 248 s
   PASS  bench        16 of 16 items passed, 248 s
   PASS  rtl          6 of 6 items passed, 286 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  constrained  19 of 19 items passed, 289 s
   PASS  exceptions   3 of 3 items passed, 294 s
   PASS  sdc          21 of 21 items passed, 297 s
           note: the design's flow.sdc names constraints/eps_top_shift.sdc, which the main [[mode]] does not list
   PASS  routing      5 of 5 items passed, 308 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 368 s
   PASS  power        4 of 4 items passed, 374 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each eps_tile counts with the 4.573 mW of its own run
           note: the power of fakeregfile_128x64, fakeram_32x46, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 432 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeram_32x46, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: eps_tile
   PASS  ir           2 of 2 items passed, 470 s
           note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 120 points of power.sources
   PASS  drc          3 of 3 items passed, 853 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeram_32x46, fakeregfile_128x64
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 100429 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 888 s
           note: survivor 103 (control): build/eco_ring/source/rtl/eps_ring_node.sv:262: u_ring_node.active_slot inverted in 'if (start) begin', in the logic of u_ring_node.active_slot
           note: survivor 113 (control): build/eco_ring/source/rtl/eps_reg_bank.sv:196: bit 0 of a constant inverted in 'request_sync ? RESPOND : IDLE', in the logic of u_reg_bank.state (Yosys's $mux, pin A, bit 0 of 2)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
           note: the design's goal.claimed (16) is not judged; this run gives 16
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eps_top_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults

   signoff run signoff/eps_tile.toml --release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 27 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  crossings    2 of 2 items passed, 76 s
   PASS  equiv        5 of 5 items passed, 79 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 83 s
   PASS  slack        30 of 30 items passed, 85 s
   PASS  corners      11 of 11 items passed, 86 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  routing      6 of 6 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  sdc          20 of 20 items passed, 228 s
   PASS  rtl          6 of 6 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 444 s
   PASS  drc          3 of 3 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  power        3 of 3 items passed, 505 s
   PASS  ir           2 of 2 items passed, 530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's lines are those of release 1.0.1, since its layout did not
change. The ECO's configuration adds ``frozen`` (ports, pins, pin order,
outline and placement against the released top's routed DEF, 85 removed
cells named) and its goals (at most 100 cells added and removed, none moved
or resized, at most 400 nets rerouted), and the two new synchronizers appear
among the crossings. The record item compares the main figures with
``runs/signoff.csv``, which holds the ECO's figures from a whole run with
``--record`` on the same layout.

Equivalence and own checks
--------------------------

.. code-block:: text

   fingerprint: PASS build/eps_top/5_3_eco.def matches eco/ring_handshake/start.fingerprint
   equivalence of 3_scan.v with the patched RTL
   equivalent: 2717 compare points (234 outputs, 2459 box pins), 17 s
   PASS: 5 chains of eps_top                  (the ECO's final netlist)
   reset_xcheck: PASS                         (patched RTL, handshake registers included)
   reset check failed with the sample reset held off, as it must
   reset check failed with the ring reset held off, as it must
   PASS: 4 chains of eps_tile
   PASS: 5 chains of eps_top
   scan shift failed the planted chains and passed the others
   setup slack   39.8   >= 0    PASS   (SS)
   hold slack    15.9   >= 0    PASS   (SS)
   insertion max 299.8  <= 595  PASS   (SS)
   skew          19.7   <= 100  PASS   (SS)
   loop slack    76.7   >= 0    PASS   (SS, every tile)
   loop table: build/own_checks/loop_slack.rst (commit 4ee235c)
   hold slack     6.2   >= 0    PASS   (FF)
   skew          23.5   <= 100  PASS   (FF)
   flat timing failed the tightened limits
   PASS  SLVT share 9.5% of 118118 cells (limit 25%)
   SLVT check failed the planted block, as it must
   check_floorplan: tile and released top PASS, the bad tile failed on each planted fault
   fingerprint check failed the moved cell, as it must
   fingerprint: PASS build/eps_tile/final.def matches eco/ring_handshake/tile.fingerprint
   default: 92 windows checked, 27 of 33 changed windows among them
   seed_1: 92 windows checked, 29 of 33 changed windows among them
   seed_2: 92 windows checked, 26 of 33 changed windows among them
   eco drc windows: PASS every one of 33 changed windows checked by a draw
   the window check failed a draw of one window, as it must
   ring_timeout fails on the released RTL, as it must       (and four more of ring_handshake)
   equivalent: 76 compare points (28 outputs, 0 box pins), 5 s          (tile)
   equivalent: 2717 compare points (234 outputs, 2459 box pins), 19 s   (ECO'd top, patched RTL)
   different: dac_lanes[0] in frame 38, 1 found, ...                    (planted tile)
   different: ring_out_data[0] in frame 59, 1 found, ...                (released top, patched RTL)
   1 differing points, 0 outside the ring node and the register bank

The ECO'd layout of this build is the one of the run record "Release 1.1
ECO" (same DEF fingerprint), so that record's figures hold for it. The
floorplan check runs on the placed stages, which the ECO does not change.
The loop table of this run was copied into ``runs/loop_slack.rst`` with
``make record-loop-slack``.

Hand-off read-back
------------------

``make handoff handoff-readback`` took 6 min and ended with "Hand-off
read-back: 0 failed". The top's views come from the ECO'd layout, with the
sign-off's extraction of the ECO's configuration, and the tile's are those
of release 1.0.1. The manifests name the commit of the build, clean, as the
first lines show. Every layer of both GDS files lies within its LEF's size
(41 of 41 at the top, 30 of 30 in the tile), the 78 comparisons of each
level's views with its flat netlist agree within 1.3 ps (the top's
``desc_data`` setup at SS, 1.28 ps, is the largest), and every path through
the tiles' scan pins in the top's shift timing on the tiles' shift views
is positive. ``handoff-bad`` and ``handoff-readback-bad`` failed their planted
cases, and ``known-misses`` failed with ``ring_timeout`` on the released RTL,
as they must.

.. code-block:: text

   Files against their manifests
   level     commit                                    size and SHA-256 as listed  result
   eps_tile  4ee235c7e08f65631639dc0e5a7b0ca85cf0705f  14 of 14                    PASS
   eps_top   4ee235c7e08f65631639dc0e5a7b0ca85cf0705f  14 of 14                    PASS

   Worst slack in ps, the sign-off's against the hand-off read back in OpenSTA
   level     mode   corner  check  sign-off  read-back  diff    limit    result
   eps_tile  func   SS      setup  39.752    39.752     +0.000  <= 1 ps  PASS
   eps_tile  func   SS      hold   13.579    13.766     +0.187  <= 1 ps  PASS
   eps_tile  func   FF      setup  404.083   404.168    +0.085  <= 1 ps  PASS
   eps_tile  func   FF      hold   8.535     8.535      -0.000  <= 1 ps  PASS
   eps_tile  shift  SS      setup  5843.890  5843.429   -0.461  <= 1 ps  PASS
   eps_tile  shift  SS      hold   13.579    13.766     +0.187  <= 1 ps  PASS
   eps_tile  shift  FF      setup  5904.083  5904.169   +0.086  <= 1 ps  PASS
   eps_tile  shift  FF      hold   8.535     8.535      -0.000  <= 1 ps  PASS
   eps_top   func   SS      setup  74.690    74.690     -0.000  <= 1 ps  PASS
   eps_top   func   SS      hold   15.944    15.944     +0.000  <= 1 ps  PASS
   eps_top   func   FF      setup  263.831   264.436    +0.605  <= 1 ps  PASS
   eps_top   func   FF      hold   5.650     5.144      -0.506  <= 1 ps  PASS
   eps_top   shift  SS      setup  754.474   754.474    +0.000  <= 1 ps  PASS
   eps_top   shift  SS      hold   15.944    15.944     +0.000  <= 1 ps  PASS
   eps_top   shift  FF      setup  869.267   869.267    +0.000  <= 1 ps  PASS
   eps_top   shift  FF      hold   5.650     5.144      -0.506  <= 1 ps  PASS

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (``91d31a5``)
     - Release 1.1 (``4ee235c``)
   * - ``ring_timeout``
     - fails (known defect)
     - passes, in ``ring_handshake``
   * - Top, setup at SS and hold at FF
     - +75.1 ps, +5.4 ps
     - +74.7 ps, +5.7 ps
   * - Flat hierarchy, setup at SS and hold at FF
     - +39.8 ps, +6.8 ps
     - +39.8 ps, +6.2 ps
   * - Top's cells, routed
     - 12,548
     - 12,542
   * - Top's shift setup at SS
     - +0.81 ns
     - +0.75 ns
   * - Static IR drop of the top, VDD
     - 2.18 %
     - 2.18 %
   * - Power of the block on the workload
     - 70.7 mW
     - 70.7 mW
   * - Manifests' commit
     - ``91d31a5-dirty``
     - ``4ee235c``
   * - Tile layout
     - as signed off in 1.0.1
     - unchanged: its DEF matches the fingerprint, and KLayout's layout
       comparison finds this build's tile GDS equal to the 1.0.1 release
       build's

Not checked
-----------

Capture in test mode, device LVS (ASAP7 has no deck) and dynamic IR drop, as
for 1.0.1. The SRAMs stay black boxes with typical-only views. DRC ran on the
three draws of the ECO'd top and the one of the tile, and on no other
window. The two mutants of the changed modules that survive have written
reasons and no formal proof.
