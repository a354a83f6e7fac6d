# Schooner-EPS: edge pulse synthesizer

The edge pulse synthesizer turns a stream of edge descriptors into 16 DAC
samples of 14 bits in every cycle of a 1.0 GHz sample clock, for one channel
of a 16 GS/s pulse pattern generator. Each edge follows one of 32 stored
shapes, a piecewise cubic evaluated with exact integer arithmetic, and
interpolates from the previous level to its target. The block is hierarchical
in ASAP7: a top level, `eps_top`, with the descriptor FIFO, the sequencer, the
shape tables, the shape loader, the register ring node and five SRAMs, and
eight hardened sample-slice tiles, `eps_tile`, that compute two lanes each.

![Routed top level: eight tiles in a row with the central region between tiles 3 and 4](runs/eps_top_routed.png)

**Status: release 2.0, the 1.1 GHz grade, commit `000741d`, built
in a fresh clone and signed off with `--release`.** The grade runs `clk` at
0.909 ns for a 17.6 GS/s generator, with the same ports, latency (17 cycles)
and function. Its sources are the released RTL with four changed modules in
`grade/rtl` (a loop add split at bit 20 with a registered carry, and a ring
handshake whose status is exact at every clock phase), frozen at `2cb589f`,
and its testbench is release 1.1's with the ring tests' stimulus sized from
the clock ratio (`grade/tb`); `make grade-diff` shows the difference from
release 1.1. Both levels are laid out anew on the 1.x floorplan at the
outline that the grade's synthesis gave (tile 54.000 x 75.6 um, top 511.488 x
84.24 um, the locked die-area goals), with spare cells on a grid, so the grade
is not a drop-in for the 1.x outline. `make signoff` in a fresh clone built
both levels and gave SIGNOFF PASS with `--release` for `eps_tile_1100` and
`eps_top_1100` (setup +34.6 and +44.2 ps at SS, hold +8.5 and +6.0 ps at FF,
6.615 mW a tile, 90.3 mW for the block, drop 0.21 % and 2.41 %), and its
final layouts equal those of the closure runs byte for byte. Flat timing
across the hierarchy passes with hold +2.2 ps at FF and the loop +119.2 ps in
every tile, the hand-off views are read back, and DRC checked every window of
the tile and 172 of the top's 468 ([runs/release_2_0.rst](runs/release_2_0.rst),
[runs/grade_closure_1.rst](runs/grade_closure_1.rst)).

![Routed top of the 1.1 GHz grade](runs/eps_top_1100_routed.png)

**Release 1.2, commit `3d1787f`, with its power goal open,** stays as
released and is rebuilt beside the grade. It puts a tile with lower power
into the top of release 1.1, whose layout stays as it was. The tile
(`eps_tile_1_2`) gave SIGNOFF OPEN with every check passed but its power
goal: it takes 5.524 mW on the testbench's sustained window, 4.5 % below the
5.782 mW of the released tile, against the goal of 10 %. Three recorded
attempts missed the goal, which stands in `signoff/pending`, because 59 % of
the tile's power is its flip-flops' own clock power
([runs/power_1_2.rst](runs/power_1_2.rst)). The top (`eps_top_1_2`) gave
SIGNOFF OPEN on the tile's level alone, with its frozen table kept with no
exception. With the goal open, `signoff run --release` fails on both.
Release 1.1 (commit `4ee235c`, [runs/release_1_1.rst](runs/release_1_1.rst))
stays signed off, and both of its fingerprint checks pass inside the release
build ([runs/release_1_2.rst](runs/release_1_2.rst),
[runs/release_2_0.rst](runs/release_2_0.rst)).

The 1.2 tile keeps the placement, LEF, ports, pins and scan chains of
release 1.0.1 and changes from the clock tree on: the leaves that clock no
port register are smaller, and a post-route stage moves 10,607 cells to a
slower threshold where their slack allows. Every boundary arc of its views
stays within 0.4 of its path's slack in the 1.1 top, and its LEF equals the
1.0.1 tile's. The top's GDS, views and figures are made again from the 1.1
layout with the 1.2 tile, and read back against the 1.2 flat netlist.

