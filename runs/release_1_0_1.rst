Release 1.0.1
=============

Release 1.0.1 is commit ``91d31a5``. It keeps the RTL (frozen at
``c935bf4``) and the outline of release 1.0, and mends four faults of the
hand-off that a reading of release 1.0 as chip integration would read it
found (document "Design review", cases L8 to L11, with L12 to L14 found on
the way):

* The top's GDS had 15 layers up to 23 nm past its north and south edges.
  The top's rows and power grid now stop 0.54 um inside those edges and
  0.432 um inside the west and east edges, the straps keep their places, and
  VDD and VSS have their pins on the M9 straps under the pads.
* The hand-off had no timing views for scan shift. Each level now has shift
  views at SS and FF, and the read-back holds them, and the TT views, to the
  flat netlist.
* The sign-off's notes were not kept, and equivalence was proved for the
  tile's placed netlist only. ``make signoff`` now proves both levels' final
  netlists, and the sign-off's ``drc`` and ``mutants`` ran with four other
  draws at each level (run record "Other draws of DRC and mutants").
* Releases are named by commit only, since a fresh clone carries no tags.

Two changes of the flow came with them. The tile's views are written on
OpenROAD's extraction of the final layout, which equals the sign-off's
(design review L6), and every timed stage of the top now reruns when the
tile's views change (L12). Each data input of the top whose first cell lay
more than 20 um from its pin gets a buffer at the pin (L13).

In a fresh clone of ``91d31a5`` we ran ``make signoff``: synthesis, both
levels to GDS with the post-route ECO stage, both whole sign-offs, the own
checks and the equivalence of both final netlists with its planted case. It
ended with exit 0 after 34 min on 4 layout threads. We then ran
``signoff run signoff/NAME.toml --release`` at both levels, each into a
folder of its own, and ``make handoff handoff-readback``, ``handoff-bad``,
``handoff-readback-bad``, ``eco-planted`` and ``known-misses``. Every figure
here comes from this build.

Sign-off
--------

Both levels gave SIGNOFF PASS in the whole run and again with
``--release``, nothing is open, and ``signoff/pending`` does not exist. The
release runs' lines, with their notes:

