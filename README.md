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

**Status: release 1.1, signed off at commit `4ee235c`.** A fresh clone of
that commit rebuilt with `make signoff` gave SIGNOFF PASS for the tile
(`eps_tile`) and for the ECO'd top (`eps_top`, configuration
`eps_top_ring_eco`), the ECO'd top and the tile were proved equal to their
RTL, and every own check passed. `signoff run --release` then passed on
both configurations with nothing open, and the hand-off was read back
([runs/release_1_1.rst](runs/release_1_1.rst)). Nothing stands in the pending
list.

Release 1.1 fixes the one known defect of release 1.0.1, in the register
ring's handshake, as an ECO of the routed top: a patch of the ring node and
the register bank in `eco/ring_handshake`, applied by make to a copy of the
RTL, and a script on the released top's routed database that added 79 cells
and removed 85, moved none and left the tiles untouched
([runs/eco_ring_1.rst](runs/eco_ring_1.rst)). The released RTL in `rtl/` stays
frozen (commit `c935bf4`, [runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and
make still rebuilds release 1.0.1 (commit `91d31a5`) as the ECO's start, which
must match its committed fingerprint.

Closed in the sign-off and our own checks: function, timing at SS and FF in
both modes, clock, power grid and IR drop, DRC and routing, the outline
goals, scan, the ECO's frozen placement and its goals, and the hand-off
views with their read-back.

Open, and what covers it (details in the integration notes, section Limits
of the sign-off, [doc/integration.rst](doc/integration.rst)):

- The sign-off's RTL comparison of the tile rests 340 of 10,615 compare
  points on random cycles. `make signoff` proves the tile's and the ECO'd
  top's final netlists equal to their RTL.
- The sign-off's DRC runs on a sample of windows (36 of the tile's 48, 92 of
  the top's 459). For the ECO, the whole run's draw and two others together
  checked all 33 windows that hold a new cell or new wiring. The tile's
  window c5r0 was in no draw of release 1.0.1
  ([runs/draws_1.rst](runs/draws_1.rst)).
- ASAP7 has no LVS deck: the sign-off traces metal and vias to the cells'
  pins and extracts no device. Nothing further covers it.
- IR drop is static with ideal supplies at the pads' feed points. The chip
  must repeat it with its bumps and package.
- The sign-off times the top through the tile's Liberty. Our flat timing
  covers the whole hierarchy, and the read-back holds every view within 2 ps
  of its level's flat netlist.
- The SRAMs are black boxes with typical-only views, so the top's SRAM
  timing and power are estimates. Capture in test mode is not checked, and
  mutants that no run can catch stay with written reasons, two of them in
  the changed modules without a formal proof.

## Targets and measured results

Every figure below comes from the build of commit `4ee235c` in a fresh clone
(`make signoff`, then `make handoff handoff-readback`), recorded in
[runs/release_1_1.rst](runs/release_1_1.rst). Setup is at SS and hold at
FF, with 5% OCV and the specification's uncertainty. SRAM timing and power
rest on typical-only views and are estimates.

| Target | Specification | Measured at `4ee235c` | Run |
|---|---|---|---|
| Sample clock at SS, tile | 1.0 GHz, slack >= 0 | setup +39.8 ps, hold +8.5 ps | tile sign-off |
| Sample clock at SS, top | 1.0 GHz, slack >= 0 | setup +74.7 ps, hold +5.7 ps | ECO'd top sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup +39.8 ps (SS), hold +6.2 ps (FF) | `make flat-timing` |
| Accumulator loop slack, each tile | deliverable | +76.7 ps in all eight tiles ([runs/loop_slack.rst](runs/loop_slack.rst)) | `make flat-timing-SS` |
| Ring clock | 100 MHz | met in both modes | ECO'd top sign-off |
| Scan shift | 100 MHz | setup +5.84 ns tile, +0.75 ns top; hold as above | sign-off, shift mode |
| Clock insertion delay | at most 595 ps | 280 to 300 ps (SS), 174 to 198 ps (FF) | `make flat-timing` |
| Clock skew across the hierarchy | at most 100 ps | 19.7 ps (SS), 23.5 ps (FF) | `make flat-timing` |
| Port registers to their level's mean | within 50 ps | 8.4 ps (top), 4.9 ps (tiles) | `make flat-timing` |
| SLVT share | at most 25% of cells | 9.5% of 118,118 cells | `make vt-share-final` |
| Utilization | 58% tile, 52% central region, at sizing | 60.1%, 54.6% placed; 63.3%, 56.8% final | floorplan check, final reports |
| Outline | about 6:1, fixed at RTL freeze | 508.032 x 84.24 um (6.03:1); tile 53.568 x 75.6 um; both die-area goals met | sign-off goals |
| Nothing outside the outline | every layer within the LEF's size | 41 of 41 layers (top), 30 of 30 (tile) | `make handoff-readback` |
| Channels between tiles | plain, at most 10 um | 2.16 um, no cells | `make check-floorplan-top` |
| Static IR drop, tile | 0.5% | 0.26% (1.8 mV) | tile sign-off |
| Static IR drop, top | 2.5% per rail | 2.18% VDD (15.3 mV), 1.29% VSS | ECO'd top sign-off |
| Power on the workload | none set | 4.57 mW a tile, 70.7 mW the block (SRAMs estimated) | sign-off power |
| Latency, issue to DAC bus | fixed, at most 21 cycles | 17 cycles on every edge | testbench workload run |
| Throughput | 16 samples per cycle sustained | 16 | testbench workload run |
| Cells | about 206,000 placed | 118,118 (8 x 13,197 + 12,542) | final layouts, `make vt-share-final`; see runs/size.rst |
| DRC, router violations | none | 0 and 0 at both levels, also in two other DRC draws of the ECO'd top | sign-off, `make eco-drc-windows` |
| Equivalence of the final netlists | proved | tile and ECO'd top proved; the planted tile and the released top against the patched RTL fail | `make equiv-final-tile equiv-eco` |
| ECO of release 1.1 | frozen ports, pins, outline, placement | 79 cells added, 85 removed, 0 moved or resized, 283 nets rerouted; tiles unchanged | ECO sign-off, `make eco-tile-unchanged` |
| Hand-off read-back | within 1 ps of sign-off, views within 2 ps of flat | 16 of 16 slacks within 0.61 ps, 78 view comparisons within 1.3 ps | `make handoff-readback` |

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
| `eco/` | the ECO of release 1.1: the RTL and testbench patches, its design file, and the fingerprints of its start and of the tile |
| `model/` | the bit-exact reference model in Python, its tests and the vector generator |
| `tb/` | the self-checking testbench, the four-state reset bench, and simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages of each level as OpenROAD scripts (the post-route ECO stage among them), the stages of the release 1.1 ECO (`flow/eco_ring`), the hand-off scripts, and the make includes |
| `scripts/` | own checks: floorplan and scan targets, scan shift, flat timing, SLVT share, layout fingerprints, the DRC windows of the ECO; the ECO's patch computation; the hand-off manifest and read-back; CI driver |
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
| `make ci` | the test command: function checks (lock, design file, testbench, coverage, mutants), the tile through global placement with its chains, equivalence of that netlist with the RTL, both levels' early sign-off, and the floorplan and scan checks |
| `make tile`, `make top` | each level from RTL to GDS and views, stage by stage, with the post-route ECO stage between detailed routing and fill; a stage reruns only when the content of its inputs changes |
| `make eco-planted` | the ECO stage on copies of the tile's routed stage: it must repair planted hold misses and stop on a setup miss it cannot close |
| `make signoff` | the tile, the released top and the ECO'd top to GDS, the tile's and the ECO'd top's whole sign-off, two more DRC draws of the ECO'd top, and the own checks |
| `make eco-source`, `make eco-ring` | the patched copy of the RTL and testbench under `build/eco_ring/source`; the ECO of release 1.1 on the released top's routed stage, stage by stage, to GDS and views |
| `make equiv-eco` | the ECO'd top proved equal to the patched RTL; `make equiv-eco-bad` must see the released top differ from it in the changed modules only |
| `make eco-tests-released` | the handshake's tests of the patched testbench on the released RTL, where they must fail |
| `make own-checks` | four-state reset, scan shift through every chain, flat timing at SS and FF, with their seen-to-fail cases |
| `make equiv-final` | both levels' final netlists of release 1.0.1 proved equal to the RTL; `make equiv-final-bad` must see a planted tile netlist fail |
| `make handoff` | the hand-off views of both levels from their final layouts; `make handoff-bad` shows their constraints check and the shift views' writer failing on planted faults |
| `make handoff-readback` | the hand-off read back in fresh sessions against the sign-off and the flat netlists; `make handoff-readback-bad` shows it failing on planted faults |
| `make known-misses` | testbench runs that fail on the frozen RTL of release 1.0.1 and stay out of its sign-off (`ring_timeout`); it fails while they do. In release 1.1 the same test passes within the `ring_handshake` run |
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
release 1.0.1.
