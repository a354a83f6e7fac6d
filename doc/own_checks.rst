==========
Own checks
==========

Sign-off judges each level alone, so two checks of our own cover the hierarchy. Both take a level's
final netlist once the flow has written it, and its placed stage until then. ``make own-checks`` runs
both, with the seen-to-fail cases ``scan-shift-bad`` and ``flat-timing-bad`` from ``tests/cases``.

``make scan-shift`` simulates the tile, then the top with the tile's netlist in every instance, with
``scan_en`` high and both clocks at 100 MHz. Each chain shifts a walking one, then pseudo-random bits,
and passes when its output repeats the input after exactly its stitched length, inverted once for each
QN output and inverter on the path. The kit's RVT cell models are renamed for our LVT and SLVT cells.

``make flat-timing`` times the top with all eight tiles flat at SS and at FF, under the top's functional
constraints, on sign-off's extracted parasitics, else the flow's final SPEF, else an estimate from
placement (the output says which). It fails on negative setup or hold slack, insertion delay over
595 ps at SS, skew over 100 ps, a register on a port path more than 50 ps from its level's mean
arrival, or negative slack of a tile's accumulator loop at SS. Arrivals are taken midway between early
and late, and before the clock tree is built the clock checks fail as not measured.

Capture in test mode, shift timing, clock crossings and the SRAMs' clock pins are not checked here.
