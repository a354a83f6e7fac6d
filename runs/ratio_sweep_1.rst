Ratio sweep 1
=============

Until now every bench run had ``clk`` and ``ring_clk`` at exactly 10 to 1, so
the phase of ``clk`` at a ring edge was the same in every frame and each
crossing between the two domains was simulated at one phase only. The ratio
sweep (``scripts/ratio_sweep.py``, ``make ratio-sweep``) builds the bench
once per release with the simulator and runs every test alone (``+test=NAME``)
at 69 points: ``clk`` at 1.0, 0.909 and 0.908 ns against ``ring_clk`` at 9.0,
9.5, 9.7, 9.8, 9.9, 9.95, 9.97, 9.98, 9.99, 9.996, 9.998, 10.0, 10.002, 10.004,
10.01, 10.02, 10.03, 10.05, 10.1, 10.2, 10.3, 10.5 and 11.0 ns. A cell is PASS
only when the run ends with BENCH PASS. A crash, a time-out, a missing verdict
or an unknown test name is ERROR.

The bench toggles each clock every half period rounded to its 1 ps time
precision, so ``+period_ns=0.909`` runs ``clk`` at 0.910 ns. The column 0.908
brackets the grade's period from below, and every ring period above has a
half period of whole picoseconds.

What was run
------------

All runs were made at commit ``f3bc79f`` with ``make ratio-sweep`` and
``make ratio-sweep-bad``, six runs at a time. The three releases were:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Sources
   * - 1.0.1
     - the released RTL in the order of the design file, with the locked
       testbench for the twelve released tests and with release 1.1's patched
       testbench (``make eco-source``) for the ring handshake's tests, as
       ``make eco-tests-released`` builds it
   * - 1.1
     - the files of the ring handshake's design file, RTL and testbench as
       patched
   * - grade
     - the files of the grade's design file, that is the grade's RTL at that
       commit, and its testbench with the first correction below (committed
       next, in ``b7e0e6f``)

Each release has 20 tests: the twelve of the released bench (``random`` with
``+seed=2``) and the eight of the ring handshake (its seven grouped tests and
``ring_stop_cut_held``), so 1,380 runs each. One release took 182 to 199 s of
wall time with its benches already built, and a bench build takes 40 to
50 s more.
The full tables are ``table.txt`` and ``table.tsv`` in
``build/ratio_sweep/<release>``, and ``failures.tsv`` there holds the first
ERROR line of every cell that did not pass.

Results
-------

Every test not listed passed at all 69 points. The columns give the ring
periods at which a test failed, for each ``clk`` period. No cell was ERROR.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 22 20 20

   * - Release
     - Test
     - Cells
     - clk 1.0 ns
     - clk 0.909 ns
     - clk 0.908 ns
   * - 1.0.1
     - reset_sample
     - 40
     - 9.0, 11.0
     - 9.7 to 10.3
     - 9.7 to 10.3
   * - 1.0.1
     - ring_timeout
     - 67
     - all
     - all but 11.0
     - all but 11.0
   * - 1.0.1
     - ring_reset_sample, ring_slot_race, ring_reset_phase, ring_clock_stop,
       ring_stop_cut, ring_stop_cut_held
     - 69 each
     - all
     - all
     - all
   * - 1.1
     - reset_sample
     - 40
     - 9.0, 11.0
     - 9.7 to 10.3
     - 9.7 to 10.3
   * - 1.1
     - ring_clock_stop
     - 63
     - all but 9.0, 9.5, 9.7, 9.98, 10.0, 10.02
     - all
     - all
   * - 1.1
     - ring_stop_cut_held
     - 69
     - all
     - all
     - all
   * - grade
     - ring_reset_sample
     - 17
     - 9.5, 9.97, 9.98, 9.996, 9.998, 10.3
     - 9.5, 9.95, 9.97, 9.98, 9.99
     - 9.0, 9.95, 9.97, 9.998, 10.002, 10.5
   * - grade
     - ring_clock_stop
     - 48
     - 10.2, 10.3, 10.5, 11.0
     - all but 9.0
     - all but 9.0