.. code-block:: text

   signoff run signoff/eps_tile.toml --release
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 14 s
   PASS  size         2 of 2 items passed, 38 s
           note: the design has 11400 of the 48000 cells planned
   PASS  structure    6 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 106 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        5 of 5 items passed, 152 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   PASS  crossings    2 of 2 items passed, 165 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  parasitics   3 of 3 items passed, 244 s
   PASS  electrical   13 of 13 items passed, 244 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 244 s
   PASS  corners      11 of 11 items passed, 244 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 461 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 472 s
   PASS  constrained  19 of 19 items passed, 472 s
   PASS  clocks       10 of 10 items passed, 472 s
   PASS  sdc          20 of 20 items passed, 472 s
           note: the design's flow.sdc names constraints/eps_tile_shift.sdc, which the main [[mode]] does not list
   PASS  power        3 of 3 items passed, 520 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  grid         7 of 7 items passed, 540 s
   PASS  rtl          6 of 6 items passed, 630 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           note: not a full proof: 340 of 10615 compare points rest on 20000 random cycles (g_lane[0].u_lane.segment_s5[0], g_lane[0].u_lane.segment_s5[1], g_lane[0].u_lane.u_interp.high_product_q[10] and 337 more)
   PASS  ir           2 of 2 items passed, 671 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on M5; VSS over its 32 pin shapes on M5
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  bench        15 of 15 items passed, 736 s
           note: tested through a level above, as eps_tb.dut.g_tile[0].u_tile, eps_tb.dut.g_tile[1].u_tile, eps_tb.dut.g_tile[2].u_tile, eps_tb.dut.g_tile[3].u_tile, eps_tb.dut.g_tile[4].u_tile and 3 more
   PASS  gatesim      24 of 24 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1019 s
           note: the deck ran on 36 of the die's 48 windows; --seed draws others
           note: 12197 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1102 s
           note: survivor 90 (control): rtl/eps_phase.sv:132: '!phase_loop_q[PHASE_WIDTH-1]' stuck at 1, in the logic of u_phase.phase_ended
           note: survivor 102 (control): rtl/eps_tile.sv:53: reset_q stuck at 0 as the condition of 'if (reset_q) begin', in the logic of load_valid_q
           note: survivor 105 (control): rtl/eps_phase.sv:114: u_phase.setup_valid_s3 stuck at 1 as the condition of 'if (setup_valid_s3) begin', in the logic of u_phase.current_bank_q
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS eps_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/eps_top.toml --release
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
           note: cells inside eps_tile are not counted
   PASS  structure    7 of 7 items passed, 31 s
           note: unread inputs that are listed: 15
   PASS  design       14 of 14 items passed, 38 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 80 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   PASS  crossings    7 of 7 items passed, 119 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 176 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  slack        36 of 36 items passed, 177 s
           note: paths that touch fakeram_256x64, fakeram_32x46, fakeregfile_128x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: eps_tile
   PASS  corners      11 of 11 items passed, 177 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 198 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeram_32x46, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: eps_tile
   PASS  routing      5 of 5 items passed, 221 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 228 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   PASS  exceptions   3 of 3 items passed, 308 s
   PASS  clocks       16 of 16 items passed, 308 s
   PASS  constrained  19 of 19 items passed, 309 s
   PASS  sdc          21 of 21 items passed, 309 s
           note: the design's flow.sdc names constraints/eps_top_shift.sdc, which the main [[mode]] does not list
   PASS  bench        16 of 16 items passed, 321 s
   PASS  power        4 of 4 items passed, 350 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each eps_tile counts with the 4.573 mW of its own run
           note: the power of fakeregfile_128x64, fakeram_32x46, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 372 s
   PASS  ir           2 of 2 items passed, 429 s
           note: static, with ideal supplies: VDD at the 80 points of power.sources; VSS at the 120 points of power.sources
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  macros       19 of 19 items passed, 651 s
   PASS  drc          3 of 3 items passed, 1488 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeram_32x46, fakeregfile_128x64
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
           note: 100332 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1591 s
           note: survivor 14 (all): rtl/eps_clock_gate.sv:9: g_tile[0].u_tile.u_shape_bank.g_bank[0].g_segment[0].u_clock_gate.scan_en stuck at 1 at pin SE of u_ring_node.u_hold_gate.u_icg
           note: survivor 16 (all): rtl/eps_write_guard.sv:19: bit 1 of the value after 'holdoff <= holdoff - 2'd1;' inverted, in the logic of u_shape_table.u_write_guard.holdoff (Yosys's $mux, pin Y, bit 1 of 2)
           note: survivor 102 (control): rtl/eps_ring_node.sv:249: u_ring_node.active_slot inverted in 'if (start) begin', in the logic of u_ring_node.active_slot
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
           note: the design's goal.claimed (16) is not judged; this run gives 16
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eps_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals item holds the outline fixed at RTL freeze, 4,049.74 um2 for the
tile and 42,796.62 um2 for the top, and the testbench's 16 samples per cycle
and latency of 17 cycles. The record item compares the main figures with
``runs/signoff.csv``. This commit carries the top's figures from a whole run
with ``--record`` on the same layout.

Where the notes leave something out, this is what covers it:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Note
     - Covered by
   * - The tile's RTL comparison rests 340 of 10,615 compare points on
       20,000 random cycles.
     - ``make equiv-final``: both final netlists proved equal to the RTL
       (below).
   * - DRC ran on 36 of the tile's 48 windows and 92 of the top's 459.
     - Four other draws at each level, nothing found; with the default draw
       47 of the tile's windows and about 206 of the top's were seen (run
       record "Other draws of DRC and mutants").
   * - ASAP7 has no LVS deck: metal and vias traced to the cells' pins, no
       device extracted. The tile is traced to its pins at the top.
     - Nothing further.
   * - IR drop is static, with ideal supplies at the feed points.
     - Nothing further. The integration notes ask the chip to repeat it with
       its bumps and package.
   * - The top is timed by the tile's Liberty views, not flat.
     - Our flat timing at SS and FF (below), and the read-back of every view
       against its level's flat netlist.
   * - Paths and power of the SRAMs are estimates (typical views only).
     - Nothing further.
   * - Activity without cell delays, so glitch power is left out.
     - Nothing further.
   * - The shift mode was not searched for crossings.
     - Shift only moves the chains, which our scan-shift simulation covers.
   * - Mutant survivors (three at each level).
     - Written reasons in the run record "RTL freeze".

Equivalence and own checks
--------------------------

