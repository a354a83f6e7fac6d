Other draws of DRC and mutants
==============================

The sign-off's ``drc`` check runs the kit's deck on a sample of windows, and
its ``mutants`` check draws 30 mutants over all modules and 20 more in
control logic. Both take their sample from a fixed draw. We ran both checks
with four other draws at each level (``--seed 1`` to ``--seed 4``, each run
with ``--only`` into a folder of its own, four threads), to see what the
default draw leaves out. The tile's draws ran on its final layout, which
release 1.0.1 does not change. The top's DRC draws ran on the layout of
release 1.0.1 (commit ``825524f`` and later, with the rows inside the die and
the input buffers at the pins), and its mutant draws need only the RTL and
the testbench.

DRC
---

No draw found a marker in any judged rule. Each run also passed its GDS
items (no wire, via, pin or cell of the database missing from the GDS). The
stock markers are those of the rules that stock blocks break too, which the
sign-off counts and does not judge.

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 18 36

   * - Level
     - Draw
     - Windows
     - Judged markers
     - Stock markers (rules)
   * - eps_tile
     - default
     - 36 of 48
     - 0
     - 12,197 (9)
   * - eps_tile
     - 1
     - 36 of 48
     - 0
     - 12,266
   * - eps_tile
     - 2
     - 36 of 48
     - 0
     - 12,381
   * - eps_tile
     - 3
     - 36 of 48
     - 0
     - 12,019
   * - eps_tile
     - 4
     - 36 of 48
     - 0
     - 12,100
   * - eps_top
     - default
     - 92 of 459
     - 0
     - 100,332 (15)
   * - eps_top
     - 1
     - 92 of 459
     - 0
     - 100,226 (15)
   * - eps_top
     - 2
     - 92 of 459
     - 0
     - 99,166 (14)
   * - eps_top
     - 3
     - 92 of 459
     - 0
     - 99,537 (15)
   * - eps_top
     - 4
     - 92 of 459
     - 0
     - 99,176 (15)

The reports give only the count of windows, so we placed each window from
the extent of the vias in its clipped GDS, on a grid of 6 x 8 windows of
8.928 x 9.45 um for the tile and 51 x 9 windows of 9.96 x 9.36 um for the
top. Over the five draws the tile's deck saw 47 of its 48 windows. Window
c5r0, the south-east corner (x 44.64 to 53.57 um, y 0 to 9.45 um), was in no
draw. At the top the five draws saw about 206 of the 459 windows (45 %), the
default draw's coming from the whole run of the top that wrote the sign-off
record on the same layout. A few of the top's windows hold almost no vias, so these placings,
and the count, are approximate.

Mutants
-------

The bars are 26 caught of 30 over all modules and 14 of 20 in control logic.
Every draw passed them. The counts after the testbench's new checks come from
runs of the same draws repeated after the change.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 46

   * - Level
     - Draw
     - All modules
     - Control logic
     - Survivors
   * - eps_tile
     - default
     - 30 of 30
     - 17 of 20
     - three, as in the run record "RTL freeze"
   * - eps_tile
     - 1
     - 29 of 30
     - 17 of 20
     - bit 34 of the odd-lane start (A); ``current_step_q`` and
       ``current_bank_q`` loaded every cycle (B); ``edge_valid_q``'s reset
       value inverted (C)
   * - eps_tile
     - 2
     - 29, now 30 of 30
     - 17 of 20
     - bank 1's valid bit set at segment 6, now caught; a setup register
       loaded every cycle (B); the sign term of the end detect (D);
       ``setup_valid_s3`` without its reset (E)
   * - eps_tile
     - 3
     - 30 of 30
     - 18 of 20
     - ``load_valid_q`` without its reset, as in "RTL freeze"; segment 7 of
       bank 0 written on every bank-0 write (F)
   * - eps_tile
     - 4
     - 30 of 30
     - 19 of 20
     - ``current_step_q`` loaded every cycle (B)
   * - eps_top
     - default
     - 28 of 30
     - 19 of 20
     - three, as in "RTL freeze"
   * - eps_top
     - 1
     - 28, now 29 of 30
     - 19 of 20
     - a late ring result never dropped, now caught; a clock gate's clock
       inverted in tile 3 (F); ``timer[3]`` inverted in the ring node (G)
   * - eps_top
     - 2
     - 28, now 29 of 30
     - 19 of 20
     - the FIFO's ``room_take`` true with no transfer, now caught;
       ``holdoff[0]`` of the write guard stuck at 0 (H); bit 32 ignored in
       tile 4's end detect (D)
   * - eps_top
     - 3
     - 29 of 30
     - 16, now 17 of 20
     - a load launched in the middle of a load, now caught; the sign ignored
       in ``ended_s4`` (D); a setup register loaded every cycle (D); the ring
       node's timer never counting (I); tile 3's ``edge_valid_q`` reset value
       (C)
   * - eps_top
     - 4
     - 29 of 30
     - 18, now 19 of 20
     - the ring node's ``abort_reset`` never firing, now caught; bit 4 of the
       low product stuck at 0 (J); bit 0 of the ring node's timer increment
       inverted (I)

Five survivors got better tests in the testbench runs errors, ring_frames
and reset_sample (the specification, section Testbench), and each was seen
caught in a repeated run of its draw. The others cannot be caught by any run
that meets the specification, for these reasons, found by reading the RTL:

(A) An owned lane's start phase is at most 15 x 2^28, below 2^32, so bit 34
only changes phases that are not negative, where it is already 0. Seeing it
needs a step above 2^28 at the tile, which the top clamps.

(B) The top changes a tile's step and bank only with an issue, or sets them
to 0 in reset, when the lanes are already held at zero, and the next edge
loads these registers in its own cycle.

(C) After every tile reset the top's reset values arrive as an edge of phase
0, step 0, level 0 and bank 0, whose lanes give 0, the same as idle lanes.

(D) The loop and lane phases are never negative once an edge has loaded
them, and without bit 32 the loop still ends below 2^34.

(E) An edge in setup stage 2 reaches stage 3 during reset, where the lanes
are held, and the first edge after reset overwrites the rest.

(F) These change a bank word only while its valid bit is clear. Segment 0
clears it in the cycle that the early write would show, and segment 7 sets
it with its own word.

(G) The changed count still reaches 15 in the sixteenth cycle of a request,
so the time-out falls in the same cycle.

(H) After a reset the register bank cannot ask for a table write before its
fourth cycle, by which both a one-cycle and a three-cycle guard allow it. A
difference needs ``scan_en`` to fall with the resets not held, which the
integration notes forbid.

(I) These differ only when an access waits past the ring node's time-out.
There the unchanged RTL already answers the next access wrongly (document
"Design review", case L14), so no passing run can tell them apart.

(J) The result uses only bits 13 and up of the product, and clearing bit 4
cannot carry into them.

Working on survivor (I) showed the fault of case L14. The testbench run
``ring_timeout`` shows it and fails on the frozen RTL, so it is not in the
sign-off's list and runs by ``make known-misses``.

Not checked: the tile's window c5r0 and the top's windows that no draw
placed, and any draw beyond these five.