Release 1.1 fixed the one known defect of release 1.0.1, in the register
ring's handshake, as an ECO of the routed top: a patch of the ring node and
the register bank in `eco/ring_handshake`, applied by make to a copy of the
RTL, and a script on the released top's routed database that added 79 cells
and removed 85, moved none and left the tiles untouched
([runs/eco_ring_1.rst](runs/eco_ring_1.rst)). The released RTL in `rtl/` and
the testbench in `tb/` stay locked (RTL frozen at commit `c935bf4`,
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and make still rebuilds release
1.0.1 (commit `91d31a5`) as the ECO's start, which must match its committed
fingerprint.

Closed in the sign-off and our own checks: function, timing at SS and FF in
both modes, clock, power grid and IR drop, DRC and routing, the outline
goals (the grade's too), scan, the frozen tables and goals of both ECOs of
the top, the 1.2 tile's boundary against the 1.1 top, and the hand-off views
of releases 1.2 and 2.0 with their read-back. For the grade, closure also
fixed the flow's hold correlation with the sign-off at its cause (the
router's extraction, and SRAM clock pins counted as register sinks), pinned
the layout's thread count in the stage hashes, and spread the spare groups
by a rule that the floorplan check applies.

Open, and what covers it (details in the integration notes, section Limits
of the sign-off, [doc/integration.rst](doc/integration.rst)):

- The power goal of release 1.2: 5.524 mW against at most 5.204 mW on the
  sustained window (`signoff/pending`).
- Releases 1.0.1, 1.1 and 1.2 fail tests when `clk` and `ring_clk` are not
  at exactly 10 to 1 (`make ratio-sweep`, [runs/ratio_sweep_1.rst](runs/ratio_sweep_1.rst),
  interface notes section Clock ratios in releases 1.x). The locked
  `reset_sample` fails at 40 of 69 points: a write answered RESET had been
  done, which the 1.x interface allows and the test does not. On 1.1 and 1.2,
  `ring_clock_stop` fails near the acknowledge (an answer the interface leaves
  free) and in its table wait (a stimulus that assumed 10 to 1), and
  `ring_stop_cut_held` fails everywhere (L20). On 1.0.1 every ring test fails
  (L14). The 1.x releases stay as released; the grade passes all 24 of its tests at
  all 69 points.
- The grade: DRC checked 172 of the top's 468 windows over three draws
  (every one of the tile's 48); the other 296 were not checked. Flat hold at
  FF is +2.2 ps at an input port, because flat timing counts the port
  budget from the mean over every register of the hierarchy, about 5 ps
  earlier than the top's own mean that the sign-off and the views use. The
  flow's timing reads hold at the ring's input ports up to 0.59 ps better
  than the sign-off, so the top's ECO repairs hold below 0.6 ps. One mutant
  of a changed module (`u_clear_grant_sync`'s first stage stuck at 0)
  survives the testbench and is caught only by the four-state reset check
  (`make grade-reset-xcheck-mutant13`).
- After a ring reset with `clk` stopped, a read that starts just as the
  sample side picks up the cut access can be answered OK with that access's
  word (design review L20). Releases 1.1 and 1.2 keep it, since their top is
  frozen; `ring_stop_cut_held` fails and stays out of the run list
  (`make eco-known-misses`), and the interface asks for `clk` to run through
  a ring reset.
- The sign-off's RTL comparison of the tile rests 340 of 10,615 compare
  points on random cycles. `make signoff` proves each tile's and the ECO'd
  top's final netlists equal to their RTL.
- The sign-off's DRC runs on a sample of windows (36 of the tile's 48, 92 of
  the top's 459). Every window of the 1.2 tile was checked by the whole
  run's draw or seeds 5 to 7 (`make drc-coverage-1-2`); at the 1.x top, only
  the windows that the ECO of 1.1 changed were all checked.
- ASAP7 has no LVS deck: the sign-off traces metal and vias to the cells'
  pins and extracts no device. Nothing further covers it.
- IR drop is static with ideal supplies at the pads' feed points. The chip
  must repeat it with its bumps and package.
- The sign-off times the top through the tile's Liberty. Our flat timing
  covers the whole hierarchy, and the read-back holds every view within 2 ps
  of its level's flat netlist.
- The SRAMs are black boxes with typical-only views, so the top's SRAM
  timing and power are estimates. Capture in test mode is not checked, and
  mutants that no run can catch stay with written reasons (mutant 103 of the
  ECO's draw is proved invisible, `make eco-mutant-proof`).

## Targets and measured results

### Release 2.0, the 1.1 GHz grade

Every figure in this table comes from the release build of commit
`000741d` in a fresh clone (`make signoff`, recorded in
[runs/release_2_0.rst](runs/release_2_0.rst)). Setup is at SS and hold at
FF, with 5% OCV and the specification's uncertainty. SRAM timing and power
rest on typical-only views and are estimates.

| Target | Specification | Measured at `000741d` | Run |
|---|---|---|---|
| Sample clock at SS, tile | 1.1 GHz (0.909 ns), slack >= 0 | setup +34.6 ps, hold +8.5 ps | `eps_tile_1100` sign-off |
| Sample clock at SS, top | 1.1 GHz, slack >= 0 | setup +44.2 ps, hold +6.0 ps | `eps_top_1100` sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup +34.6 ps (SS), hold +2.2 ps (FF) | `make grade-own-checks` |
| Accumulator loop slack, each tile | deliverable | +119.2 ps in all eight tiles | `make grade-flat-timing-SS` |
| Ring clock, scan shift | 100 MHz | met in both modes | sign-offs |
| Clock insertion delay | at most 595 ps | 283 to 314 ps (SS), 180 to 199 ps (FF) | `make grade-own-checks` |
| Clock skew across the hierarchy | at most 100 ps | 30.9 ps (SS), 18.9 ps (FF) | `make grade-own-checks` |
| Port registers to their level's mean | within 50 ps | 10.5 ps (top), 4.9 ps (tiles) | `make grade-own-checks` |
| Power on the sustained window (TT) | reported | 6.615 mW a tile, 90.3 mW for the block | sign-offs |
| Threshold mix | at most 25% SLVT | 10.4 % of 121,919 cells | `make grade-vt-share` |
| Utilization | 58% tile, 52% central region, at sizing | 60.6%, 54.8% placed | `make grade-floorplan` |
| Outline | about 6:1, die-area goals at RTL freeze | 511.488 x 84.24 um (6.07:1), tile 54.000 x 75.6 um; both goals met | sign-off goals |
| Static IR drop | 0.5% tile, 2.5% top | 0.21%, 2.41% | sign-offs |
| Latency, throughput | fixed, at most 21 cycles; 16 samples a cycle | 17 cycles, 16 | testbench |
| Clock ratios | none set | 24 tests pass at 69 points of `clk` and `ring_clk` (at `f03451e`, RTL since unchanged) | `make ratio-sweep-grade` |
| Spare cells | about 1%, spread evenly | 15 groups a tile, 13 at the top, closest 13.8 and 12.0 um apart (rule: at least 7.3 and 7.8 um) | `make grade-floorplan` |
| DRC, router violations | none | 0 and 0; 48 of 48 tile windows, 172 of 468 top windows checked | sign-offs, `make grade-drc-coverage` |
| Equivalence of the final netlists | proved | both proved | `make grade-equiv-final` |
| Hand-off read-back | within 1 ps of sign-off, views within 2 ps of flat | 16 of 16 slacks within 0.90 ps, 0 failed | `make grade-handoff-readback` |
| Layout repeats from a clean build | the signed-off layout | both final DEFs equal byte for byte | release build |

### Release 1.2

Every figure below comes from the release build in a fresh clone, which
ended at commit `3d1787f` (`make signoff`, then
`make handoff-1-2 handoff-readback-1-2`),
recorded in [runs/release_1_2.rst](runs/release_1_2.rst), and is of release
1.2 unless a row says otherwise. Setup is at SS and hold at FF, with 5% OCV
and the specification's uncertainty. SRAM timing and power rest on
typical-only views and are estimates.

| Target | Specification | Measured at `3d1787f` | Run |
|---|---|---|---|
| Sample clock at SS, tile | 1.0 GHz, slack >= 0 | setup +14.6 ps, hold +8.9 ps (1.0.1 tile: +39.8, +8.5) | tile sign-off |
| Sample clock at SS, top | 1.0 GHz, slack >= 0 | setup +74.7 ps, hold +5.7 ps | top sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup +14.6 ps (SS), hold +5.2 ps (FF) | `make own-checks-1-2` |
| Accumulator loop slack, each tile | deliverable | +28.3 ps in all eight tiles (1.1: +76.7 ps) | `make flat-timing-SS-1-2` |
| Ring clock | 100 MHz | met in both modes | top sign-off |
| Scan shift | 100 MHz | setup +5.84 ns tile, +0.75 ns top; hold as above | sign-off, shift mode |
| Clock insertion delay | at most 595 ps | 279 to 302 ps (SS), 174 to 198 ps (FF) | `make own-checks-1-2` |
| Clock skew across the hierarchy | at most 100 ps | 23.2 ps (SS), 23.5 ps (FF) | `make own-checks-1-2` |
| Port registers to their level's mean | within 50 ps | 8.4 ps (top), 4.3 ps (tiles) | `make own-checks-1-2` |
| Tile's boundary against release 1.0.1 | each arc within 0.4 of its path's slack in the 1.1 top | all arcs within, largest use 99.7 % (a hold arc at SS) | `make boundary-compare` |
| Tile's LEF | equal to release 1.0.1's | equal | `make lef-tile-1-2` |
| Tile power on the sustained window (TT) | at most 90 % of release 1.0.1's 5.782 mW | 5.524 mW, 95.5 % (open) | tile sign-off |
| Tile power over the whole run (TT) | reported | 4.389 mW (1.0.1: 4.573 mW) | `signoff/eps_tile_1_2_whole_run.toml` |
| Block power (TT) | none set | 79.2 mW on the window, 69.2 mW over the whole run (SRAMs estimated) | top sign-off, `make handoff-1-2` |
| Threshold mix | at most 25% SLVT | 6.1 % SLVT and 78 % RVT in a tile | final reports, `make vt-share-final-1-2` |
| Utilization | 58% tile, 52% central region, at sizing | 60.1%, 54.6% placed; 63.1%, 56.8% final | floorplan check, final reports |
| Outline | about 6:1, fixed at RTL freeze | 508.032 x 84.24 um (6.03:1); tile 53.568 x 75.6 um; both die-area goals met | sign-off goals |
| Channels between tiles | plain, at most 10 um | 2.16 um, no cells | `make check-floorplan-top` |
| Static IR drop, tile | 0.5% | 0.23% (1.6 mV) | tile sign-off |
| Static IR drop, top | 2.5% per rail | 2.23% (15.6 mV) on the window's power | top sign-off |
| Latency, issue to DAC bus | fixed, at most 21 cycles | 17 cycles on every edge | testbench workload run |
| Throughput | 16 samples per cycle sustained | 16 | testbench workload run |
| Cells | about 206,000 placed | 118,302 (8 x 13,220 + 12,542) | final layouts |
| DRC, router violations | none | 0 and 0 at both levels; every window of the 1.2 tile checked | sign-off, `make drc-coverage-1-2` |
| Equivalence of the final netlists | proved | 1.2 tile, 1.0.1 tile and ECO'd top proved; planted netlists fail | `make equiv-tile-1-2 equiv-final-tile equiv-eco` |
| Frozen top of release 1.2 | ports, netlist, clock tree, placement, pins, pin order, outline, wiring | all kept, 0 cells added, removed, moved or resized | top sign-off (`frozen`) |
| Hand-off read-back | within 1 ps of sign-off, views within 2 ps of flat | 16 of 16 slacks within 0.66 ps, 78 view comparisons within 1.28 ps | `make handoff-readback-1-2` |

## Interpretations of the requirements

- A sample belongs to the edge whose start time (cycle, offset and fraction)
  it has reached, so when an edge starts at a fraction, its first lane is
  `s + 1`. The previous edge keeps lane `s`.
- One loader and two banks cannot follow a shape change on every cycle. We
  read the requirement that a shape change arrives at least 12 cycles before
  its edge, together with the plan, as two input rules: a shape change is
  accepted at least 12 cycles before it starts, and successive shape changes
  start at least 12 cycles apart. Same-shape edges may follow every cycle.
  The sequencer flags a broken rule and still issues the edge on time.
- The block is about half the planned cell count with 8 segments, the largest
  number the requirements accept. No logic was added to reach a size.
- The specification sets no budget for the scan ports in the functional mode;
  they take the descriptor link's 500 ps.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the design review table, the own checks |
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers (as released in 1.0.1) |
| `grade/` | the 1.1 GHz grade: its changed modules, testbench and design files, and the loop comparison's bench |
| `eco/` | the ECO of release 1.1: the RTL and testbench patches, its design file, and the fingerprints of its start and of the tile |
| `model/` | the bit-exact reference model in Python, its tests and the vector generator |
| `tb/` | the self-checking testbench, the four-state reset bench, and simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of each level as OpenROAD scripts (the post-route ECO stage among them), the stages of the release 1.1 ECO (`flow/eco_ring`), the 1.2 tile's clock tree and recovery stages (`flow/tile12`), the hand-off scripts, and the make includes |
| `scripts/` | own checks: floorplan and scan targets, scan shift, flat timing, SLVT share, layout fingerprints, the DRC windows of the ECO and of the 1.2 tile, the boundary comparison, hold flat against alone, scan-path hold, synchronizer slack, the mutant proof; the power split; the ECO's patch computation; the hand-off manifest and read-back; CI driver |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `tools/` | everything that names the tools, with their versions |
| `runs/` | the runs table, run records, report excerpts and layout pictures |
| `tests/cases/` | vectors from the model and planted bad inputs for the own checks |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off), the synthesis, layout, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD
and OpenSTA, KLayout and its Python module (`$PYTHON_EXE`), Verilator, the
z3 solver (4.13.3) for the ECO's patch computation, Yosys with its slang
plugin, sby and Yices for the mutant proofs, GNU patch, Python 3, Tcl, Perl,
Git and GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. tools/README.rst gives the version of each, and
`make tools-preflight` stops on any that is missing.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks (lock, design file, testbench, coverage, mutants; lock, design and testbench of the ECO, 1.2 and grade configurations, the grade's mutants in its changed modules), the grade's loop comparison and four-state reset check with their failing cases, the tile through global placement with its chains, equivalence of that netlist with the RTL, both levels' early sign-off, the same for both grade levels, and the floorplan and scan checks with the grade's spare rule and its planted pair |
| `make tile`, `make top` | each level from RTL to GDS and views, stage by stage, with the post-route ECO stage between detailed routing and fill; a stage reruns only when the content of its inputs changes |
| `make eco-planted` | the ECO stage on copies of the tile's routed stage: it must repair planted hold misses and stop on a setup miss it cannot close |
| `make signoff` | `signoff-2-0` beside `signoff-1-1` followed by `signoff-1-2`, whole sign-off runs taking turns; it stops at once if a tool is missing (`make tools-preflight`) |
| `make signoff-2-0` | release 2.0: the grade's tile and top from RTL to GDS (8 layout threads, part of every stage's hash), both whole sign-offs with `--release`, four more DRC draws of the tile and two of the top with their coverage, the own checks with their failing cases, the endpoint lists against the sign-off's, and the hand-off with its read-back and planted faults |
| `make signoff-1-1` | release 1.1: the tile, the released top and the ECO'd top to GDS with both fingerprint checks, the tile's and the ECO'd top's whole sign-off, two more DRC draws of the ECO'd top, and the own checks |
| `make signoff-1-2` | release 1.2: the power baseline on the sustained window, the 1.2 tile and its whole sign-off, its LEF, equivalence and boundary against release 1.0.1, the GDS of the 1.2 top and its whole sign-off, three more DRC draws of the tile with their coverage, the own checks of the 1.2 block, and the hold measurements |
| `make tile-1-2` | the tile of release 1.2 from the placement of release 1.0.1: clock tree with smaller leaves, routing, post-route ECO, threshold recovery, fill, GDS and views |
| `make boundary-compare` | every boundary arc of the 1.2 tile's views against release 1.0.1's, within 0.4 of its path's slack in the 1.1 top; `boundary-compare-bad` must fail on planted arcs |
| `make lef-tile-1-2`, `make equiv-tile-1-2` | the 1.2 tile's LEF equal to release 1.0.1's, and its final netlist proved equal to the RTL, each with a `-bad` case |
| `make drc-draws-1-2`, `make drc-coverage-1-2` | three more DRC draws of the 1.2 tile, and the draws that checked each of its 48 windows |
| `make hold-compare`, `make scan-hold-count` | hold inside the tile at FF, flat against alone for every endpoint, and the hold buffers that the scan paths need, each with a `-bad` case |
| `make own-checks-1-2` | scan shift and flat timing of the 1.2 block, with their failing cases |
| `make handoff-1-2`, `make handoff-readback-1-2` | the hand-off of release 1.2 (both levels' views from the 1.1 layout with the 1.2 tile, the block's power and the integration figures) and its read-back |
| `make eco-mutant-proof`, `make sync-slack`, `make eco-known-misses` | the proof that mutant 103 changes no output, the synchronizers' stage-to-stage slack, and the known miss of releases 1.1 and 1.2 (fails while it fails) |
| `make eco-source`, `make eco-ring` | the patched copy of the RTL and testbench under `build/eco_ring/source`; the ECO of release 1.1 on the released top's routed stage, stage by stage, to GDS and views |
| `make equiv-eco` | the ECO'd top proved equal to the patched RTL; `make equiv-eco-bad` must see the released top differ from it in the changed modules only |
| `make eco-tests-released` | the handshake's tests of the patched testbench on the released RTL, where they must fail |
| `make own-checks` | four-state reset, scan shift through every chain, flat timing at SS and FF, with their seen-to-fail cases |
| `make equiv-final` | both levels' final netlists of release 1.0.1 proved equal to the RTL; `make equiv-final-bad` must see a planted tile netlist fail |
| `make handoff` | the hand-off views of both levels from their final layouts; `make handoff-bad` shows their constraints check and the shift views' writer failing on planted faults |
| `make handoff-readback` | the hand-off read back in fresh sessions against the sign-off and the flat netlists; `make handoff-readback-bad` shows it failing on planted faults |
| `make known-misses` | testbench runs that fail on the frozen RTL of release 1.0.1 and stay out of its sign-off (`ring_timeout`); it fails while they do. In release 1.1 the same test passes within the `ring_handshake` run |
| `make grade-tile`, `make grade-top` | the 1.1 GHz grade's levels from its RTL to GDS and views, with the spare cells, in `build/eps_tile_1100` and `build/eps_top_1100`; `make grade-signoff` runs both whole sign-offs |
| `make grade-endpoints` | the 20 worst setup (SS) and hold (FF) endpoints of each grade level in the flow's ECO session and in the sign-off, side by side |
| `make grade-handoff`, `grade-handoff-readback` | the grade's hand-off views (LEF, Liberty in both modes at SS, TT and FF, netlists, SPEF, SDC, GDS, manifest) in `build/handoff_1100`, read back against the flat netlist; `grade-handoff-bad` and `grade-handoff-readback-bad` must fail their planted faults |
| `make grade-drc-draws`, `grade-drc-coverage` | more DRC draws of both grade levels and the table of which draw checked each window; `grade-drc-coverage-bad` must fail a draw of one window |
| `make grade-floorplan-spares-bad`, `grade-spare-list` | the floorplan check on a planted pair of spare groups, which must fail; the list of every spare cell in `doc/spares_1100.rst` |
| `make grade-own-checks`, `grade-flat-timing-SS`, `grade-flat-timing-FF`, `grade-scan-shift`, `grade-reset-xcheck` | the grade's own checks, with `grade-reset-xcheck-bad` and `grade-reset-xcheck-mutant13` (its two failing cases); `grade-sync-slack`, `grade-vt-share`, `grade-equiv-final`, `grade-floorplan` (outline against its synthesis), `grade-phase-compare` (the split loop against the released one, with a planted loop) |
| `make ratio-sweep` | every test of releases 1.0.1, 1.1 and the grade at 69 ratios of `clk` to `ring_clk`, ending in a table; fails while any cell fails (it fails on 1.x); `ratio-sweep-bad` must end ERROR on planted inputs |
| `python3 -m unittest discover -s model` | the reference model's self-test |

`build/` holds every result and is never committed. `make handoff` writes
the views for chip integration into `build/handoff/eps_tile/` and
`build/handoff/eps_top/`: the GDS, LEF, Liberty at SS, TT and FF, shift-mode
Liberty at SS and FF, the logical netlist and the netlist with supplies for
LVS, the sign-off's extraction as SPEF, and SDC for each mode that needs no
other file. A manifest in each folder lists every file with its checksum and
the commit it was built from. `make handoff-readback` reads the views back
in KLayout, OpenROAD and OpenSTA and compares them with the sign-off's
figures and the flat netlists of the same layout (run record "Release
1.1"). The top's views come from the ECO'd layout, the tile's are those of
release 1.0.1. `make handoff-1-2` writes the same files for release 1.2
into `build/handoff_1_2/`, the tile's from the 1.2 tile and the top's from
the 1.1 layout with the 1.2 tile's views, with `integration_figures.txt`
for the block's power and flat timing (run record "Release 1.2").
