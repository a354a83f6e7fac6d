Runs
====

One row per run that decided something. Figures are at SS for setup and FF
for hold, with 5% OCV and the specification's uncertainty. A record of the
run, where one was written, has the run's name. WNS and hold are in ns,
area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1
   :widths: 22 14 8 8 8 9 6 12 13

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - eps_tile synthesis 1
     - synthesis
     - -0.050
     - -0.904
     - n/a
     - n/a
     - n/a
     - 1,918.7
     - size
   * - eps_tile placement 1
     - placed, scan
     - +0.043
     - 0
     - +0.012
     - n/a
     - n/a
     - 2,268.3
     - size
   * - eps_top synthesis 1
     - synthesis
     - +0.023
     - 0
     - n/a
     - n/a
     - n/a
     - 1,160
     - size
   * - eps_top placement 1
     - placed, scan
     - +0.085
     - 0
     - -0.012
     - 154 (estimate)
     - n/a
     - n/a
     - size
   * - eps_tile routed 1 (flow)
     - GDS, views
     - +0.033
     - 0
     - +0.009
     - 0
     - 0
     - 2,365.5
     - eps_tile_routed_1
   * - eps_tile routed 1 (sign-off)
     - whole run
     - +0.040
     - 0
     - +0.0085
     - 0
     - 0
     - 2,365.5
     - eps_tile_routed_1
   * - eps_top clock 1
     - 4_cts, stand-in tile views
     - -0.001
     - -0.001
     - -0.056
     - n/a
     - n/a
     - n/a
     - eps_top_clock_1
   * - eps_top route 1
     - 5_1_grt, stopped after limit repair
     - +0.051
     - 0
     - +0.006
     - 205
     - n/a
     - n/a
     - eps_top_routed_1
   * - eps_top route 2
     - 5_2_route, FIFO pin shorts
     - +0.047
     - 0
     - +0.007
     - 192
     - 378
     - n/a
     - eps_top_routed_1
   * - eps_top route 3
     - final, one slew miss
     - +0.074
     - 0
     - +0.005
     - 381
     - 0
     - n/a
     - eps_top_routed_1
   * - eps_top routed 1 (sign-off)
     - whole run, OPEN
     - +0.089
     - 0
     - +0.005
     - 126
     - 0
     - 1,783.5
     - eps_top_routed_1
   * - eps_tile routed 1 (sign-off 2)
     - whole run, bench built, PASS
     - +0.040
     - 0
     - +0.0085
     - 0
     - 0
     - 2,365.5
     - signoff_pass_1
   * - eps_top routed 1 (sign-off 2)
     - whole run, all checks pass
     - +0.089
     - 0
     - +0.005
     - 126
     - 0
     - 1,783.5
     - signoff_pass_1
   * - eps_tile ECO 1 (flow)
     - 5_3_eco, no change
     - +0.033
     - 0
     - +0.009
     - n/a
     - 0
     - 2,365.5
     - eco_1
   * - eps_tile ECO 1, planted hold miss
     - 5_3_eco on a copy, repaired
     - +0.033
     - 0
     - +0.003
     - n/a
     - 0
     - n/a
     - eco_1
   * - eps_top ECO 1 (flow)
     - 5_3_eco, no change
     - +0.083
     - 0
     - +0.005
     - n/a
     - 0
     - 1,783.5
     - eco_1
   * - eps_tile release 1.0 (sign-off)
     - whole run and --release, PASS
     - +0.040
     - 0
     - +0.0085
     - n/a
     - 0
     - 2,365.5
     - release_1_0
   * - eps_top release 1.0 (sign-off)
     - whole run and --release, PASS
     - +0.089
     - 0
     - +0.0049
     - n/a
     - 0
     - 1,783.5
     - release_1_0
   * - hand-off read-back 1 (release build)
     - hand-off views, both levels
     - +0.089
     - n/a
     - +0.0048
     - n/a
     - n/a
     - n/a
     - handoff_readback_1
   * - eps_top rows inside the die (flow)
     - 5_3_eco, no change
     - +0.093
     - 0
     - +0.005
     - n/a
     - 0
     - n/a
     - release_1_0_1
   * - eps_top with the tile's new views and port buffers (sign-off, --record)
     - whole run, PASS
     - +0.075
     - 0
     - +0.0054
     - n/a
     - 0
     - 1,766.3
     - release_1_0_1
   * - DRC and mutant draws 1 to 4, both levels
     - --only drc, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - draws_1
   * - eps_tile release 1.0.1 (sign-off)
     - whole run and --release, PASS
     - +0.040
     - 0
     - +0.0085
     - n/a
     - 0
     - 2,365.5
     - release_1_0_1
   * - eps_top release 1.0.1 (sign-off)
     - whole run and --release, PASS
     - +0.075
     - 0
     - +0.0054
     - n/a
     - 0
     - 1,766.3
     - release_1_0_1
   * - hand-off read-back 2 (release 1.0.1 build)
     - hand-off views, both levels
     - +0.075
     - n/a
     - +0.0049
     - n/a
     - n/a
     - n/a
     - release_1_0_1
   * - eps_top ECO 1 (ring handshake, enables on the port)
     - routed, GDS; hand-off read-back fails
     - +0.073
     - 0
     - +0.0054
     - n/a
     - 0
     - n/a
     - eco_ring_1
   * - eps_top ECO 2 (ring handshake, sign-off --record)
     - whole run, PASS
     - +0.075
     - 0
     - +0.0057
     - n/a
     - 0
     - 1,765.5
     - eco_ring_1
   * - eps_tile release 1.1 (sign-off)
     - whole run and --release, PASS
     - +0.040
     - 0
     - +0.0085
     - n/a
     - 0
     - 2,365.5
     - release_1_1
   * - eps_top_ring_eco release 1.1 (sign-off)
     - whole run and --release, PASS
     - +0.075
     - 0
     - +0.0057
     - n/a
     - 0
     - 1,765.5
     - release_1_1
   * - eps_tile 1.2 attempt 1 (leaves at 60 ps, broad take-back)
     - routed, power on the window 5.603 mW
     - +0.010
     - 0
     - +0.009
     - n/a
     - n/a
     - n/a
     - power_1_2
   * - eps_tile 1.2 attempt 2 (leaves at 45 ps, hold margin 3 ps)
     - routed, power 5.619 mW
     - +0.010
     - 0
     - +0.003
     - n/a
     - n/a
     - n/a
     - power_1_2
   * - eps_tile 1.2 attempt 3 (take-back nearest the path)
     - routed, power 5.511 mW; boundary fails
     - +0.010
     - 0
     - +0.004
     - n/a
     - n/a
     - n/a
     - power_1_2
   * - eps_tile_1_2 (sign-off --record)
     - whole run, OPEN on the power goal; power 5.524 mW
     - +0.015
     - 0
     - +0.0089
     - n/a
     - 0
     - 2,360.0
     - power_1_2
   * - eps_top_1_2 (sign-off --record)
     - whole run, OPEN on the tile's level; power 79.2 mW on the window
     - +0.075
     - 0
     - +0.0057
     - n/a
     - 0
     - 1,765.5
     - release_1_2
   * - eps_tile_1_2 release 1.2 (sign-off)
     - whole run OPEN on the power goal; --release FAIL on it
     - +0.015
     - 0
     - +0.0089
     - n/a
     - 0
     - 2,360.0
     - release_1_2
   * - eps_top_1_2 release 1.2 (sign-off)
     - whole run OPEN on the tile's level; --release FAIL on it
     - +0.075
     - 0
     - +0.0057
     - n/a
     - 0
     - 1,765.5
     - release_1_2
   * - eps_tile_1100 trial 0, released RTL at 0.909 ns
     - routed, filled
     - +0.039
     - 0
     - +0.011
     - n/a
     - n/a
     - 2,400.1
     - grade_trial_1
   * - eps_top_1100 trial 0, released RTL at 0.909 ns
     - routed, filled
     - +0.072
     - 0
     - +0.004
     - n/a
     - n/a
     - n/a
     - grade_trial_1
   * - eps_tile_1100 placement 1
     - placed, scan, spares
     - +0.019
     - 0
     - +0.010
     - n/a
     - n/a
     - 2,306.7
     - grade_trial_1
   * - eps_top_1100 placement 1
     - placed, scan, spares
     - +0.080
     - 0
     - -0.014
     - n/a
     - n/a
     - n/a
     - grade_trial_1
   * - eps_tile_1100 (sign-off --record)
     - whole run PASS; power 6.537 mW on the window
     - +0.035
     - 0
     - +0.0089
     - n/a
     - 0
     - 2,389.5
     - grade_pass_1
   * - eps_top_1100 (sign-off --record)
     - whole run PASS; power 89.6 mW on the window
     - +0.020
     - 0
     - +0.0051
     - n/a
     - 0
     - 1,781.5
     - grade_pass_1
   * - eps_top_1100 after the RTL change of 2cb589f (sign-off)
     - whole run FAIL on slack only
     - +0.036
     - 0
     - -0.0002
     - n/a
     - 0
     - 1,794.1
     - grade_pass_1
   * - eps_tile_1100 at 2cb589f (sign-off --record)
     - whole run PASS; same figures as before
     - +0.035
     - 0
     - +0.0089
     - n/a
     - 0
     - 2,389.5
     - grade_pass_1
   * - eps_top_1100 with the hold floor of its ECO stage (sign-off --record)
     - whole run PASS; power 89.8 mW on the window
     - +0.036
     - 0
     - +0.0034
     - n/a
     - 0
     - 1,827.9
     - grade_pass_1
   * - eps_tile_1100 closure layout (sign-off)
     - whole run PASS; ECO on OpenROAD's extraction, spare grid, 8 threads hashed
     - +0.035
     - 0
     - +0.0085
     - n/a
     - 0
     - 2,408.9
     - grade_closure_1
   * - eps_top_1100 closure layout (sign-off)
     - whole run PASS; ECO repaired nothing, hold floor 0.6 ps
     - +0.044
     - 0
     - +0.0060
     - n/a
     - 0
     - 1,814.2
     - grade_closure_1
   * - eps_tile_1100, release build of 000741d (sign-off --release)
     - whole run PASS; final DEF equal to the closure layout's
     - +0.035
     - 0
     - +0.0085
     - n/a
     - 0
     - 2,408.9
     - release_2_0
   * - eps_top_1100, release build of 000741d (sign-off --release)
     - whole run PASS; final DEF equal to the closure layout's
     - +0.044
     - 0
     - +0.0060
     - n/a
     - 0
     - 1,814.2
     - release_2_0
   * - eps_top_1100_drop_eco, ECO on release 2.0's final top (sign-off)
     - whole run PASS; 11 spare cells, 26 nets routed on M2 to M5, nothing repaired
     - +0.044
     - 0
     - +0.0060
     - n/a
     - 0
     - 1,814.2
     - drop_eco_1
   * - eps_top_1100_drop_eco, release build of b66cd08 (sign-off --release)
     - whole run PASS; ECO start and tile fingerprints PASS
     - +0.044
     - 0
     - +0.0060
     - n/a
     - 0
     - 1,814.2
     - release_2_1
   * - eps_top_1100_2x4 trial A, first floorplan
     - global route
     - +0.054
     - 0
     - +0.006
     - 95 tracks
     - n/a
     - n/a
     - g2x4_trial_1
   * - eps_top_1100_2x4 trial B, committed floorplan
     - global route
     - +0.054
     - 0
     - +0.002
     - 65 tracks
     - n/a
     - n/a
     - g2x4_trial_1
   * - eps_top_1100_2x4 first pass, layout of 658a76c (sign-off)
     - whole run FAIL: ir (a feed point off its strap), record
     - +0.060
     - 0
     - +0.0042
     - n/a
     - 0
     - 1,785.7
     - g2x4_pass_1
   * - eps_top_1100_2x4 first pass, same layout, feed points on the straps (sign-off --record)
     - whole run PASS, 29 checks
     - +0.060
     - 0
     - +0.0042
     - n/a
     - 0
     - 1,785.7
     - g2x4_pass_1
   * - eps_top_1100_2x4 first pass, same layout (sign-off --release)
     - whole run PASS, 30 checks
     - +0.060
     - 0
     - +0.0042
     - n/a
     - 0
     - 1,785.7
     - g2x4_pass_1
   * - eps_top_1100_2x4 closure, inputs buffered again after legalization (sign-off --release)
     - whole run PASS, 30 checks; read-back one Liberty row open
     - +0.043
     - 0
     - +0.0034
     - n/a
     - 0
     - 1,779.9
     - g2x4_closure_1
   * - eps_top_1100_2x4, release build of 2bcb47b (sign-off --release)
     - whole run PASS, 30 checks; tile fingerprint PASS; final DEF equal to the closure's
     - +0.043
     - 0
     - +0.0034
     - n/a
     - 0
     - 1,779.9
     - release_2_2
   * - eps_top_1100_2x4 DRC draws, seeds 1 to 46, final layout of 2bcb47b
     - --only drc; 436 of 442 windows with a whole run
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - drc_2_2
   * - eps_top ECO 3 (loader catch-up on release 1.1's top, first whole run)
     - whole run FAIL: levels (no tile run in the build), record (no row)
     - +0.073
     - 0
     - +0.0052
     - n/a
     - 0
     - 1,766.4
     - eco_loader_1
   * - eps_top ECO 3 (loader catch-up, sign-off --record)
     - whole run, PASS, 30 checks
     - +0.073
     - 0
     - +0.0052
     - n/a
     - 0
     - 1,766.4
     - eco_loader_1
   * - eps_top ECO 3 with release 1.2's tile (sign-off --record)
     - whole run, OPEN on the tile's power goal alone, 29 passed
     - +0.073
     - 0
     - +0.0052
     - n/a
     - 0
     - 1,766.4
     - eco_loader_1
   * - eps_top_loader_eco, release build of a0707d5 (sign-off --release)
     - whole run PASS, 31 checks; both fingerprints PASS; final DEF and GDS equal to the working build's
     - +0.073
     - 0
     - +0.0052
     - n/a
     - 0
     - 1,766.4
     - release_1_3

Synthesis slack is the synthesis tool's own figure with ideal clocks and
fan-out wires, before any repair. Placement figures use ideal clocks and
wires estimated from placement. The top's placement hold figure is before
the clock tree and its hold repair.
