Sign-off from a clean checkout
==============================

This run rebuilt both levels from a fresh clone of commit ``650c790`` with
``make signoff``: synthesis, layout to GDS and views, the tile's whole
sign-off, then the top's. Every stage's figures came out equal to the earlier
runs, so the flow repeats exactly. The tile passed. The top failed only its
record check, on power: its recorded 34.2 mW came from a run before the
tiles' own power was known, and it now reads 70.8 mW with each tile at its
own run's 4.57 mW. We recorded the new figure (commit ``f25140c``) and ran
the top's whole sign-off and the own checks again in the same clone, on the
same layouts.

Tile, whole run
---------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   macros       the layout holds no macro
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 13 s
  PASS  grid         7 of 7 items passed, 23 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  crossings    2 of 2 items passed, 60 s
  PASS  equiv        5 of 5 items passed, 60 s
  PASS  coverage     3 of 3 items passed, 64 s
  PASS  electrical   13 of 13 items passed, 70 s
  PASS  parasitics   3 of 3 items passed, 71 s
  PASS  slack        30 of 30 items passed, 73 s
  PASS  corners      11 of 11 items passed, 73 s
  PASS  bench        15 of 15 items passed, 85 s
  PASS  routing      6 of 6 items passed, 88 s
  PASS  lvs          7 of 7 items passed, 96 s
  PASS  exceptions   3 of 3 items passed, 181 s
  PASS  constrained  19 of 19 items passed, 181 s
  PASS  clocks       10 of 10 items passed, 181 s
  PASS  sdc          20 of 20 items passed, 182 s
  PASS  drc          3 of 3 items passed, 336 s
  PASS  gatesim      24 of 24 items passed, 347 s
  PASS  rtl          6 of 6 items passed, 351 s
  PASS  mutants      2 of 2 items passed, 386 s
  PASS  power        3 of 3 items passed, 430 s
  PASS  ir           2 of 2 items passed, 456 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS eps_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, whole run after the record
-------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  grid         7 of 7 items passed, 44 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  crossings    7 of 7 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 67 s
  PASS  parasitics   3 of 3 items passed, 85 s
  PASS  electrical   13 of 13 items passed, 86 s
  PASS  slack        36 of 36 items passed, 86 s
  PASS  corners      11 of 11 items passed, 87 s
  PASS  coverage     3 of 3 items passed, 107 s
  PASS  bench        16 of 16 items passed, 139 s
  PASS  rtl          6 of 6 items passed, 167 s
  PASS  macros       19 of 19 items passed, 196 s
  PASS  routing      5 of 5 items passed, 221 s
  PASS  gatesim      24 of 24 items passed, 244 s
  PASS  exceptions   3 of 3 items passed, 259 s
  PASS  clocks       16 of 16 items passed, 259 s
  PASS  constrained  19 of 19 items passed, 259 s
  PASS  sdc          21 of 21 items passed, 261 s
  PASS  power        4 of 4 items passed, 267 s
  PASS  lvs          7 of 7 items passed, 307 s
  PASS  ir           2 of 2 items passed, 382 s
  PASS  drc          3 of 3 items passed, 633 s
  PASS  mutants      2 of 2 items passed, 670 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS eps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Main figures
------------

=============================  ==================  ==================
Figure                         eps_tile            eps_top
=============================  ==================  ==================
Setup slack, SS                +39.8 ps            +89.2 ps
Hold slack, FF                 +8.5 ps             +4.9 ps
Clock latency, SS              170 ps              290 ps
Clock skew, SS                 14.5 ps             22.7 ps
Port registers to the mean     4.9 ps              13.4 ps
Power on the workload, TT      4.57 mW             70.8 mW (estimate)
Static drop                    0.26 %              2.21 % VDD, 1.29 % VSS
DRC and router violations      0 and 0             0 and 0
Placed cells                   13,197              12,689
=============================  ==================  ==================

What was not checked
--------------------

The DRC deck ran on a sample of windows (36 of the tile's 48, 92 of the top's
459), as the sign-off command does at this size; other windows were not
checked. The SRAMs are black boxes with no layout in the GDS, their timing
views are typical only, and their power is the specification's figure, so
the top's power and drop are estimates. ASAP7 has no LVS deck: the GDS's metal
and vias were traced to the cells' pins, and no device was extracted. The top
is timed with the tiles' Liberty views; the flat timing across the hierarchy
is our own check (``make flat-timing``).
