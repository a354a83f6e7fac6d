==========
Own checks
==========

Sign-off judges each level alone, so checks of our own cover the hierarchy and the targets that the
sign-off command does not measure. The scan and timing checks take a level's final netlist once the
flow has written it, and its placed stage until then. Since release 1.1 the top that they take is the
ECO'd top in ``build/eco_ring``, with its sign-off configuration and the patched design file
(``CHECK_TOP``, ``CHECK_TOP_CONFIG`` and ``CHECK_DESIGN`` in ``flow/checks.mk``). Setting them to
``build/eps_top``, ``eps_top`` and ``design.json`` takes release 1.0.1. ``make own-checks`` runs the reset, scan and
timing checks with their seen-to-fail cases (``reset-xcheck-bad``, ``scan-shift-bad`` and
``flat-timing-bad``, the last two from ``tests/cases``).

``make reset-xcheck`` runs the top in four states from unknown values, applies both resets, and fails
if ``desc_ready``, ``ring_out_frame``, ``ring_out_data`` or ``scan_out`` is unknown afterwards, or if
``dac_data`` is not zero from the second edge after reset. On the patched design of release 1.1 the
handshake registers of both sides (the bank's state, ``acknowledge``, ``busy`` and ``in_reset``, the
node's state, ``request``, ``pending`` and its three synchronizers) must also be known from the second
edge after each reset. With either reset held off it must fail. The 1.1 GHz grade has the same
check on its own RTL and reset bench (``make grade-reset-xcheck``, with ``grade-reset-xcheck-bad``),
and it must also fail the grade's mutant 13 (``make grade-reset-xcheck-mutant13``: the ring node's
``u_clear_grant_sync`` fed 0, so the node never clears its request under the bank's grant), which the
two-state testbench does not catch.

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
With ``FLAT_ROWS`` (release 2.2 sets it to the tiles of its south and north rows) it also reports each
row's insertion and skew and the worst slack of its tiles' inputs and of the DAC ports that they
drive; those lines carry no limit of their own.

OpenSTA does the flat timing. The layout tool's own timer adds delay where it takes several inputs
of a gate to switch together, and that term grows with the constants that the top ties to
``tile_index``, although the registers behind it never switch. It therefore reads tile 0's paths from
those registers up to 102 ps worse than OpenSTA, and its flat figures are not used. With that model
off the two timers agree within 0.1 ps (run record "Flat timing in two timers").

``make vt-share-final`` counts SLVT cells over the final layouts (the tile eight times, fill and taps
left out) against the limit of 25%, and ``make vt-share-bad`` shows it failing a planted block. The
floorplan and scan targets (utilization, pin sides, macro orientation and halos, channels, chains and
routing layers) are held by ``scripts/check_floorplan.py`` through ``make check-floorplan-tile`` and
``check-floorplan-top``, and ``check-floorplan-bad`` fails a planted tile. Release 2.2's top has a level of
its own (``--level top_2x4``, ``make g2x4-floorplan``): two rows of four with each column's tiles,
the aspect and die area, the channels and strips, the column's utilization with its SRAMs inside it
facing its logic, the pin edges with the north pins at least 0.227 um apart, and the DAC ports of
lanes 4c to 4c + 3 under column c in bus order, each driven by a tile of that column.
``make g2x4-floorplan-bad`` plants four faults in a copy of the placed DEF and must fail on exactly
the lines of ``tests/cases/bad_top_2x4.expected``.

The flat-timing run at SS on extracted parasitics also writes the accumulator loop's worst path in
each tile instance to ``build/own_checks/loop_slack.rst``, a table that names the commit it was built
from. A build never changes a tracked file, so ``make record-loop-slack`` copies the table into
``runs/loop_slack.rst``, the deliverable, once a release build has written it. It is not written from
estimated parasitics, and a tile without a loop path fails the check.

The post-route ECO stage stops the flow itself when a miss or a router violation is left.
``make eco-planted`` shows it at work on copies of the tile's routed stage: it must repair the hold
misses of raised hold uncertainty and must stop on a setup miss that sizing cannot close (run record
"Post-route ECO stage 1").

``make equiv-final`` proves each level's final netlist equal to the RTL with the equivalence checker,
``scan_en`` held at 0 and the scan outputs taken off both sides. The top's proof takes the eight tiles
and the five SRAMs as black boxes compared at their pins, and lists both clocks, so the checker's
guard against glitches on clocks and resets is off there and the crossings are not judged by it.
Only a proof passes, so a run that ends undecided or out of time fails. ``make equiv-final-bad``
swaps the gate before one sample register of a copy of the tile's netlist for its dual and must see a
proved difference. ``make signoff`` runs both.

``make handoff`` checks each stand-alone SDC in a fresh session against the mode's own constraints,
and ``make handoff-bad`` shows that check failing, and the shift view's writer stopping on a clock gate
that leaves its registers untimed. ``make handoff-readback`` reads the hand-off views back as the
chip's team would: every file against its manifest, the extent of every layer of each GDS against its
LEF's size (no shape may lie outside), the LEFs' pins and obstructions, each level's netlist with
SPEF and SDC against the sign-off's worst slacks within 1 ps, and each level's functional views at
SS, TT and FF and shift views at SS and FF against its flat netlist at the same ports within 2 ps. It
also times the top in shift on the tiles' shift views. ``handoff-readback-bad`` fails a hand-off with
planted faults, among them an M5 box 23 nm past the tile's north edge, a TT view that is the SS one
and shift views with ideal clocks or with ``scan_en`` held. Neither is part of CI.

The ECO of release 1.1 has checks of its own, all in ``make signoff``. ``make eco-start`` holds the
start, the released top's routed DEF, to the committed fingerprint of its cells and places, pins,
nets and wires, and ``eco-fingerprint-bad`` fails a copy with one cell moved by one site.
``make eco-tile-unchanged`` holds the tile's final DEF to the fingerprint of release 1.0.1. The
ECO's placement stage fails if any start cell has moved, which ``eco-ring-place-bad`` shows on a
planted start record. ``make eco-drc-windows`` finds the windows of the sign-off's DRC grid that hold
a new cell or new wiring and fails unless each was checked by the whole run's draw or one of the
draws of ``make eco-drc-draws``, and ``eco-drc-windows-bad`` fails a draw of one window.
``make eco-tests-released`` builds the patched testbench on the released RTL, where the handshake's
tests must fail. ``make equiv-eco`` proves the ECO'd top equal to the patched RTL, and
``equiv-eco-bad`` requires the released top to differ from it only in the ring node, the register bank
or the ring outputs.

Since the findings on release 1.1, ``make eco-mutant-proof`` proves that mutant 103 of the ECO's
draw changes no output of the ring node (with Yosys, sby and Yices, on the node with every register
exposed), and ``eco-mutant-proof-bad`` requires a mutant that the testbench catches to fail that
proof, so an undecided or wrong proof cannot pass. ``make sync-slack`` times each ring-side
synchronizer from its first stage to its second on the ECO'd top's sign-off netlist and extraction,
and ``sync-slack-bad`` names a synchronizer that is not there and must stop. ``make eco-known-misses``
runs ``ring_stop_cut_held``, which fails on the patched RTL (design review L20), and fails while it
does. ``make tools-preflight`` stops a build on a missing tool, and ``tools-preflight-bad`` shows it
naming a missing z3.

Capture in test mode, clock crossings and the SRAMs' clock pins are not checked here.

The tile of release 1.2
-----------------------

The tile of release 1.2 must drop into the frozen top of release 1.1, so its abstract and boundary
are held to release 1.0.1's. ``make lef-tile-1-2`` requires its LEF to equal the 1.0.1 tile's byte
for byte, and ``lef-tile-1-2-bad`` moves one pin shape of a copy by a grid step and must see the
comparison fail. ``make equiv-tile-1-2`` proves its final netlist equal to the RTL with the RVT
libraries read, and ``equiv-tile-1-2-bad`` plants the gate swap of ``equiv-final-bad``.

The sign-off's DRC sample checks 36 of the tile's 48 windows of 8.928 x 9.45 um in each draw.
``make drc-draws-1-2`` runs the drc check with ``--seed`` 5, 6 and 7, and ``make drc-coverage-1-2``
places each checked window on the grid by the extent of its vias and fails unless every window was
checked by the whole run's draw or one of these. It writes the draws that checked each window to
``build/eps_tile_1_2/drc_coverage.txt``. ``drc-coverage-1-2-bad`` fails a draw of one window. Window
c5r0, the south-east corner, is drawn only by seeds 5 and 6 of the seeds tried on release 1.0.1.

``make hold-compare`` times every hold endpoint inside the tile at FF alone (the tile's sign-off
netlist, extraction and mode constraints) and flat across the hierarchy (the top's sign-off netlist
and extraction with each tile's by ``-path``), in both modes, and writes the difference for each
endpoint and its distribution per tile. It fails when an endpoint is timed on one side only, a slack
cannot be read or an input is missing or older than the layout, as ``hold-compare-bad`` shows on
planted tables. ``make scan-hold-count`` times every scan path of the tile, QN to the next SI, with
zero wire, zero buffer and zero skew against the hold uncertainty, counts the buffers that each
would need in any chain order and in the present one, and counts the hold buffers that the final
tile carries on scan and functional paths with their power. ``scan-hold-count-bad`` gives it a chain
through a flip-flop that is not in the netlist. ``make signoff`` runs both for the tiles of release
1.0.1 and 1.2.

For the block of release 1.2, ``make own-checks-1-2`` runs scan shift through every chain and flat
timing at SS and FF with the 1.2 tile's netlist and extraction in all eight instances, with the
same failing cases, into ``build/own_checks_1_2``, and ``make vt-share-final-1-2`` gives the
threshold mix of the 1.2 block.

Boundary timing of a new tile
-----------------------------

The top of release 1.1 is frozen with its clock tree and can take no buffer, so a new tile must keep
the boundary timing that the top was signed off with. Every input setup and hold arc and every
clock-to-output arc of the tile's Liberty carries the clock arrival of its own register, and a held
mean insertion therefore protects no single boundary path. ``make boundary-compare`` compares every
arc of the new tile's views (``BOUNDARY_NEW``) with the released tile's (``BOUNDARY_OLD``) at SS and
FF. The top's sign-off reads the same functional Liberty in both modes, so those views are compared
under the functional and the shift constraints. The hand-off's shift views (``BOUNDARY_NEW_SHIFT``
and ``BOUNDARY_OLD_SHIFT``) are compared under the shift constraints.

An arc may move in its worse direction by at most 0.4 of the slack that the signed-off top has on
the paths through its pin, the worst over the eight instances. Setup arcs and late clock-to-output
arcs take the setup slack at SS, and hold arcs and early clock-to-output arcs the hold slack at FF,
or the slack at the view's own corner where that is less. A path from one tile to another, as in
the scan chains, can lose slack at both ends, and the late derate of 1.05 applies to the
clock-to-output delay, so such a path gives up at most 0.4 × 2.05 = 0.82 of its slack. The rest
covers what the comparison lists but does not grade, which is the input pin capacitance and the
output transition. The clock pin's insertion arcs may move by 0.4 of the least slack among the arcs
that a move in that direction worsens, since a moved tree moves all of them. The minimum period and
pulse width restate the tile's own worst internal path and pulses, which the tile's sign-off times
with the same clock, uncertainty and derate, and they cross no boundary path. They may therefore
take the whole slack that the top's clock period and half period leave them. The first comparison of
the 1.2 tile held them to 0.4 of it too, and failed on the minimum period (+24.7 ps against 15.7 ps),
because the tile's threshold recovery spends its setup slack down to its 10 ps floor.

The slacks come from OpenSTA (scripts/boundary_slacks.tcl), which reads the top's sign-off netlist
and extraction with the released tile's views, the LEFs and each mode's constraints, one session for
each mode and corner. Its worst slacks equal the sign-off's, and so does the slack at every tile pin,
to 1 fs. The move of an arc is the worst over every index point of its tables, with the new table
read at the old table's points. Moves in the better direction pass, and setup-type ones are listed
as better. Pins that the top does not time (``tile_index``, which is tied, and ``scan_en``) are
listed as untimed. The check fails on an arc past its allowance, on a pin or arc found in one view
only, on a view that it cannot read, and on a slack table without all four sessions. The table of
every arc is written to ``build/boundary/compare/arcs.txt``.

The released tile's tightest allowances are these:

=======================================  ==========  ==========  ============
Arc                                      View        Slack (ps)  Allowed (ps)
=======================================  ==========  ==========  ============
Minimum period of ``clk``                SS, func    39.1        39.1
Hold of ``load_breakpoints[27]``         FF          43.8        17.5
Insertion of ``clk``, later              SS and FF   43.8        17.5
Early clock-to-output, ``dac_lanes[5]``  FF          49.5        19.8
Setup of ``scan_in[2]``                  SS          127.3       50.9
Late clock-to-output, ``dac_lanes[18]``  SS          435.0       174.0
=======================================  ==========  ==========  ============

The top's tightest hold, +5.7 ps at FF, lies on the descriptor inputs and passes through no tile pin.

``make boundary-compare-bad`` plants faults in copies of the released views, as listed in
tests/cases/boundary_planted.txt. The hold arc with the least allowance at FF and the late
clock-to-output arc with the least allowance at SS are each moved 3 ps past their allowance, and two
other arcs are moved to 1 ps short of theirs. A setup arc is taken out of a shift view, a pin out of
a functional view, and one view is cut in half. The target passes only if the comparison fails on
exactly the planted arcs.