.. code-block:: text

   equivalence of eps_tile's final.v with the RTL
   equivalent: 76 compare points (28 outputs, 0 box pins), 6 s
   equivalence of eps_top's final.v with the RTL
   equivalent: 2717 compare points (234 outputs, 2459 box pins), 19 s
   planted: _12682_ from OAI21x1_ASAP7_75t_L to AOI21x1_ASAP7_75t_L, before the D pin of g_lane[0].u_lane.u_interp.sample[0]
   different: dac_lanes[0] in frame 38, 1 found, 76 compare points (28 outputs, 0 box pins), 34 s
   equivalence failed the planted netlist, as it must
   reset_xcheck: PASS
   reset check failed with the sample reset held off, as it must
   reset check failed with the ring reset held off, as it must
   PASS: 4 chains of eps_tile
   PASS: 5 chains of eps_top
   scan shift failed the planted chains and passed the others
   setup slack   39.8   >= 0    PASS   (SS)
   hold slack    15.9   >= 0    PASS   (SS)
   insertion max 299.8  <= 595  PASS   (SS)
   skew          19.6   <= 100  PASS   (SS)
   loop slack    76.7   >= 0    PASS   (SS, every tile)
   hold slack     6.8   >= 0    PASS   (FF)
   skew          23.4   <= 100  PASS   (FF)
   flat timing failed the tightened limits
   PASS  SLVT share 9.5% of 118124 cells (limit 25%)
   SLVT check failed the planted block, as it must
   PASS  utilization                   60.1% of 3775 um2    58% +-5
   PASS  utilization, central region   54.6% of 5240 um2    52% +-5
   PASS  aspect                        6.03 (508.0 x 84.2 um)
   PASS  chain balance (chains 0 to 3) 7474 7474 7474 7482 488
   PASS  0 miss(es)
   check_floorplan failed the bad tile on each planted fault

The checker's compare points are words of the reference, so the tile's 76
are its 28 outputs and 48 register words. With two clocks the top's proof
runs with the checker's control rule off, so it looks for no glitch on a
clock or reset pin. The flat-timing run at SS wrote ``runs/loop_slack.rst``,
which names this commit.

Hand-off read-back
------------------

``make handoff handoff-readback`` took 6 min 40 s and ended with
"Hand-off read-back: 0 failed". Every file matched its manifest. The
manifests name ``91d31a5-dirty``, because ``make signoff`` rewrites the
commit line of ``runs/loop_slack.rst`` in the clone before the hand-off is
built. Excerpts:

.. code-block:: text

   GDS extent against the LEF's SIZE at origin 0 0, nm past each edge (tolerance 0)
   level     GDS           cell      layer   name             extent (um)                     west  south  east  north  result
   eps_tile  eps_tile.gds  eps_tile  others  30 of 30 layers  within (0, 0) (53.568, 75.6)    0     0      0     0      PASS
   eps_top   eps_top.gds   eps_top   others  41 of 41 layers  within (0, 0) (508.032, 84.24)  0     0      0     0      PASS
   eps_top   eps_top.gds   eps_tile  others  30 of 30 layers  within (0, 0) (53.568, 75.6)    0     0      0     0      PASS

   Worst slack in ps, the sign-off's against the hand-off read back in OpenSTA
   level     mode   corner  check  sign-off  read-back  diff    limit    result
   eps_tile  func   SS      setup  39.752    39.752     +0.000  <= 1 ps  PASS
   eps_tile  func   FF      hold   8.535     8.535      -0.000  <= 1 ps  PASS
   eps_tile  shift  SS      setup  5843.890  5843.429   -0.461  <= 1 ps  PASS
   eps_top   func   SS      setup  75.072    75.072     +0.000  <= 1 ps  PASS
   eps_top   func   FF      setup  264.676   265.332    +0.656  <= 1 ps  PASS
   eps_top   func   FF      hold   5.411     4.884      -0.527  <= 1 ps  PASS
   eps_top   shift  FF      hold   5.411     4.884      -0.527  <= 1 ps  PASS
   (16 rows, all PASS)

   eps_top in scan shift on the tiles' shift views, slack in ps
   corner  check                             read-back  startpoint                    endpoint
   SS      setup into the tiles' scan_in     5626.000   scan_in[2]                    g_tile[0].u_tile/scan_in[2]
   SS      hold into the tiles' scan_in      118.400    g_tile[5].u_tile/scan_out[1]  g_tile[6].u_tile/scan_in[1]
   FF      hold into the tiles' scan_in      55.980     g_tile[5].u_tile/scan_out[1]  g_tile[6].u_tile/scan_in[1]
   FF      setup out of the tiles' scan_out  9710.000   g_tile[7].u_tile/scan_out[3]  u_reg_bank.response_data[63]$_DFF_P_/SI

   Liberty cells against the flat netlist at their ports (model minus flat)
   level     mode   corner  ports       arc                  compared             worst     over 2 ps  result
   eps_tile  func   SS      dac_lanes   late clk to output   28 ports, 56 arcs    +0.60 ps  0          PASS
   eps_tile  func   TT      dac_lanes   late clk to output   28 ports, 56 arcs    +0.40 ps  0          PASS
   eps_top   func   SS      desc_valid  setup                1 ports, 2 arcs      +0.68 ps  0          PASS
   eps_top   func   TT      dac_data    late clk to output   224 ports, 448 arcs  +0.50 ps  0          PASS
   eps_tile  shift  FF      scan_en     setup                1 ports, 2 arcs      +0.33 ps  0          PASS
   eps_top   shift  SS      scan_out    late clk to output   5 ports, 10 arcs     +0.90 ps  0          PASS
   eps_top   shift  SS      scan_in     hold                 5 ports, 10 arcs     +0.39 ps  0          PASS
   eps_top   shift  SS      scan_en     setup                1 ports, 2 arcs      -0.35 ps  0          PASS
   (78 rows, all PASS, worst +0.90 ps)

