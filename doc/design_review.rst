=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to R9
are the faults they showed. C1 to C4 came from a second reading of the plan
against the requirements, in the same way, when the
architecture changed later. L1 to L14 came from reading the signed-off
layouts, their reports and the documents as the chip's integration team
would, and L15 and L16 from reading release 1.0.1 in the same way. E1 to E3
came from one more reading, against the released RTL of the ring node and the
register bank, of the change of release 1.1, which brings the ring handshake
to its documented behaviour as an ECO of the routed top. P1 to P5 came from
a reading of the plan of release 1.2, a tile with lower power that drops into
the top of release 1.1, and L17 to L21 from reading release 1.1 and its
tests. G1 to G6 came from a reading of the plan of release 2.0, a faster
grade at 1.1 GHz, against the released RTL, model and records, and from
running the locked testbench at the grade's period. S1 to S6 are what the
bench found when it was run at other ratios of the two clocks, and L22 to
L25 came from the same work. L26 to L32 came from reading the grade's first
full pass and its reports during its closure. D1 to D5 came from a reading of
the plan of release 2.1, which fixes L22 as a metal-only ECO of the grade's
top, against the released specification and RTL, and L33 to L35 from writing
its tests. T1 to T4 came from a reading of the plan of release 2.2, the grade
in two rows of four tiles, against the grade's floorplan, grid and pin
scripts, the SRAM views and the release records. L36 to L39 came from a
further reading of releases 1.1, 1.2 and 2.2 and from writing the tests of
release 1.3, which takes release 2.1's loader change into the 1.x top as a
second ECO. The fixes are part of the
specification "Edge pulse synthesizer: the design" and of "EPS interface".
The last column names the testbench runs and flow runs that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Edge A (shape 1) issues at cycle 1000 with nothing queued, and B (shape 2)
       is accepted at 1988 to start at 2000. The loader had waited for the
       previous issue, long past, so B played a stale bank without an error.
       After reset, a first edge of shape 0 kept a bank that was never loaded.
     - high
     - Banks carry valid bits that reset clears. The first descriptor after
       reset is always a shape change. The loader starts when the previous
       change has retired and the entry is usable, two cycles after acceptance.
     - loader_window, transitions, vectors
   * - R2
     - Z (shape 1, bank 0) still ramps in cycle 100, A (shape 2) starts there at
       offset 8 and B (shape 3, bank 0) at 112. Breakpoints of shape 3 reached
       bank 0 while Z's last lanes read it, and breakpoints and 8 segments took
       9 cycles.
     - high
     - Breakpoints travel with segment 0. The specification states the write
       window at the tile port, first word no earlier than e_k + 4 and last no
       later than e_(k+1) + 3.
     - transitions, loader_window, vectors
   * - R3
     - ``rst_n`` falls just before an edge while descriptors stream. The link
       accepts a descriptor that the reset then discards, and an asynchronous
       release starts the channels' counters one cycle apart.
     - high
     - Both resets are synchronous. ``rst_n`` comes from one synchronizer
       shared with the other channels and the sender, is registered once for
       the top and once more in every tile, and has the link's 0.5 ns budget.
       ``desc_ready`` is low from the cycle after ``rst_n`` is sampled low.
     - reset_sample, reset_ring
   * - R4
     - A one-cycle reset during a ramp (D = 2^24) left samples in the lane
       pipeline that reached ``dac_data`` for 11 cycles after release.
     - medium
     - A reset of any length flushes the pipeline. ``dac_data`` is zero from
       the second edge after reset is seen until the first edge after reset
       arrives.
     - reset_sample (RTL and netlist)
   * - R5
     - A ring write waits behind a load, and a ring reset then clears the ring
       side's address and data, so the sample side writes zero to word 0.
     - medium
     - The sample side copies address and data when it sees the request and
       completes the write. After a ring reset the node parses nothing until
       the next frame start.
     - reset_ring, ring_access
   * - R6
     - The kit's simulation models of the 256x64 and 32x46 SRAMs store the OR
       of the old and new word, and the register file model has single-port
       pins.
     - medium
     - The project has its own models with plain writes, two ports for the
       register file and unknown data on a read that is not enabled.
     - table_rewrite, workload on the netlist
   * - R7
     - A (16 samples, shape 1) starts at 100 and B (shape 2) at 101. No design
       with one loader at 8 cycles a shape can follow a change on every cycle.
     - medium
     - The input rule is stated with its reason (successive shape changes 12
       cycles apart, and 12 cycles of lead for a change). The sequencer sets
       SPACING or LEAD and the edge still issues on time.
     - errors, loader_window
   * - R8
     - 10.9 mW of SRAM in the central region gives about 5 % drop at the top
       against the top's share.
     - high
     - The share is 0.5 % in a tile and 2.5 % at the top. Feed points lie
       along the M9 straps under each pad, and the straps are wider over the
       central region.
     - IR drop at both levels in the first full flow run
   * - R9
     - 3,300 scan flip-flops a tile leave less than an inverter's area for each
       other cell at 0.08 um2 a cell, and the register files stacked over the
       256x64 SRAM need 76 um in a region 68 um tall.
     - medium
     - Size at 0.12 um2 a cell (die about 561 x 94 um) and place the 256x64
       SRAM beside the register files.
     - first synthesis and floorplan
   * - C1
     - A starts at cycle 100 with s = 0, f = 512 and D = 2^28, B at 101 with the
       same offset and fraction, on a linear full-scale shape. Sample 1616 is
       A's last, but B took lane 0 of cycle 101 with a negative phase.
     - high
     - Ownership starts at s_first = s + (f != 0), so an owned lane never has a
       negative phase and sample 1616 stays with A.
     - transitions, vectors
   * - C2
     - The plan let an edge keep its predecessor's bank only if that bank was
       valid and tagged with its shape. While the change's load ran the bank
       was not valid yet, so a same-shape edge right after the change counted
       as a new change and took the other bank.
     - high
     - The bank is assigned at acceptance in stream order and travels with
       the descriptor.
     - loader_window, vectors
   * - C3
     - A (shape 1) starts at 100, A' (shape 1) at 111 and B (shape 2) at 112.
       The loader waited for the previous edge, A', to issue before loading B,
       although the other bank had been free since 104, so B played the wrong
       shape.
     - high
     - A load starts when the previous change retires. The input rule
       restricts only the spacing of successive shape changes.
     - loader_window, transitions, vectors
   * - C4
     - Scan shift leaves arbitrary values in the ring and loader flip-flops,
       and the first clocks after shift wrote them into the shape tables.
     - high
     - A write guard of non-scan flip-flops blocks table writes while
       ``scan_en`` is high and for three cycles after it falls, and both
       resets are held low from before ``scan_en`` falls until both domains are
       cleared.
     - scan_guard, on the RTL and on the final netlist with its chains
       shifting
   * - L1
     - The layout tool's own timer read tile 0's path from ``tile_index_q[0]``
       into ``setup_start_s2[34]`` at -10.4 ps at SS flat, where OpenSTA reads
       +91.6 ps. It adds delay for gate inputs that it takes to switch
       together and sizes it by the constants tied to ``tile_index``.
     - low
     - No change to the design or the session. Flat timing stays on OpenSTA,
       and with that term off the two timers agree within 0.1 ps.
     - ``make flat-timing-SS``, run record "Flat timing in two timers"
   * - L2
     - The routed utilization (tile 63.3 %, central region 56.8 %) stood above
       the 58 % and 52 % targets, and no document said at which stage the
       targets hold.
     - low
     - The specification, section Outline, says that the targets size the
       outline at synthesis and that the floorplan check holds the placed
       layout within 5 points, and gives the figure at each stage.
     - ``make check-floorplan-tile``, ``check-floorplan-top`` (CI)
   * - L3
     - The README's targets table named runs but no commit, so a figure could
       not be traced to the build that gave it.
     - low
     - Every figure in the README, and its status line, names the commit
       whose build gave it.
     - README, document "EPS releases", release records
   * - L4
     - The top's LEF had no supply pins and no obstructions on M8 and M9, so
       the chip would see the supply mesh as free routing space and have
       nothing to connect the block's supplies to.
     - high
     - The hand-off LEF has VDD and VSS pins on the M9 straps under each
       supply pad and obstructions on M1 to M9 that leave only those pins
       open.
     - ``make handoff-readback``, ``handoff-readback-bad``, run record
       "Hand-off views read back"
   * - L5
     - The SDC of the views was a copy of the constraints, which load the
       sign-off command's procedures by an absolute path of the build
       machine, so the chip could not read it.
     - medium
     - The hand-off SDC is written from the final timing session with every
       reference pin resolved and the comments kept, and a fresh session
       must read the same worst slacks from it.
     - ``make handoff``, ``handoff-bad``
   * - L6
     - The flow's extraction reads the tile's worst setup 6.6 ps worse than
       the sign-off's extraction with the same rule file, so views written
       on it do not match the sign-off within 1 ps. The tile's functional
       views were 3.4 ps off its flat paths on the sign-off's extraction.
     - low
     - The hand-off carries the sign-off's extraction as SPEF, and the top's
       hand-off Liberty is written on it. Since release 1.0.1 the tile's
       views, which the top is built and signed off with, are written on
       OpenROAD's extraction of the final DEF, which equals the sign-off's
       SPEF net for net. The layout tool's extraction gives about 12 % more
       capacitance and still serves the flow's own stage reports.
     - ``make handoff-readback``, tile rows of the Liberty comparison
   * - L7
     - The specification put the tile's ``scan_in`` and ``scan_out`` on the
       west and east edges, where the layout has them on the north edge.
     - low
     - The specification, section Floorplan, now gives the layout's places.
     - LEF read-back, pins by edge
   * - L8
     - The top's GDS had 15 layers past its north and south edges, up to
       23 nm (M5 strap ends enclosing the vias onto the edge rails, the via
       stacks, the rails and the cells of the edge rows), while the LEF's
       size stops at the edge. At the chip these shapes can short or crowd a
       neighbour's metal.
     - medium
     - The top's rows and grid now stop 0.54 um (two rows) inside the north
       and south edges and 0.432 um inside the west and east edges, with the
       outline unchanged. The straps keep their places, and VDD and VSS have
       their pins on the M9 straps under the pads. The read-back compares
       every layer of each level's GDS with its LEF's size, and fails on the
       1.0 layout and on a planted M5 box. The tile's shapes already lay
       inside its outline.
     - ``make handoff-readback`` (GDS extent), ``handoff-readback-bad``,
       run record "Release 1.0.1"
   * - L9
     - The Liberty views were written with ``scan_en`` held low, so they had
       no shift arcs and the chip could not time its scan connections at
       100 MHz. The TT views were never read back.
     - medium
     - Each level has shift views at SS and FF, written one session a corner
       on the hand-off's extraction from the shift constraints with
       ``scan_en`` free, with setup and hold of ``scan_in`` and ``scan_en``
       and clock-to-output of ``scan_out``. The read-back compares every
       level's shift, TT and functional views with its flat netlist within
       2 ps, and times the top in shift on the tiles' shift views.
     - ``make handoff-readback``, ``handoff-readback-bad``, ``handoff-bad``
   * - L10
     - The release record left out the sign-off's notes, so limits of the
       sign-off went unnamed: the tile's RTL comparison rests 340 of 10,615
       compare points on random cycles, DRC runs on a sample of windows, LVS
       extracts no device, IR drop is static with ideal supplies, and the top
       is timed through the tile's Liberty. Equivalence was proved only for
       the tile's placed netlist.
     - medium
     - The release record keeps each level's notes, and the document "EPS
       releases" (section Closed and open items) and the integration notes
       name each limit with what covers it. ``make
       signoff`` proves both levels' final netlists equal to the RTL, and a
       planted netlist must fail. The sign-off's ``drc`` and ``mutants`` ran
       with four other draws at each level.
     - ``make equiv-final``, ``equiv-final-bad``, run records "Release
       1.0.1" and "Other draws of DRC and mutants"
   * - L11
     - The README and the release record named an annotated tag for release
       1.0, which a fresh clone of the project does not have.
     - low
     - Releases are named by their commit alone.
     - README, release records
   * - L12
     - The top's timed stages (placement to the final stage) hashed only
       their own scripts, so new tile views left the top's placement, trees,
       routing and ECO as they were, timed on the old views. Only the
       floorplan, whose database does not change, saw them.
     - medium
     - Every timed stage of the top hashes the tile's Liberty files.
     - ``make top`` after a change of the tile's views
   * - L13
     - Repair left the first buffer of each scan input 47 to 64 um from its
       pin, and the top's shift view lumped that wire into the pin's load,
       4.4 ps of setup away from the flat timing.
     - low
     - After repair, each data input whose nearest load lies more than
       20 um from its pin gets a buffer at the pin (five inputs).
     - Liberty comparison of ``make handoff-readback``
   * - L14
     - A ring access that waits past the ring node's time-out of 15
       ``ring_clk`` cycles is answered BUSY, but the sample side completes it
       later and the node takes that acknowledge for the next access. In the
       testbench, 40 dropped shape changes in a row held a read past the
       time-out, and the write behind it was answered OK and not done. The
       input rules must be broken for this.
     - medium
     - None in release 1.0.1, whose RTL stays frozen, and where the run
       ``ring_timeout`` stays out of the sign-off's list and fails. Release
       1.1 removes the time-out: a started handshake ends only with its
       acknowledge or the sample side's registered ``in_reset`` level, and
       the node starts only when the sample side is idle (specification,
       section Ring handshake). The patch in ``eco/ring_handshake`` goes into
       the routed top as an ECO.
     - ``make known-misses`` (1.0.1); ``ring_handshake`` in the 1.1
       testbench, ``make eco-tests-released``
   * - L15
     - The release build's manifests named ``91d31a5-dirty``, because
       ``make signoff`` rewrote the tracked ``runs/loop_slack.rst`` in the
       checkout before ``make handoff``. A build must not change a tracked
       file.
     - low
     - The flat timing run writes the loop table under ``build/``, and
       ``make record-loop-slack`` copies it into ``runs/``.
     - manifests of the release 1.1 build
   * - L16
     - ``make equiv-final-bad`` planted its fault only in the tile, so the
       top's proof was never seen to fail.
     - low
     - The top's proof of release 1.1 has its own failing case: the released
       top's netlist against the patched RTL must end in a difference in the
       ring node or the register bank.
     - ``make equiv-eco-bad``
   * - E1
     - The node is in REQUEST and the bank in EXECUTE, and ``rst_n`` is low
       for one ``clk`` edge. The registered reset is high for 1 ns, which the
       node's ``ring_clk`` synchronizer misses about nine times in ten. With
       the time-out gone, the bank waits for the request to fall and the node
       for an acknowledge or a reset it never sees, so every later frame
       answers BUSY until a ring reset.
     - high
     - The node reads the bank's registered ``in_reset`` level, high from
       the reset until the bank has seen the request low, and ends the
       handshake on it with RESET.
     - ``ring_reset_sample`` in ``ring_handshake``; the four-state reset run
   * - E2
     - Read F1 in slot A waits for the table grant past frame F2, and F3
       takes slot A in the very ring cycle in which F1's acknowledge is first
       seen. The slot's clear from F3 and the set from F1's finish meet, the
       set wins, and F3 leaves with F1's word and status OK. As a write, F3
       can be answered OK and never done.
     - high
     - A result is live only if its slot is not handed to a newer frame in
       the same cycle (``result_live``).
     - ``ring_slot_race`` in ``ring_handshake``
   * - E3
     - The edit lengthens the path from the bank's state through the table
       request and grant. A post-route repair that resizes a start cell in
       the full rows makes the placer move it, and the frozen placement fails
       on a cell that the exceptions could not name in advance.
     - medium
     - Every start cell stays locked. Repair may only add buffers in free
       sites and resize cells where the larger cell fits in place, and the
       ECO's placement stage fails if a start cell has moved. The ECO's
       timing met without repair.
     - the ECO's sign-off (``frozen``, ``goals``); ``make eco-ring-place-bad``
   * - P1
     - The levers sit in inputs that the 1.0.1 tile's and the ECO's stages
       hash (the hold margin, the cells barred from use, the tile's tree
       and stitch scripts, the tile views that the top reads). Changing one
       in place reruns the 1.0.1 tile, and the tile and start fingerprints
       fail.
     - high
     - The 1.2 tile is a build of its own (``flow/tile12.mk``, folder
       ``build/eps_tile_1_2``, scripts ``flow/tile12/``) from the 1.0.1
       placement. Every input of the 1.0.1 and ECO stages stays byte-equal,
       and the 1.2 views reach only the GDS merge, the 1.2 top's sign-off,
       flat timing and the hand-off.
     - ``make signoff``: ``eco-start`` and ``eco-tile-unchanged`` before
       any 1.2 step
   * - P2
     - The power target averaged over the whole run, mostly reset, shape
       loads and waiting, undervalues the sustained part the chip budgets
       for.
     - high
     - Baseline and goal are taken on the testbench's sustained window
       (``workload_start_ns`` to ``workload_end_ns``), with the whole-run
       figure beside them.
     - ``signoff/eps_tile_baseline.toml``, ``eps_tile_1_2``,
       ``eps_tile_1_2_whole_run``
   * - P3
     - A tile input register clocked 10 ps later at FF keeps the mean
       insertion but widens the top's hold requirement on its path by 10 ps,
       in a top that is frozen.
     - high
     - Every boundary arc of the 1.2 views is compared with 1.0.1's at SS
       and FF in both modes, each within 0.4 of its path's slack in the 1.1
       top's sign-off. The trunk and the leaves at the port registers are
       kept, and those registers and their logic are never swapped.
     - ``make boundary-compare``, ``boundary-compare-bad``
   * - P4
     - The hold margin would be set from two unrelated worst paths (tile
       +8.5 ps, flat +6.2 ps at a top register).
     - medium
     - Flat-minus-alone hold measured at every endpoint of all eight tiles
       at FF: never worse than 0.001 ps. The 1.2 tile's margin is the ECO's
       3 ps. No scan path needs a buffer for the 8 ps uncertainty alone.
     - ``make hold-compare``, ``scan-hold-count``; flat hold at FF
   * - P5
     - Streaming only the top's GDS again leaves the top's Liberty,
       insertion and block power on the 1.0.1 tile.
     - medium
     - Every top view and integration figure that depends on the tile is
       made again from the 1.1 layout with the 1.2 views and read back
       against the 1.2 flat netlist.
     - ``make handoff-1-2``, ``handoff-readback-1-2``
   * - L17
     - ``make signoff`` calls the z3 solver for the ECO's patch, and neither
       the README nor the tools document named it.
     - low
     - Named with its version; ``make tools-preflight`` stops the build at
       once on any missing tool.
     - ``make tools-preflight``, ``tools-preflight-bad``
   * - L18
     - Mutant 113 (a one-cycle WAIT_RELEASE detour of the bank) survived
       the ECO's testbench.
     - low
     - ``ring_stop_cut`` in ``ring_handshake`` cuts a read with a ring reset
       while ``clk`` is held, and the next read must be served.
     - the ECO's sign-off, ``mutants``
   * - L19
     - Mutant 103 (``active_slot`` toggling while idle) survived with a
       written reason only.
     - low
     - A proof over the ring node with its registers exposed shows that no
       output changes; a mutant that the testbench catches fails it.
     - ``make eco-mutant-proof``, ``eco-mutant-proof-bad``
   * - L20
     - After a ring reset with ``clk`` held, while the bank's synchronizer
       already holds the cut request, a read that starts just as the bank
       takes the cut request is acknowledged by the cut access and answers
       OK with another access's word.
     - medium
     - None in releases 1.1 and 1.2, whose top is frozen. The test
       ``ring_stop_cut_held`` fails on the 1.1 RTL and stays out of the
       run list as a known miss. The interface notes require ``clk`` to run
       while a ring reset is applied.
     - ``make eco-known-misses``
   * - L21
     - ``eco-tests-released`` and ``known-misses`` read only a run's last
       line for its verdict, which the simulator's own report follows, so
       ``eco-tests-released`` could not fail.
     - low
     - Both look for the verdict line anywhere in the log.
     - ``make eco-tests-released``, ``known-misses``
   * - G1
     - The loop's worst path runs from ``phase_loop_q[4]`` to
       ``phase_loop_q[33]``, the carry of the 35-bit add. The select's
       controls already come from a register, so deciding hold and reload a
       cycle earlier removes nothing from that path.
     - high
     - The grade splits the add at bit 20 and registers the carry between the
       halves; the lane copy adds it back. The select is as released, and the
       specification shows that a one-cycle-late end detect leaves every
       sample unchanged.
     - ``make grade-phase-compare`` (with its planted loop), the loop table
       of every tile, workload, transitions, vectors and random at 0.909 ns
   * - G2
     - Three Horner stages, the interpolation and a stage before coefficient
       select would take L to 22, over the limit of 21, and the model held
       ``LATENCY = 17`` as a literal.
     - high
     - The grade's stage table comes first in the specification and counts
       every added stage. Placed and routed timing at 0.909 ns needed none,
       so L stays 17. The model reads ``LATENCY`` from the package it is
       given.
     - ``bench_latency_cycles`` of eps_tile_1100 and eps_top_1100, the
       model's self-test
   * - G3
     - A stage before coefficient select would move both ends of the
       loader's write window, so the old edge's last lanes would read a bank
       whose valid bit the first word of the next load had cleared.
     - high
     - The specification derives the window and the launch rule again with d
       stages before coefficient select. The grade adds none (d = 0), so the
       rule is as released.
     - transitions, loader_window at 0.909 ns and across the ratio sweep
   * - G4
     - Added stages would take the tile over the 1.x outline's utilization.
     - medium
     - No stage was added; Vt and sizing closed the grade. Its outline is
       derived from its own synthesis at 58% and 52%, about 6:1, by
       ``scripts/grade_outline.py``, and its die-area goals are set at its
       RTL freeze.
     - ``make grade-floorplan``
   * - G5
     - A spare flip-flop kept from optimization stops the tree builder.
     - medium
     - Only the spare gates and their tie cells are dont_touch. The spare
       flip-flops are plain DFFHQNx1 cells with D tied low and their clock on
       ``clk``, so the tree clocks them and the chains pass them by.
     - clock tree synthesis of both levels with the spares in,
       ``make grade-floorplan`` (``--spares``)
   * - G6
     - Every bench run had ``clk`` and ``ring_clk`` at exactly 10 to 1, so
       each crossing was simulated at one phase only. At other ratios the
       released RTL fails ``reset_sample`` and the ECO's ``ring_clock_stop``.
     - high
     - The grade's handshake gives an exact status: the sample side answers
       every request and says whether it did the access or refused it, and
       RESET means not done. The interface notes state each boundary's
       outcome once. The bench runs at 69 ratios for every release; S1 to S6
       list what it found.
     - ``make ratio-sweep`` (``ratio-sweep-grade`` passes all 24 of the
       grade's tests at all 69 points), ``make ratio-sweep-bad``
   * - S1
     - Releases 1.0.1, 1.1 and 1.2: the locked ``reset_sample`` fails at 40
       of 69 points (``clk`` 1.0 ns with ``ring_clk`` 9.0 or 11.0 ns, and
       0.909 or 0.908 ns with 9.7 to 10.3 ns). A write answered RESET across
       a sample reset had been done.
     - medium
     - None in 1.x, which stay as released. The 1.x interface allows it (a
       write that overlapped the start of a reset may have been done), while
       the locked test does not, so the test stays failing there. The grade
       passes it: RESET means not done.
     - ``make ratio-sweep-1-0-1``, ``ratio-sweep-1-1``
   * - S2
     - Releases 1.1 and 1.2: ``ring_clock_stop`` stops ``clk`` one cycle
       before and at the acknowledge and demands BUSY and OK there. Off a
       whole-number ratio the acknowledge moves by one ``clk`` position
       between trials, and the answers swap, with the write done in both
       cases.
     - low
     - An outcome at a boundary that the interface leaves free (BUSY means
       the result had not arrived when the status byte left). The grade's
       test takes either answer there and still requires the write done and
       a read's own word for OK; the failing form (BUSY only, OK only) is in
       the run record. The 1.1 test is unchanged.
     - ``make ratio-sweep-1-1`` (fails), ``ratio-sweep-grade``
   * - S3
     - Releases 1.1 and 1.2: the table-wait trial of ``ring_clock_stop``
       holds the tables with 24 loads (192 ``clk`` cycles) and stops
       ``clk`` at ring cycle 18. At 0.909 ns or with a ring period of 10.2 ns
       and more the hold ends first, so the write is done and answered OK
       where BUSY was expected.
     - low
     - The design's answer is the interface's for a write that finished in
       time. The stimulus assumed 10 to 1. In the grade's testbench the
       number of loads follows the clock periods (26 to 35), and the check
       stays BUSY. The 1.1 test is unchanged.
     - ``make ratio-sweep-1-1`` (fails at 48 points), ``ratio-sweep-grade``
   * - S4
     - Releases 1.1 and 1.2: ``ring_stop_cut_held`` fails at every point.
     - medium
     - The defect L20, kept in 1.x. The grade's node keeps its handshake
       registers through a ring reset, so a late acknowledge always belongs
       to its own request, and the test passes there in the ring handshake
       run.
     - ``make eco-known-misses``, ``ratio-sweep-grade``
   * - S5
     - Release 1.0.1: every ring handshake test fails at every point, and
       ``ring_timeout`` at 67 of 69. At 0.909 and 0.908 ns with a ring
       period of 11.0 ns its stall, counted in ``clk`` cycles, no longer
       outlasts the read, so it passes without showing the defect.
     - medium
     - The defect L14, fixed in release 1.1. The weakness of
       ``ring_timeout`` at that ratio is left as it is.
     - ``make ratio-sweep-1-0-1``, ``known-misses``
   * - S6
     - The grade: the write sweep of ``ring_reset_sample`` counts its
       one-cycle resets in ``clk`` edges from a ring edge. On the grade a
       table write answers RESET at exactly one ``clk`` edge, and off a
       whole-number ratio the counted edges skip it, so "OK and RESET must
       both show up" failed at 17 points.
     - low
     - The grade's test steps its resets in half ``clk`` periods across the
       whole ring period, so it crosses every edge. Its checks are
       unchanged, and a write answered RESET must keep its old word.
     - ``make ratio-sweep-grade``
   * - L22
     - With every input rule kept no shape change is dropped. If only the
       rule that start cycles increase is broken, a dropped change lets the
       next load start at x + 1 into the bank that an edge issued before it
       still reads, so that edge plays wrong samples. The interface calls the
       samples after a broken rule unspecified only for the edge that broke
       it and those after.
     - low
     - Release 2.1 fixes it in the grade's top (cases D1 to D5) and release
       1.3 in the 1.x top. Releases 1.0.1, 1.1, 1.2 and 2.0 keep it, and the
       interface notes say so for them.
     - ``make drop-eco-tests-released``: on release 2.0 nine of the twelve
       drop tests fail, with 4,610 wrong samples in ``drop_d1``, 5,460 in
       ``drop_two`` and 36,550 in ``drop_clear``; ``make drop-eco-tests``
       passes all twelve on release 2.1. ``make loader-eco-tests-released``
       and ``loader-eco-tests`` give the same for release 1.1 and 1.3
   * - L23
     - The bench toggles each clock every half period rounded to 1 ps, so
       ``+period_ns=0.909`` runs ``clk`` at 0.910 ns, in the sign-off's
       bench too.
     - low
     - Within the sign-off's 1% for a clock's period. The ratio sweep adds
       0.908 ns to bracket the grade's period from below.
     - ``make ratio-sweep``
   * - L24
     - ``reset-xcheck-bad`` counts any failure of the held-off runs, so a
       bench that does not compile would pass it.
     - low
     - ``grade-reset-xcheck-bad`` also requires the bench's own FAIL
       verdict. The 1.x target is left as it is.
     - ``make grade-reset-xcheck-bad``
   * - L25
     - The grade: with ``clk`` held through both resets, the edge at which
       the bank granted a clear could still copy a waiting read. The node
       then cleared its request and started the next read, which took the
       late answer and answered OK with the ID register's value.
     - high
     - The bank refuses from the edge that raises the grant, and the node
       starts no access while it sees the grant. Found while writing a test
       for a surviving mutant of the new synchronizer; the grade's RTL freeze
       moved to the fix.
     - ``ring_clear_stop`` in the ring handshake run, ``make
       ratio-sweep-grade``
   * - L26
     - The grade's top: the flow read hold at FF at the input port
       ``desc_data[97]`` 1.2 ps better than the sign-off, so the post-route
       ECO left a miss that only the sign-off saw. The router's own
       extraction gives the nets 13 to 15 % more capacitance than OpenROAD's
       with the same rules, which the sign-off runs, and the slower data
       wires read hold better (up to 1.14 ps at the top's input ports).
     - high
     - The grade's ECO stages time and repair on OpenROAD's extraction of the
       stage's DEF. On one layout the flow's hold at FF then matches the
       sign-off's within 0.03 ps at register paths. A floor of 0.6 ps stays
       in the top's ECO for what is left at the input ports (L27).
     - ``make grade-endpoints``, run record "1.1 GHz grade: closure" and
       its endpoint lists
   * - L27
     - The port budgets count from the mean clock arrival at the registers.
       The layout tool reads whether a cell is a macro from Liberty, where
       the kit's SRAMs do not say so, and took the SRAMs' clock pins as
       sinks and one of them as the reference. The sign-off never does. The
       hand-off's stand-alone constraints then named an SRAM pin, and the
       read-back found the top's FF setup 1.06 ps off its limit of 1 ps.
     - medium
     - The grade's top reads copies of the SRAM views with
       ``is_macro_cell`` set (the layout did not change). The flow still
       picks one reference register for both corners and the sign-off one
       for each, which leaves up to 0.59 ps at the ring's inputs. The top's
       ECO repairs hold below 0.6 ps.
     - ``make grade-handoff-readback`` (0.895 ps), ``make grade-endpoints``
   * - L28
     - The grade's layout was made at 8 threads, and no stage's hash held
       the thread count, so a clean build at another count gave another
       layout.
     - medium
     - The grade's make pins 8 threads (``GRADE_THREADS``), and every grade
       stage hashes it. The 1.x hashes are unchanged.
     - ``make signoff`` from a fresh clone (run record "Release 2.0")
   * - L29
     - Spare groups 11 and 12 of the grade's top lay 0.65 um apart, where the
       central region narrows under the north strip.
     - low
     - The groups stand on a grid with a least distance of half the smaller
       pitch (specification, section Outline of the grade), and the
       floorplan check applies the rule.
     - ``make grade-floorplan``, ``make grade-floorplan-spares-bad``
   * - L30
     - The grade's make replaced two recipes of release 1.x (the spares step
       and the top's ECO), and make warned about both on every run.
     - low
     - The 1.x rules take the grade's scripts through variables that are
       empty for release 1.x, so no recipe is replaced.
     - ``make -n grade-top`` prints no warning
   * - L31
     - The record of the grade's first full pass gave the sign-off's cell
       limits as 48,000 and 28,000 in one table and 72,000 and 42,000 in
       another.
     - low
     - The record gives the size check's line once: at most 72,000 and
       42,000 cells, 48,000 and 28,000 planned.
     - run record "1.1 GHz grade: first full pass"
   * - L32
     - The sign-off's DRC draws a sample of the windows (36 of the tile's 48,
       94 of the top's 468), and both grade layouts are new.
     - medium
     - More draws (``--seed``) check every window of the tile and as many of
       the top's as a whole top sign-off's time allows. The top's windows
       that no draw checked are listed as not checked.
     - ``make grade-drc-draws grade-drc-coverage``,
       ``make grade-drc-coverage-bad``
   * - D1
     - A (shape 1, start 100, bank 0) issues at 99 and X (shape 2, start 90,
       accepted 81, bank 1) is dropped at the head at 100. A bank corrected
       at load time sends X's own load, launched at 101, into bank 0, which A
       plays, so A plays the old level from 106 and then shape 2.
     - high
     - No load is launched for a change that has retired, a running load
       writes the bank that its change was given, and the correction applies
       only to the entries behind the drop (``bank_flip``, and the loader's
       skip).
     - ``drop_d1`` (X's load not started, running and finished, A still
       playing), ``drop_two``, ``drop_three``
   * - D2
     - A (shape 1, start 100), A2 (shape 1, 109), X (shape 2, start 105,
       dropped behind A2 at 109) and B (shape 3, start 112, accepted 83). B
       can launch only at 110, its words reach the tiles from 113 to 120, past
       its deadline of 115, so the whole stream cannot equal the stream
       without X.
     - high
     - The promise covers the edges issued before a drop. The edges after it
       keep the rule for a broken input rule (specification, section Release
       2.1: dropped shape changes).
     - ``drop_d2`` (A compared, the catch-up shown), ``drop_catch_up``
   * - D3
     - Z (shape 2) accepted behind X (shape 2, dropped) is tagged a same-shape
       edge in X's bank. C (shape 1) accepted 9 cycles before X's drop is
       classed a change against X, and LEAD and SPACING are set for it.
     - high
     - As D2. The specification says that LEAD and SPACING can be set for a
       descriptor accepted behind a dropped one.
     - ``drop_d3`` (both streams, the earlier edges and the error bits)
   * - D4
     - A (shape 1, start 100, 16 samples), X (shape 1, start 100) and B
       (shape 1, start 101): X is dropped at 100, B reaches the head at 101
       and is dropped too, and DROPPED reads 2.
     - medium
     - The promise and the comparison cover only the lanes that the earlier
       edges own in both streams.
     - ``drop_d4``
   * - D5
     - The plan quoted a first write at e_k + 2 (x + 2 after a drop), the
       example for an added stage. A check written from it would accept a
       first word at e_k + 3, seen at e_k + 5, when the old edge's last lanes
       read the valid bit.
     - low
     - The plan and the specification quote the launch rule as it stands:
       e_k + 1, or x + 1 after a drop, words at the tiles from u + 3 to
       u + 10.
     - ``transitions,loader_window`` on the patched sources, and the sweep
       (``make ratio-sweep-drop-eco``)
   * - L33
     - After a drop in cycle x, B (start x + 3) right behind it launches its
       load in x + 1 or later, and C (start x + 15), which meets both input
       rules 12 cycles after B, gets its last word a cycle late and plays 15
       wrong samples. The plan's catch-up by the second following shape
       change that meets both rules does not hold after a drop.
     - low
     - The specification drops that bound for release 2.1 and gives no
       general one. The tests check the catch-up by the first shape change
       that meets both rules and starts in x + 16 or later.
     - ``drop_catch_up``, ``drop_d2`` (C placed at 126, with the reason in
       the test)
   * - L34
     - Each skipped entry takes a launch cycle, so after three drops in 100
       to 102 the next load launched at 104, where the specification's table
       gives 103.
     - low
     - The samples of that edge are not specified, and the specification
       says that a skip takes a cycle.
     - ``drop_three``
   * - L35
     - The rule that an error raised in the cycle of a clearing write stays
       set is checked only against STEP, since the cycle of a clearing write
       cannot be seen at the ports.
     - low
     - ``drop_clear`` moves the drop over 25 cycles around the write and
       needs LATE and STEP to read the same, with LATE both kept and cleared
       among the trials.
     - ``drop_clear`` at all 69 points of ``make ratio-sweep-drop-eco``
   * - L36
     - Releases 1.x: the loader starts a full load for every queued change,
       also for one that issued ahead of its load after a broken rule. With
       changes at 27, 36, 38, 43, 55, 67 and 85, three breaking the spacing
       rule, the loads launch in 5, 28, 37, 45, 53 and 61, and the change at
       67, the second following one that meets both rules, gets its last
       word a cycle late and plays the old level in its first cycle. Three
       dropped changes in a row behind an edge do the same to the change at
       124 in a stream of changes 12 cycles apart from 112.
     - medium
     - Release 1.3 takes release 2.1's skip of a retired change, with
       ``bank_flip`` and the bank correction, into the 1.x top as an ECO.
       Releases 1.0.1, 1.1 and 1.2 keep the defect.
     - ``catch_up_spacing`` (16 wrong samples on release 1.1) and
       ``catch_up_three_drops`` (576), both 0 on release 1.3
       (``make loader-eco-tests-released``, ``loader-eco-tests``), and in
       the sign-off's bench on the RTL and the final netlist
   * - L37
     - The 1.x testbench kept the table SRAMs busy for its ring tests with
       dropped shape changes. On release 1.3 a dropped change no longer
       loads, so ``ring_reset_sample`` and ``ring_frames`` fail and
       ``ring_timeout`` passes without its read ever being held.
     - low
     - The bench of release 1.3 holds the tables with shape changes that
       issue 8 cycles apart, as release 2.1's does.
     - ``ring_reset_sample``, ``ring_frames`` and ``ring_timeout`` in the
       bench of release 1.3, which pass on releases 1.1 and 1.3
   * - L38
     - Release 2.2: the target that passes the read-back with its listed
       Liberty row matched only the row's names, so a row of 97 arcs over
       the tolerance at -41.30 ps, naming another bit, passed it.
     - medium
     - The check takes the row's figures and its note: one arc over,
       ``desc_data[29]`` rising, between 0 and +2.6 ps.
     - ``make g2x4-handoff-readback-listed`` and its ten planted logs
       (``g2x4-handoff-readback-listed-bad``)
   * - T1
     - The grid centres 16 um pads at a 50 um pitch, int((side - 16) / 50)
       + 1 along each side. A die of 164.16 um (a 4.32 um middle channel)
       gets three rows of pads, eight VDD and seven VSS, so each pad carries
       25 to 43 % more current than in the grade and the top's drop of
       2.41 % would grow to about 2.7 to 3.0 % against its 2.5 % share.
     - high
     - The floorplan sets the middle channel to the least on the 2.16 um
       grid that gives four rows of pads (6.48 um): 5 by 4 pads, ten of each
       net, a die of 256.176 x 166.32 um. The feed points of the outer pad
       rows stop where the straps end.
     - the grid stage's pad count (``make g2x4-place``, 5 x 4 pads); the
       sign-off's static drop, 1.94 % on VDD and 2.24 % on VSS (run record
       "Release 2.2: first full pass")
   * - T2
     - The grade's FIFO halves either side of their logic column take
       31.84 um with halos, past the column's 31.5 um, and the ring node's
       region gets no room. Moving the ring and scan pins over the FIFO puts
       163 pins on 32 um.
     - medium
     - The FIFO halves are stacked on the column's east wall, the ring
       node's region stands beside them, and the ring and scan pins stand
       west of the descriptor link over the north strip, every north pin at
       0.24 um or more.
     - ``make g2x4-floorplan`` (SRAMs in the column, north pin spacing) and
       ``make g2x4-floorplan-bad``; the first global route's congestion at
       the north end (run record "Release 2.2: trial placement of two rows
       of four")
   * - T3
     - The die's mid-height lies in the middle channel, so a branch point
       there gives about 80 um to the south strip's trunk row and 1 um to
       the channel's, some 40 ps between the rows.
     - low
     - The trunk's branch point stands midway between the two trunk rows
       (y = 42.5 um), and every tile's path has 202.0 to 204.3 um of wire.
     - flat timing's insertion and skew by row (``make
       g2x4-flat-timing-SS``, ``g2x4-flat-timing-FF``)
   * - T4
     - A DRC draw covers about 94 of about 460 windows in 13 minutes and
       favours the dense column, so every window of the new top takes far
       longer than a release build.
     - low
     - The whole run's draw and further draws on idle cores, with the
       windows left listed.
     - the DRC coverage of the derivative in its run records
