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
top. Release 2.2 lays the grade's top out in two rows of four tiles, about
1.5:1, for chips that place their channel blocks in a two by two array.
Release 1.3 takes the same loader fix into the top of release 1.1 as an ECO,
so that the 1.0 GHz block also catches up after broken input rules in a row.

![Routed top of release 2.2, two rows of four tiles](runs/eps_top_1100_2x4_routed.png)

## Releases

| Release | Commit | State | Run record |
|---|---|---|---|
| 1.0.1 | `91d31a5` | SIGNOFF PASS, with a ring handshake defect that 1.1 fixed | [Release 1.0.1](runs/release_1_0_1.rst) |
| 1.1, ring handshake ECO | `4ee235c` | SIGNOFF PASS | [Release 1.1](runs/release_1_1.rst) |
| 1.2, tile of lower power | `3d1787f` | SIGNOFF OPEN on the tile's power goal | [Release 1.2](runs/release_1_2.rst) |
| 1.3, loader catch-up ECO of 1.1 | `a0707d5` | SIGNOFF PASS; with release 1.2's tile OPEN on that tile's power goal | [Release 1.3](runs/release_1_3.rst) |
| 2.0, the 1.1 GHz grade | `000741d` | SIGNOFF PASS | [Release 2.0](runs/release_2_0.rst) |
| 2.1, dropped shape changes, metal-only ECO | `b66cd08` | SIGNOFF PASS; hand-off read-back closed after the release by per-corner constraints (`7cc619d`) | [Release 2.1](runs/release_2_1.rst) |
| 2.2, two rows of four tiles | `2bcb47b` | SIGNOFF PASS; one hand-off Liberty row listed in `signoff/pending` | [Release 2.2](runs/release_2_2.rst) |

Each release is described, with its targets, in
[doc/releases.rst](doc/releases.rst).

## Targets and measured results of release 2.2

Figures come from the release build of `2bcb47b` in a fresh clone, with
setup at SS and hold at FF. SRAM timing and power are estimates. The tile is
release 2.0's as built (fingerprint passed), so its figures are release
2.0's; the top is `eps_top_1100_2x4`.

| Target | Specification | Measured | Record |
|---|---|---|---|
| Tile at 1.1 GHz (0.909 ns) | slack >= 0 | setup +34.6 ps, hold +8.5 ps | [Release 2.2](runs/release_2_2.rst) |
| Top at 1.1 GHz | slack >= 0 | setup +42.8 ps, hold +3.4 ps | Release 2.2 |
| Flat timing across the hierarchy | slack >= 0 | setup +34.6 ps, hold +5.7 ps | Release 2.2 |
| Accumulator loop, each tile | deliverable | +119.2 ps | Release 2.2 |
| Broadcast and DAC ports by row (south / north) | slack >= 0 | inputs +286.5 / +346.8 ps, DAC +358.4 / +226.7 ps (SS setup) | Release 2.2 |
| Clock insertion delay | at most 595 ps | 289 to 317 ps (SS), 172 to 197 ps (FF); north row 10.9 ps after south | Release 2.2 |
| Clock skew | at most 100 ps | 28.3 ps (SS), 25.7 ps (FF) | Release 2.2 |
| Port registers to their level's mean | within 50 ps | 4.9 ps (SS), 3.6 ps (FF) | Release 2.2 |
| Power, sustained window (TT) | reported | 6.615 mW a tile, 90.45 mW for the block | Release 2.2 |
| SLVT share | at most 25% | 10.7 % of 121,317 cells | Release 2.2 |
| Static IR drop | 0.5% tile, 2.5% top | 0.21%, 2.24% | Release 2.2 |
| Die area, aspect | at most 43,087.75 um2, about 1.5:1 | 42,607.2 um2, 1.54:1 | Release 2.2 |
| Channels, central column | at most 10 um; 52% +-5 | 2.16, 6.48 and 4.32 um; 55.0% | Release 2.2 |
| Spare groups | grade's rule | 14, at least 11.5 um apart (rule 5.9 um) | Release 2.2 |
| Highest signal layer of the top | M7 | M7 | Release 2.2 |
| Equivalence, final netlist | proved | proved against release 2.1's sources | Release 2.2 |
| Hand-off read-back | within 1 ps of sign-off, views within 2 ps of flat | 16 of 16 slacks within 0.42 ps; one Liberty row 2.51 ps (listed) | Release 2.2 |
| DRC | none | 0 in every draw; 436 of the top's 442 windows checked | [DRC draws](runs/drc_2_2.rst) |

The other releases' targets, release 1.3's among them, are in
[doc/releases.rst](doc/releases.rst).

## Open items

- Release 2.2's hand-off read-back has one Liberty row open (2.51 ps
  against 2 ps at `desc_data[29]`, where the layout tool's timer and OpenSTA
  differ on one arc; listed in `signoff/pending`). The release build passes
  the read-back only while that row, that arc and at most 2.6 ps are all it
  fails. Its north row is clocked 10.9 ps after its south row.
- Release 1.2's tile takes 5.524 mW against at most 5.204 mW.
- Releases 1.x fail tests unless `clk` and `ring_clk` are at exactly 10 to
  1. Releases 1.0.1, 1.1 and 1.2 keep the dropped shape change defect, as
  does release 2.0, and miss the loader's catch-up after broken rules in a
  row; release 1.3 mends both.
- After a dropped shape change no general bound is given for the loader's
  catch-up.
- DRC draws have checked 436 of release 2.2's 442 top windows and 448 of
  release 2.1's 468; the others are listed as not checked.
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
| `make signoff` | the release builds of 2.2, 2.1, 2.0, 1.3, 1.1 and 1.2 with their sign-offs |
| `make ci` | the test command, which CI runs |
| `python3 -m unittest discover -s model` | the reference model's self-test |

Every command is listed in [doc/commands.rst](doc/commands.rst). `build/`
holds every result and is never committed.
