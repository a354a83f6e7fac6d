Sign-off from a clean checkout
==============================

The first rebuild ran ``make signoff`` in a fresh clone of commit
``650c790``: synthesis, layout to GDS and views, the tile's whole sign-off,
then the top's. Every stage's figures came out equal to the earlier runs, so
the flow repeats exactly. The tile passed. The top failed only its record
check, on power: its recorded 34.2 mW came from a run before the tiles' own
power was known, and it read 70.8 mW with each tile at its own run's 4.57 mW.
We recorded the new figure (commit ``f25140c``).

The second rebuild ran ``make signoff`` once more, whole, in another fresh
clone of commit ``2ccc1f7``. It gave SIGNOFF PASS at both levels, and every
own check passed: the four-state reset check, the scan shift through every
chain, flat timing at SS and FF, the SLVT share and the floorplan and scan
targets, each with its seen-to-fail case. The lines below are from that run.

Tile, whole run
---------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 14 s
  PASS  grid         7 of 7 items passed, 25 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  design       14 of 14 items passed, 54 s
  PASS  equiv        5 of 5 items passed, 59 s
  PASS  crossings    2 of 2 items passed, 65 s
  PASS  parasitics   3 of 3 items passed, 73 s
  PASS  electrical   13 of 13 items passed, 74 s
  PASS  slack        30 of 30 items passed, 75 s
  PASS  coverage     3 of 3 items passed, 75 s
  PASS  bench        15 of 15 items passed, 78 s
  PASS  corners      11 of 11 items passed, 78 s
  PASS  routing      6 of 6 items passed, 91 s
  PASS  lvs          7 of 7 items passed, 98 s
  PASS  exceptions   3 of 3 items passed, 171 s
  PASS  clocks       10 of 10 items passed, 172 s
  PASS  constrained  19 of 19 items passed, 172 s
  PASS  sdc          20 of 20 items passed, 172 s
  PASS  gatesim      24 of 24 items passed, 305 s
  PASS  drc          3 of 3 items passed, 318 s
  PASS  mutants      2 of 2 items passed, 342 s
  PASS  power        3 of 3 items passed, 355 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  rtl          6 of 6 items passed, 380 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS eps_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top, whole run
--------------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 27 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  grid         7 of 7 items passed, 43 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  crossings    7 of 7 items passed, 61 s
  PASS  bench        16 of 16 items passed, 69 s
  PASS  parasitics   3 of 3 items passed, 73 s
  PASS  electrical   13 of 13 items passed, 73 s
  PASS  slack        36 of 36 items passed, 74 s
  PASS  corners      11 of 11 items passed, 76 s
  PASS  coverage     3 of 3 items passed, 97 s
  PASS  rtl          6 of 6 items passed, 145 s
  PASS  clocks       16 of 16 items passed, 147 s
  PASS  exceptions   3 of 3 items passed, 150 s
  PASS  constrained  19 of 19 items passed, 150 s
  PASS  sdc          21 of 21 items passed, 152 s
  PASS  gatesim      24 of 24 items passed, 152 s
  PASS  routing      5 of 5 items passed, 170 s
  PASS  macros       19 of 19 items passed, 173 s
  PASS  power        4 of 4 items passed, 196 s
  PASS  lvs          7 of 7 items passed, 235 s
  PASS  ir           2 of 2 items passed, 271 s
  PASS  drc          3 of 3 items passed, 518 s
  PASS  mutants      2 of 2 items passed, 558 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS eps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

::

  reset check failed with the sample reset held off, as it must
  reset check failed with the ring reset held off, as it must
  PASS: 4 chains of eps_tile
  PASS: 5 chains of eps_top
  FAIL: 2 of 4 chains of eps_tile          (the planted case)
  scan shift failed the planted chains and passed the others
  PASS: flat timing at SS
  PASS: flat timing at FF
  FAIL: 3 checks of flat timing at SS      (the planted case)
  flat timing failed the tightened limits
  PASS  SLVT share 9.5% of 118265 cells (limit 25%)
  SLVT check failed the planted block, as it must
  PASS  0 miss(es)                         (floorplan and scan, tile)
  PASS  0 miss(es)                         (floorplan and scan, top)
  check_floorplan failed the bad tile on each planted fault

Flat timing at SS gave +39.8 ps of setup and +14.1 ps of hold, insertion
delays of 276.0 to 298.6 ps, 22.7 ps of skew, port registers within 13.4 ps
of their level's mean and +76.7 ps on the accumulator loop of every tile.
At FF it gave +5.9 ps of hold, insertion of 168.5 to 189.5 ps and 21.1 ps of
skew.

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
