Release 1.3
===========

Release 1.3 is release 1.1's top with the loader change of release 2.1 taken
in as a second functional ECO (``eps_top_loader_eco``; specification,
section Release 1.3: the loader's catch-up; run record "Release 1.3 ECO: the
loader's catch-up"). The tile is release 1.0.1's. Release 1.3 is commit
``a0707d5``.

The release build started at 03:31:54 from a fresh clone of ``a0707d5``
with an empty build folder and ran ``make signoff`` to its end with no step
run by hand: 3 h 8 min 24 s, exit 0, the checkout clean at the end. It built releases 1.1, 1.3 and 1.2 in turn and
release 1.3's top with release 1.2's tile, beside releases 2.0, 2.1 and 2.2,
with the whole sign-off runs taking turns, at the pinned thread counts. The
clone stood beside the lock folder, so the sign-off's ``lock`` check ran and
passed. CI ran from another fresh clone of the same commit at the same
time (34 of 34 steps passed in 23 min, slower than alone because the build
shared the machine).

Verdicts
--------

Every verdict and fingerprint line of the build, as ``make signoff`` summed
them up at its end::

   releases 1.1, 1.3 and 1.2 (build/signoff_1_x.log):
   fingerprint: PASS build/eps_top/5_3_eco.def matches eco/ring_handshake/start.fingerprint
   fingerprint: PASS build/eps_tile/final.def matches eco/ring_handshake/tile.fingerprint
   SIGNOFF PASS eps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_ring_eco: 31 passed; not applicable: antenna, rebuilt, faults
   fingerprint check failed the moved cell, as it must
   fingerprint: PASS build/eco_ring/6_timing.def matches eco/loader_catchup/start.fingerprint
   SIGNOFF PASS eps_top_loader_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN eps_tile_1_2 (not signed off): 28 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN eps_top_1_2 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN eps_top_loader_eco_1_2 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   release 2.0 (build/signoff_2_0.log):
   SIGNOFF PASS eps_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release 2.1 (build/signoff_2_1.log):
   fingerprint: PASS build/eps_top_1100/final.def matches eco/dropped_change/start.fingerprint
   fingerprint: PASS build/eps_tile_1100/final.def matches eco/dropped_change/tile.fingerprint
   SIGNOFF PASS eps_top_1100_drop_eco: 31 passed; not applicable: antenna, rebuilt, faults
   release 2.2 (build/signoff_2_2.log):
   SIGNOFF PASS eps_top_1100_2x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(Lines that the summary repeats, where a later step checked the same file
again, are given once.)

The runs of ``eps_top_loader_eco``, ``eps_tile_1100``, ``eps_top_1100`` and
``eps_top_1100_2x4`` were made with ``--release``. Releases 1.1, 2.0, 2.1
and 2.2 are as released, release 1.2 is as released (its tile open on its
power goal alone, its top on that tile's level), and release 1.3's top with
release 1.2's tile is open on that tile's level alone.

The final DEF and GDS of release 1.3 equal those of the working build in run
record "Release 1.3 ECO: the loader's catch-up" byte for byte, so every
figure there stands for the release.

Release 1.3's whole run with ``--release``::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 9 changes
   PASS  mutants      2 of 2 items passed
           note: survivor 103 (control): ...eps_ring_node.sv:262: u_ring_node.active_slot inverted in 'if (start) begin'
   PASS  goals        8 of 8 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS eps_top_loader_eco: 31 passed; not applicable: antenna, rebuilt, faults

Survivor 103 lies in the ring node of release 1.1, which this ECO does not
change; ``make eco-mutant-proof`` proves it invisible, as in release 1.1.

Own checks
----------

From the build's log (``build/signoff_1_x.log``), each with its failing case
where it has one::

   fingerprint: PASS build/eco_ring/6_timing.def matches eco/loader_catchup/start.fingerprint
   fingerprint check failed the moved cell, as it must
   the patch script refused the prefix of release 1.1's cells, as it must
   reset_xcheck: PASS
   reset check failed bank_flip without its reset, as it must
   PASS: 5 chains of eps_top
   scan shift failed the planted chains and passed the others
   setup slack 39.8 >= 0 PASS; hold slack 15.9 (SS); loop slack 76.7 >= 0 PASS
   hold slack 6.5 >= 0 PASS (FF); skew 19.8 (SS), 23.5 (FF); port register offset 8.3 (SS), 6.0 (FF)
   flat timing failed the tightened limits
   PASS  SLVT share 9.5% of 118125 cells (limit 25%)
   eco drc windows: PASS every one of 40 changed windows checked by a draw
   catch_up_spacing fails on the released RTL, as it must: 16 wrong samples
   catch_up_three_drops fails on the released RTL, as it must: 576 wrong samples
   drop_clear fails on the released RTL, as it must: 36550 wrong samples
   far_start failed the queue shift without bit 26, as it must
   equivalent: 2717 compare points (234 outputs, 2459 box pins)
   equivalence failed release 1.1's top against the patched RTL, in the changed logic only, as it must
   Hand-off read-back: 0 failed
   the read-back failed the planted faults, as it must

All 14 catch-up and drop tests pass with 0 wrong samples on the patched RTL,
and the nine other drop tests fail on release 1.1's as listed in run record
"Release 1.3 ECO: the loader's catch-up". The four DRC draws (seeds 1 to 4)
passed. The hand-off's 16 slack comparisons lie within 0.60 ps of the
sign-off's and its 78 Liberty rows within 1.04 ps of the flat netlist.

Release 2.2's read-back
-----------------------

The release build ran the pinned check of release 2.2's listed read-back row
and its planted logs::

   g2x4-handoff-readback-listed:
     note: eps_top func FF: desc_data[29] rise: +2.51 ps
   eps_top   func   FF      desc_data   hold                 128 ports, 226 arcs  +2.51 ps  1          FAIL
   Hand-off read-back: 1 failed
   the read-back failed at its listed miss only
   g2x4-handoff-readback-listed-bad:
   wide: read-back: 97 arcs over the tolerance in the listed row, where one may be
   other_bit: read-back: the note names desc_data[5] rise: +2.51 ps, where the listed arc is desc_data[29] rise at +2.51 ps
   unsafe_sign: read-back: the listed row's worst difference -2.51 ps lies outside 0 to +2.60 ps
   too_large: read-back: the listed row's worst difference +2.90 ps lies outside 0 to +2.60 ps
   second_row: read-back: 2 misses counted and 2 failing rows, where the listed row alone may fail
   the listed read-back check failed all 10 planted logs, as it must

(Five of the ten planted cases are shown.) The read-back's figure is release
2.2's, +2.51 ps at ``desc_data[29]`` rising, and stays listed in
``signoff/pending``.