The top's worst slacks in shift on the tiles' shift views equal those on
their functional views, so no worst path runs through a tile's scan pins.
The read-back holds the shift mode with ``scan_en`` held at 1 at the top,
which leaves the tiles' ``scan_en`` arcs unused there.

Planted cases
-------------

``make handoff-bad handoff-readback-bad eco-planted`` took 3 min and
``make known-misses`` about a minute on the same build:

.. code-block:: text

   the constraints check failed constraints/eps_tile_func.sdc, as it must
   the constraints check failed build/handoff_bad/unpropagated.sdc, as it must
   the shift view's writer failed build/handoff_bad/gates_stopped.sdc, as it must
   build/handoff_readback_bad/handoff/eps_tile/eps_tile.gds: a 50/0 box 23 nm past y = 75.6 um
   the read-back failed the planted faults, as it must
   the ECO stage repaired the planted hold misses
   Error: eco_check.tcl, 9 ECO: misses left after repair: func SS setup
   the ECO stage stopped on the miss that it cannot repair, as it must
   known miss ring_timeout: fails
   ring_timeout: held read status 02 data 0000000000000000, write status 00, word read back 0000000000000000 with status 00
   ring_timeout: FAIL write answered OK, but the word reads back as 0000000000000000 with status 00

Before the fix, the same GDS check failed the 1.0 layout of the top on 15
layers, for example M5 (50/0) at 23 nm and M3 (30/0) at 17 nm past both the
south and the north edge, while the tile passed.

Before and after
----------------

Release 1.0 figures come from its run record ("Release 1.0"), those of
1.0.1 from this build. The top was placed and routed again, because its
rows, its input buffers and the tile's views changed, and its worst setup
moved from +89.2 to +75.1 ps. The block's worst path is still the tile's
(+39.8 ps), which did not change.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 (``322dd8e``)
     - 1.0.1 (``91d31a5``)
   * - Layers of the top's GDS past its outline
     - 15, up to 23 nm north and south
     - 0 of 41
   * - Top core area
     - 42,796.6 um2 (the die)
     - 42,176.1 um2
   * - Top setup, SS / hold, FF (sign-off)
     - +89.2 / +4.9 ps
     - +75.1 / +5.4 ps
   * - Top shift setup, SS
     - +0.82 ns
     - +0.81 ns
   * - Top cells (final layout) / cell area
     - 12,689 / 1,783.5 um2
     - 12,548 / 1,766.3 um2
   * - Top wire length
     - 225,793 um
     - 223,539 um
   * - Flat setup, SS / hold, FF
     - +39.8 / +5.9 ps
     - +39.8 / +6.8 ps
   * - Insertion, SS / skew, SS and FF
     - 276.0 to 298.6 ps / 22.7 and 21.1 ps
     - 280.1 to 299.8 ps / 19.6 and 23.4 ps
   * - Top port registers from the mean, SS
     - 13.4 ps
     - 8.4 ps
   * - Accumulator loop, every tile
     - +76.7 ps
     - +76.7 ps
   * - Central region utilization, placed / final
     - 54.5 % / 56.8 %
     - 54.6 % / 56.8 %
   * - IR drop at the top, VDD / VSS
     - 2.21 % / 1.29 %
     - 2.18 % / 1.29 %
   * - Power of the block (estimate)
     - 70.8 mW
     - 70.7 mW
   * - Tile's functional views against its flat netlist on the sign-off's
       extraction, worst
     - 3.4 ps (not checked at release 1.0)
     - 0.6 ps
   * - Top's shift view, ``scan_in`` setup against flat, worst
     - no shift views
     - 0.24 ps (4.4 ps before the port buffers)

The tile's figures are those of release 1.0: setup +39.8 ps at SS, hold
+8.5 ps at FF, 13,197 cells, IR drop 0.26 %, 4.57 mW.

Not checked
-----------

Capture in test mode was not simulated, ASAP7 has no device LVS, the SRAMs
are black boxes, and DRC ran on the windows of five draws only (the tile's
window c5r0 in none). The testbench run ``ring_timeout`` fails on this
release (design review L14), and ``make known-misses`` reports it.
