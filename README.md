# Schooner-EPS: edge pulse synthesizer

The edge pulse synthesizer turns a stream of edge descriptors into 16 DAC
samples of 14 bits in every cycle of the sample clock, for one channel of a
pulse pattern generator. Each edge follows one of 32 stored shapes, a
piecewise cubic evaluated with exact integer arithmetic, and interpolates
from the previous level to its target. The block is hierarchical in ASAP7: a
top level, `eps_top`, with the descriptor FIFO, the sequencer, the shape
tables, the shape loader, the register ring node and five SRAMs, and eight
hardened sample-slice tiles, `eps_tile`, that compute two lanes each.

Releases 1.x run the sample clock at 1.0 GHz for a 16 GS/s generator.
Release 2.0, the 1.1 GHz grade, runs `clk` at 0.909 ns for 17.6 GS/s with
the same ports, latency and function, on an outline of its own. Release 2.1
is the grade with dropped shape changes fixed by a metal-only ECO of its
top. Release 2.2, in progress, lays the grade's top out in two rows of four
tiles, about 1.5:1.

![Routed top of the 1.1 GHz grade](runs/eps_top_1100_routed.png)

## Releases

| Release | Commit | State | Run record |
|---|---|---|---|
| 1.0.1 | `91d31a5` | SIGNOFF PASS, with a ring handshake defect that 1.1 fixed | [Release 1.0.1](runs/release_1_0_1.rst) |
| 1.1, ring handshake ECO | `4ee235c` | SIGNOFF PASS | [Release 1.1](runs/release_1_1.rst) |
| 1.2, tile of lower power | `3d1787f` | SIGNOFF OPEN on the tile's power goal | [Release 1.2](runs/release_1_2.rst) |
| 2.0, the 1.1 GHz grade | `000741d` | SIGNOFF PASS | [Release 2.0](runs/release_2_0.rst) |
| 2.1, dropped shape changes, metal-only ECO | `b66cd08` | SIGNOFF PASS; hand-off read-back closed after the release by per-corner constraints (`7cc619d`) | [Release 2.1](runs/release_2_1.rst) |
| 2.2, two rows of four tiles | not released | SIGNOFF PASS with `--release` on the closure's layout; no release build yet | [Closure](runs/g2x4_closure_1.rst) |

Each release is described, with its targets, in
[doc/releases.rst](doc/releases.rst).

## Targets and measured results of release 2.1

Figures come from the release build of `b66cd08` in a fresh clone, with
setup at SS and hold at FF. SRAM timing and power are estimates. Release
2.1 is release 2.0's tile and release 2.0's top with 11 spare cells
connected, so the figures that the ECO leaves alone are release 2.0's.

| Target | Specification | Measured | Record |
|---|---|---|---|
| Tile at 1.1 GHz (0.909 ns) | slack >= 0 | setup +34.6 ps, hold +8.5 ps | [Release 2.1](runs/release_2_1.rst) |
| Top at 1.1 GHz | slack >= 0 | setup +44.2 ps, hold +6.0 ps | Release 2.1 |
| Flat timing across the hierarchy | slack >= 0 | setup +34.6 ps, hold +2.2 ps | Release 2.1 |
| Accumulator loop, each tile | deliverable | +119.2 ps | Release 2.1 |
| Clock insertion delay | at most 595 ps | 283 to 314 ps (SS), 180 to 199 ps (FF) | Release 2.1 |
| Clock skew | at most 100 ps | 31.1 ps (SS), 19.0 ps (FF) | Release 2.1 |
| Port registers to their level's mean | within 50 ps | 10.5 ps (top), 4.9 ps (tiles) | Release 2.1 |
| Power, sustained window (TT) | reported | 6.615 mW a tile, 90.3 mW for the block | Release 2.1 |
| SLVT share | at most 25% | 10.4 % | Release 2.1 |
| Static IR drop | 0.5% tile, 2.5% top | 0.21%, 2.41% | Release 2.1 |
| Edges before a dropped descriptor | samples unchanged | 0 wrong samples in 12 tests (release 2.0: up to 36,550) | Release 2.1 |
| ECO cells | none added, removed, moved or resized | 0, 0, 0, 0; 11 spare cells used, 26 nets routed | Release 2.1 |
| Masks | M1 to M5 and their vias at most | 8 of 41 differ (M2 to M5, V1 to V4) | Release 2.1 |
| Clock ratios | none set | 37 tests pass at 69 points | [Release 2.1 ECO](runs/drop_eco_1.rst) |
| Equivalence, final netlists | proved | both proved | Release 2.1 |
| Hand-off read-back | within 1 ps of sign-off | 16 of 16 slacks within 0.33 ps with per-corner constraints (`make drop-eco-handoff-readback` at `7cc619d`; 1.49 ps at the release) | Release 2.1 |
| DRC | none | 0 in every draw; 448 of the top's 468 windows and all 15 that the ECO touched checked | [DRC draws](runs/drc_2_1.rst) |

Release 2.0's targets are in [doc/releases.rst](doc/releases.rst).

## Open items

- Release 2.2 gives SIGNOFF PASS with `--release`; its hand-off read-back
  has one Liberty row open (2.51 ps against 2 ps at `desc_data[29]`, where
  the layout tool's timer and OpenSTA differ on one arc; listed in
  `signoff/pending`), and its release build is still to come.
- Release 1.2's tile takes 5.524 mW against at most 5.204 mW.
- Releases 1.x fail tests unless `clk` and `ring_clk` are at exactly 10 to
  1, and keep the dropped shape change defect, as does release 2.0.
- After a dropped shape change no general bound is given for the loader's
  catch-up.
- DRC draws have checked 448 of the grade top's 468 windows; 20 are listed
  as not checked.
- The sign-off runs no device LVS and only static IR drop, and the SRAMs are
  black boxes with typical-only views.

Each item is given with what covers it in
[doc/releases.rst](doc/releases.rst) and in the integration notes, section
Limits of the sign-off.

## Tools

Synthesis, the router, the simulator, the equivalence checker and the open
tools are listed with their versions and steps in
[tools/README.rst](tools/README.rst). The project also needs the installed
sign-off command `signoff`. Its verdict is the project's sign-off, and only
SIGNOFF PASS is signed off. `make tools-preflight` stops on a missing tool.

## Commands

| Command | What it does |
|---|---|
| `make` (the tile), `make tile`, `make top` | each 1.x level from RTL to GDS and views |
| `make grade-tile`, `make grade-top` | the 1.1 GHz grade's levels |
| `make g2x4-top`, `make g2x4-signoff` | release 2.2's top in two rows of four tiles, and its sign-off |
| `make signoff` | the release builds of 2.0, 2.1 and 2.2, 1.1 and 1.2 with their sign-offs |
| `make ci` | the test command, which CI runs |
| `python3 -m unittest discover -s model` | the reference model's self-test |

Every command is listed in [doc/commands.rst](doc/commands.rst). `build/`
holds every result and is never committed.
