Tile, first routed layout
=========================

This run took the placed tile (``3_place``) through the new stages to a
filled, routed database, its GDS and its abstract views, and then through
the whole sign-off. Every layout and timing check passed on the first
layout, so no stage was run twice for results. The checks that need the
testbench could not run.

Flow
----

The clock tree is built from the ``clk`` pin at the middle of the south
edge, with BUFx12 in LVT and the clock wires estimated on M5. It came out
shallow and even: 140 buffers, six levels, 11 ps of skew and 39 ps of slew
at the registers at SS. The constraints are then read again with the tree
built, so the port budgets count from its mean arrival, and setup and hold
are repaired at SS and FF with 10 ps of margin each.

Hold repair placed 810 buffers after the tree and 235 more after global
routing. Nearly all of them sit on scan paths, where a flip-flop's output
drives the next scan input directly and the 8 ps hold uncertainty exceeds
the clock-to-output time at FF. We kept the 10 ps margin, because flat
timing across the hierarchy reads hold inside a block a few picoseconds
worse than the block alone. These buffers and the tree raised utilization
from 60.1 % after placement to 63.3 %.

The filler step failed at first with plain LVT fillers (``DPL-0050 No
fillers found for SLVTN``), since a gap beside an SLVT cell needs a filler of
that implant. Fillers of both flavours fill every row now. Decap cells are
left out, because their M1 shapes can come too close to routed wires.

Results
-------

Flow figures are at SS for setup and FF for hold, with 5 % OCV. Placement and
the tree use estimated wires, global route its own estimate, and the routed
stages the extraction.

========================  =========  =========  =========  =========
Figure                    3_place    4_cts      5_1_grt    final
========================  =========  =========  =========  =========
Setup WNS (ns)            +0.043     +0.026     +0.027     +0.033
Setup TNS (ns)            0          0          0          0
Hold WNS, FF (ns)         +0.012     +0.010     +0.010     +0.009
Loop slack (ns)           +0.073     +0.058     +0.063     +0.068
Insertion at SS (ps)      ideal      181        180        171
Skew at SS (ps)           ideal      9.5        12.7       13.9
Cells                     12,013     12,962     13,197     13,197
SLVT share                12.1 %     10.6 %     10.4 %     10.4 %
Utilization               60.1 %     62.8 %     63.3 %     63.3 %
========================  =========  =========  =========  =========

The loop is the path from ``u_phase.phase_loop_q`` back to itself. Global
routing used 20.3 % of the M2 to M5 resources, with 118 tracks of overflow
after the first routes and none at the end. Detailed routing ended with no
violation after six iterations.

Sign-off (whole run, extracted, one corner a session):

=============================  ===========
Figure                         Value
=============================  ===========
Setup slack, func SS           +0.0398 ns
Hold slack, func FF            +0.0085 ns
Setup slack, shift SS          +5.844 ns
Clock arrival, SS / TT / FF    170 / 127 / 103 ps
Clock skew                     14.5 ps
Port registers from the mean   4.9 ps
Clock slew at TT               28.3 ps
Router violations, DRC         0, 0
Cell area, core area           2,365 um2, 3,775 um2
Utilization                    63.3 %
Wire length                    48,100 um
=============================  ===========

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
          note: 12197 markers lie in 9 rules that stock blocks break too, and are not judged
  ERROR bench        0 of 1 items passed
          error run: the bench does not build: %Error: tb/eps_tb.sv:157:3: Reference to 'shape_coef_t' before declaration

Open
----

The tile's testbench does not build in its own configuration, because
``designs/eps_tile.json`` lists ``tb/eps_tb.sv`` without
``tb/eps_tb_model.sv``, which declares ``shape_coef_t``. The bench,
coverage, mutants, gate simulation, power and IR-drop checks therefore did
not run, so the tile has no power or drop figure yet. Utilization after
routing is 63.3 %, over the 58 % that the floorplan was sized for, because
the floorplan counts only the synthesized cells.