Some first lines of failing runs on release 1.1::

   reset_sample     0.909/10.0  ERROR 16900.3 ns: write answered RESET across a sample reset (trial 3) changed the word to a511e6b3064817e3
   ring_clock_stop  1.0/9.97    ERROR 55264.5 ns: clk stopped as the bank acknowledges a read: read of 103a answered 02 (data 0000000000000000)
   ring_clock_stop  0.909/10.0  ERROR 62142.1 ns: clk stopped the cycle before a read is acknowledged: read of 1039 answered 00 (data 71868a1b525b05bf)
   ring_clock_stop  1.0/10.5    ERROR 131221.5 ns: clk stopped in a write's table wait: write to 103c answered 00

Classification
--------------

Each failure was read in its log and against the test's code, and judged by
the EPS interface notes (section Register ring: the status codes, Timing and
"Handshake in release 1.1", and section Where requests meet). Class (a) is a
design defect, (b) an outcome at a boundary that the interface leaves free and
the test demands one way, (c) anything else.

.. list-table::
   :header-rows: 1
   :widths: 22 18 52 8

   * - Failure
     - Points
     - Expected, done, reason
     - Class
   * - reset_sample, 1.0.1 and 1.1
     - the 40 cells above
     - A write answered RESET must leave the old word (write-overlap trial 2
       or 3), and the word had been written. The trial times the reset in
       ``clk`` cycles, so at these ratios its start meets the write being
       taken. The status table and the row "Ring write overlapping the start
       of a sample reset" let a write answered RESET have been done. The
       locked test stays as it is.
     - (b)
   * - ring_clock_stop, boundary trials, 1.1 (1.0.1 the same)
     - 1.0 ns: 9.8 to 10.3 but 9.98, 10.0 and 10.02; most of 0.909 and
       0.908 ns
     - "the cycle before" expects BUSY and "as the bank acknowledges" expects
       OK. They answered OK or BUSY the other way round, with the write done
       and a read OK carrying its own word. The trials reuse the acknowledge's
       ``clk`` position found by the sweep, which holds only for the sweep's
       phase of ``clk`` at the ring edge. With a ratio that is not a whole
       number the phase moves and the acknowledge moves by one position.
     - (c)
   * - ring_clock_stop, "clk stopped in a write's table wait", 1.1 (1.0.1 the
       same)
     - 1.0 ns: 10.2 to 11.0; 0.909 and 0.908 ns all but 9.0
     - Expects BUSY and got OK with the write done. The 24 loads hold the
       tables for 192 ``clk`` cycles, and ``clk`` stops in ring cycle 18,
       only a few ns before the wait ends at 10 to 1. With a faster ``clk`` or
       a slower ring the wait is over when ``clk`` stops, so the write
       finished in time and OK is the interface's answer.
     - (c)
   * - ring_clock_stop, same trial, first frame behind, 1.1
     - 0.909 and 0.908 ns at 11.0
     - Expects the first frame behind to be given up, and its write was done
       with BUSY. It follows from the row above: the held write was over, the
       next access had started, and a started write completes.
     - (c)
   * - ring_stop_cut_held, 1.1
     - all 69
     - A read after a ring reset that cut an access with ``clk`` stopped
       answered OK with the cut access's word. This is the case that breaks
       the handshake's rule in releases 1.1 and 1.2, kept as a known miss.
     - (a)
   * - ring_timeout, ring_reset_sample, ring_slot_race, ring_reset_phase,
       ring_clock_stop, ring_stop_cut, ring_stop_cut_held, 1.0.1
     - all 69 (ring_timeout 67)
     - The errors of 1.0/10.0 recur at every point: writes answered OK and
       not done, reads answered OK with another access's word, and BUSY
       across a sample reset with ``clk`` running. This is release 1.0.1's
       handshake, which gives an access up after 15 ring cycles.
     - (a)

