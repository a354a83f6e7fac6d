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
the same ports, latency and function, on an outline of its own.

![Routed top of the 1.1 GHz grade](runs/eps_top_1100_routed.png)

## Releases

| Release | Commit | State | Run record |
|---|---|---|---|
| 1.0.1 | `91d31a5` | SIGNOFF PASS, with a ring handshake defect that 1.1 fixed | [Release 1.0.1](runs/release_1_0_1.rst) |
| 1.1, ring handshake ECO | `4ee235c` | SIGNOFF PASS | [Release 1.1](runs/release_1_1.rst) |
| 1.2, tile of lower power | `3d1787f` | SIGNOFF OPEN on the tile's power goal | [Release 1.2](runs/release_1_2.rst) |
| 2.0, the 1.1 GHz grade | `000741d` | SIGNOFF PASS | [Release 2.0](runs/release_2_0.rst) |

Each release is described, with its targets, in
[doc/releases.rst](doc/releases.rst).

## Targets and measured results of release 2.0

Figures come from the release build of `000741d` in a fresh clone, with
setup at SS and hold at FF. SRAM timing and power are estimates.

| Target | Specification | Measured | Record |
|---|---|---|---|
| Tile at 1.1 GHz (0.909 ns) | slack >= 0 | setup +34.6 ps, hold +8.5 ps | [Release 2.0](runs/release_2_0.rst) |
| Top at 1.1 GHz | slack >= 0 | setup +44.2 ps, hold +6.0 ps | Release 2.0 |
| Flat timing across the hierarchy | slack >= 0 | setup +34.6 ps, hold +2.2 ps | Release 2.0 |
| Accumulator loop, each tile | deliverable | +119.2 ps | Release 2.0 |
| Ring clock, scan shift | 100 MHz | met in both modes | Release 2.0 |
| Clock insertion delay | at most 595 ps | 283 to 314 ps (SS), 180 to 199 ps (FF) | Release 2.0 |
| Clock skew | at most 100 ps | 30.9 ps (SS), 18.9 ps (FF) | Release 2.0 |
| Port registers to their level's mean | within 50 ps | 10.5 ps (top), 4.9 ps (tiles) | Release 2.0 |
| Power, sustained window (TT) | reported | 6.615 mW a tile, 90.3 mW for the block | Release 2.0 |
| SLVT share | at most 25% | 10.4 % of 121,919 cells | Release 2.0 |
| Utilization | 58% tile, 52% central region, at sizing | 60.6%, 54.8% placed | Release 2.0 |
| Outline | about 6:1, die-area goals | 511.488 x 84.24 um (6.07:1), tile 54.000 x 75.6 um, goals met | Release 2.0 |
| Static IR drop | 0.5% tile, 2.5% top | 0.21%, 2.41% | Release 2.0 |
| Latency, throughput | at most 21 cycles, 16 samples a cycle | 17 cycles, 16 | Release 2.0 |
| Clock ratios | none set | 24 tests pass at 69 points | [Ratio sweep 1](runs/ratio_sweep_1.rst) |
| Spare cells | about 1%, spread evenly | 15 groups a tile, 13 at the top | Release 2.0 |
| DRC, router violations | none | 0 and 0 | Release 2.0 |
| Equivalence, final netlists | proved | both proved | Release 2.0 |
| Hand-off read-back | within 1 ps of sign-off | 16 of 16 slacks within 0.90 ps | Release 2.0 |
| Layout from a clean build | the signed-off layout | final DEFs equal byte for byte | Release 2.0 |

## Open items

- Release 1.2's tile takes 5.524 mW against at most 5.204 mW.
- Releases 1.x fail tests unless `clk` and `ring_clk` are at exactly 10 to
  1. The grade passes all 24 of its tests at all 69 ratios tried.
- DRC checked 172 of the grade's 468 top windows.
- One mutant of the grade survives the testbench and is caught only by the
  four-state reset check.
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
| `make signoff` | the release builds of 2.0, 1.1 and 1.2 with their sign-offs |
| `make ci` | the test command, which CI runs |
| `python3 -m unittest discover -s model` | the reference model's self-test |

Every command is listed in [doc/commands.rst](doc/commands.rst). `build/`
holds every result and is never committed.