On 1.0.1, ``ring_clock_stop`` also shows the (c) failures of 1.1 at the same
kind of points, and the sweeps of ``ring_reset_sample`` saw no RESET at 15
points, since that release answers those accesses BUSY. ``ring_timeout``
passes on 1.0.1 at an 11.0 ns ring with the faster ``clk``: its stall is 40
loads in ``clk`` cycles, which there no longer outlasts the read.

A probe copy of the bench (not kept) printed the stop time of each
``ring_clock_stop`` trial on 1.1. At 1.0/10.0 every stop fell 0.651 ns after
its ring edge. At 1.0/9.97 the sweep's first OK stopped ``clk`` 14.68 ns
after the edge, and the later trial at the same position stopped it 14.20 ns
after the edge and was answered BUSY.

The grade's column, at the files named above, has no (a) failure left. Its
``ring_clock_stop`` failures are the table-wait trial of 1.1, including
0.909/10.0, the grade's own point. Its ``ring_reset_sample`` failures are the
write sweep of one-cycle resets seeing no RESET. On the grade's RTL a write
answers RESET for a reset in one ``clk`` cycle only (one of 70 trials at
1.0/10.0), and with a moving phase the sweep's steps pass over it. The probe
at 1.0/9.97 stopped 0.216 ns and then 1.646 ns after ring edge 13, while the
cycle that answers RESET lies between the two.

Correction of the grade's testbench
-----------------------------------

The grade's handshake (interface notes, section Handshake in release 2.0)
states the outcome at the acknowledge by when the acknowledge reaches the
node, not by a ``clk`` position. In the grade's
``ring_clock_stop`` the trials "clk stopped the cycle before a read/write is
acknowledged" (old check BUSY only) and "clk stopped as the bank acknowledges
a read/write" (old check OK only) now take OK or BUSY. They still check that
a write is done for both answers and that a read answered OK carries its own
word and one answered BUSY carries zeros. The old checks failed at the points
of the boundary row above, for example at 1.0/9.97 and 0.909/10.0. The stop
three cycles before the acknowledge still must answer BUSY, and the stop
after the request is dropped OK. With the corrected testbench on release
1.1's RTL, ``ring_clock_stop`` fails at 48 points, all in the table-wait
trial.

Grade after the stimulus changes
--------------------------------

The table-wait trial kept its check and its stimulus changed instead: the
grade's testbench sizes the tables' hold from the actual clock periods (26 to
35 loads), so that ``clk`` stops inside the table wait at every point, and
``ring_scan_access``'s table-wait trial takes the same hold. The write and
read sweeps of ``ring_reset_sample`` step their one-cycle resets in half
``clk`` periods across the whole ring period instead of counting ``clk``
edges. Writes answered RESET must keep their old word, since in the grade
RESET means not done. The checks of every trial are otherwise as before.

At commit ``f5aeba8`` (the grade's RTL as in ``62c4111``), ``make
ratio-sweep-grade`` with four runs at a time::

   1380 runs, 0 not PASS, 455 s wall, longest run 11 s (ring_reset_sample 0.908/9.99)

The grade's testbench then gained ``ring_frame_order``,
``ring_reset_overlap`` and ``ring_clear_stop`` in the ring handshake run and
``start_phase``, and its RTL changed once more
(``2cb589f``, design review L25). At commit ``f03451e``, ``make
ratio-sweep-grade`` with four runs at a time::

   1656 runs, 0 not PASS, 149 s wall, longest run 4 s (ring_reset_sample 0.909/10.01)

That is 24 tests at the same 69 points.

Not run
-------

The 1.x columns were not run again after the grade's testbench changed,
since their benches are their own. The four-state reset bench, other
``clk`` periods, other seeds and ring phases were not run in the sweep.
