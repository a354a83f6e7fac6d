============
EPS commands
============

The block is built, checked and signed off by make from the repository's
root. ``build/`` holds every result and is never committed.


Commands
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - the test command: function checks (lock, design file, testbench,
       coverage, mutants; lock, design and testbench of the ECO, 1.2 and
       grade configurations, the grade's mutants in its changed modules), the
       grade's loop comparison and four-state reset check with their failing
       cases, the tile through global placement with its chains, equivalence
       of that netlist with the RTL, both levels' early sign-off, the same
       for both grade levels, and the floorplan and scan checks with the
       grade's spare rule and its planted pair
   * - ``make tile``, ``make top``
     - each level from RTL to GDS and views, stage by stage, with the
       post-route ECO stage between detailed routing and fill; a stage reruns
       only when the content of its inputs changes
   * - ``make eco-planted``
     - the ECO stage on copies of the tile's routed stage: it must repair
       planted hold misses and stop on a setup miss it cannot close
   * - ``make signoff``
     - ``signoff-2-0``, ``signoff-2-1`` and ``signoff-2-2`` beside
       ``signoff-1-1`` followed by ``signoff-1-3``, ``signoff-1-2`` and
       ``signoff-1-3-tile-1-2``, whole sign-off runs taking turns; it stops
       at once if a tool is missing (``make tools-preflight``)
   * - ``make signoff-2-0``
     - release 2.0: the grade's tile and top from RTL to GDS (8 layout
       threads, part of every stage's hash), both whole sign-offs with
       ``--release``, four more DRC draws of the tile and two of the top with
       their coverage, the own checks with their failing cases, the endpoint
       lists against the sign-off's, and the hand-off with its read-back and
       planted faults
   * - ``make signoff-1-1``
     - release 1.1: the tile, the released top and the ECO'd top to GDS with
       both fingerprint checks, the tile's and the ECO'd top's whole
       sign-off, two more DRC draws of the ECO'd top, and the own checks
   * - ``make signoff-1-2``
     - release 1.2: the power baseline on the sustained window, the 1.2 tile
       and its whole sign-off, its LEF, equivalence and boundary against
       release 1.0.1, the GDS of the 1.2 top and its whole sign-off, three
       more DRC draws of the tile with their coverage, the own checks of the
       1.2 block, and the hold measurements
   * - ``make tile-1-2``
     - the tile of release 1.2 from the placement of release 1.0.1: clock
       tree with smaller leaves, routing, post-route ECO, threshold recovery,
       fill, GDS and views
   * - ``make boundary-compare``
     - every boundary arc of the 1.2 tile's views against release 1.0.1's,
       within 0.4 of its path's slack in the 1.1 top;
       ``boundary-compare-bad`` must fail on planted arcs
   * - ``make lef-tile-1-2``, ``make equiv-tile-1-2``
     - the 1.2 tile's LEF equal to release 1.0.1's, and its final netlist
       proved equal to the RTL, each with a ``-bad`` case
   * - ``make drc-draws-1-2``, ``make drc-coverage-1-2``
     - three more DRC draws of the 1.2 tile, and the draws that checked each
       of its 48 windows
   * - ``make hold-compare``, ``make scan-hold-count``
     - hold inside the tile at FF, flat against alone for every endpoint, and
       the hold buffers that the scan paths need, each with a ``-bad`` case
   * - ``make own-checks-1-2``
     - scan shift and flat timing of the 1.2 block, with their failing cases
   * - ``make handoff-1-2``, ``make handoff-readback-1-2``
     - the hand-off of release 1.2 (both levels' views from the 1.1 layout
       with the 1.2 tile, the block's power and the integration figures) and
       its read-back
   * - ``make eco-mutant-proof``, ``make sync-slack``,
       ``make eco-known-misses``
     - the proof that mutant 103 changes no output, the synchronizers'
       stage-to-stage slack, and the known miss of releases 1.1 and 1.2
       (fails while it fails)
   * - ``make signoff-1-3``
     - release 1.3: release 1.1's tile and ECO'd top, the loader's ECO on it
       with its fingerprint and prefix checks, its whole sign-off with
       ``--release``, four more DRC draws and the windows they check, the
       own checks, the tests on both RTLs with their planted cases,
       equivalence and the hand-off with its read-back; run after
       ``signoff-1-1``
   * - ``make loader-eco-source``, ``make loader-eco``
     - the sources of release 1.1 with ``eco/loader_catchup`` applied under
       ``build/eco_loader/source``; the ECO of release 1.3 on release 1.1's
       routed top before fill, stage by stage, to GDS and views
   * - ``make loader-eco-tests``, ``loader-eco-tests-released``
     - the catch-up and drop tests on the patched RTL, where all pass, and
       on release 1.1's, where eleven must fail with wrong samples and three
       pass; ``loader-eco-far-start-bad``, ``loader-eco-reset-xcheck-bad``,
       ``loader-eco-fingerprint-bad``, ``loader-eco-prefix-bad`` and
       ``loader-eco-equiv-bad`` must fail their planted cases
   * - ``make loader-eco-own-checks``, ``loader-eco-handoff-readback``,
       ``loader-eco-drc-draws``, ``loader-eco-drc-windows``
     - release 1.3's own checks, hand-off and read-back, and the DRC draws
       that must check every window the ECO changed
   * - ``make signoff-1-3-tile-1-2``
     - release 1.3's top with release 1.2's tile: the GDS and the whole
       sign-off, open on that tile's power goal; run after ``signoff-1-2``
   * - ``make eco-source``, ``make eco-ring``
     - the patched copy of the RTL and testbench under
       ``build/eco_ring/source``; the ECO of release 1.1 on the released
       top's routed stage, stage by stage, to GDS and views
   * - ``make equiv-eco``
     - the ECO'd top proved equal to the patched RTL; ``make equiv-eco-bad``
       must see the released top differ from it in the changed modules only
   * - ``make eco-tests-released``
     - the handshake's tests of the patched testbench on the released RTL,
       where they must fail
   * - ``make own-checks``
     - four-state reset, scan shift through every chain, flat timing at SS
       and FF, with their seen-to-fail cases
   * - ``make equiv-final``
     - both levels' final netlists of release 1.0.1 proved equal to the RTL;
       ``make equiv-final-bad`` must see a planted tile netlist fail
   * - ``make handoff``
     - the hand-off views of both levels from their final layouts;
       ``make handoff-bad`` shows their constraints check and the shift
       views' writer failing on planted faults
   * - ``make handoff-readback``
     - the hand-off read back in fresh sessions against the sign-off and the
       flat netlists; ``make handoff-readback-bad`` shows it failing on
       planted faults
   * - ``make known-misses``
     - testbench runs that fail on the frozen RTL of release 1.0.1 and stay
       out of its sign-off (``ring_timeout``); it fails while they do. In
       release 1.1 the same test passes within the ``ring_handshake`` run
   * - ``make grade-tile``, ``make grade-top``
     - the 1.1 GHz grade's levels from its RTL to GDS and views, with the
       spare cells, in ``build/eps_tile_1100`` and ``build/eps_top_1100``;
       ``make grade-signoff`` runs both whole sign-offs
   * - ``make g2x4-place``, ``g2x4-grt``, ``g2x4-top``
     - release 2.2, the grade's top in two rows of four tiles, on release
       2.1's sources and release 2.0's tile (checked by its fingerprint),
       through placement, global route, or to GDS and views, in
       ``build/eps_top_1100_2x4``; ``make g2x4-rows G2X4_ROWS_STAGE=STAGE``
       reports the broadcast and DAC slack of each row at a saved stage
   * - ``make g2x4-signoff``
     - the derivative's whole sign-off in both modes
   * - ``make g2x4-floorplan``, ``g2x4-floorplan-bad``
     - the derivative's floorplan and scan targets, and a planted layout
       that must fail them
   * - ``make g2x4-handoff``, ``g2x4-handoff-readback``
     - the derivative's hand-off views in ``build/handoff_2_2`` and their
       read-back; ``g2x4-handoff-readback-listed`` passes while the
       read-back fails at its one listed row alone (``signoff/pending``,
       ``handoff_readback_2_2``: one arc, ``desc_data[29]`` rising, at
       most 2.6 ps more hold than the flat paths), and
       ``g2x4-handoff-readback-listed-bad`` must fail ten planted logs;
       ``g2x4-handoff-bad`` and ``g2x4-handoff-readback-bad`` must fail
       their planted faults
   * - ``make g2x4-drc-draws``, ``g2x4-drc-coverage``, ``g2x4-endpoints``
     - further DRC draws of the derivative's top (resumable) and the windows
       that no draw checked; its worst endpoints in the flow's ECO session
       against the sign-off's
   * - ``make g2x4-compare-rows-2-1``
     - flat timing of release 2.1's top with the rows report, its eight
       tiles as one row, for the comparison of releases 2.2 and 2.1
   * - ``make signoff-2-2``
     - release 2.2 from its sources, with its whole sign-off, own checks,
       two DRC draws and hand-off
   * - ``make g2x4-own-checks``, ``g2x4-equiv``, ``g2x4-equiv-bad``,
       ``g2x4-vt-share``, ``g2x4-feed-points``, ``g2x4-feed-points-bad``
     - the derivative's four-state reset, scan shift and flat timing by row,
       its final netlist against release 2.1's sources (and against release
       2.0's, which must fail in release 2.1's change only), its SLVT share,
       and the sign-off's feed points against the grid stage's
   * - ``make grade-endpoints``
     - the 20 worst setup (SS) and hold (FF) endpoints of each grade level in
       the flow's ECO session and in the sign-off, side by side
   * - ``make grade-handoff``, ``grade-handoff-readback``
     - the grade's hand-off views (LEF, Liberty in both modes at SS, TT and
       FF, netlists, SPEF, SDC per mode and corner, GDS, manifest) in
       ``build/handoff_1100``,
       read back against the flat netlist; ``grade-handoff-bad`` and
       ``grade-handoff-readback-bad`` must fail their planted faults
   * - ``make grade-drc-draws``, ``grade-drc-coverage``
     - more DRC draws of both grade levels and the table of which draw
       checked each window; ``grade-drc-coverage-bad`` must fail a draw of
       one window
   * - ``make grade-floorplan-spares-bad``, ``grade-spare-list``
     - the floorplan check on a planted pair of spare groups, which must
       fail; the list of every spare cell in ``doc/spares_1100.rst``
   * - ``make grade-own-checks``, ``grade-flat-timing-SS``,
       ``grade-flat-timing-FF``, ``grade-scan-shift``,
       ``grade-reset-xcheck``
     - the grade's own checks, with ``grade-reset-xcheck-bad`` and
       ``grade-reset-xcheck-mutant13`` (its two failing cases);
       ``grade-sync-slack``, ``grade-vt-share``, ``grade-equiv-final``,
       ``grade-floorplan`` (outline against its synthesis),
       ``grade-phase-compare`` (the split loop against the released one,
       with a planted loop)
   * - ``make ratio-sweep``
     - every test of releases 1.0.1, 1.1, 1.3 and the grade at 69 ratios of
       ``clk`` to ``ring_clk``, ending in a table; fails while any cell fails
       (it fails on 1.x); ``ratio-sweep-bad`` must end ERROR on planted
       inputs
   * - ``python3 -m unittest discover -s model``
     - the reference model's self-test


Hand-off views
==============

``make handoff`` writes the views for chip integration into
``build/handoff/eps_tile/`` and ``build/handoff/eps_top/``: the GDS, LEF,
Liberty at SS, TT and FF, shift-mode Liberty at SS and FF, the logical
netlist and the netlist with supplies for LVS, the sign-off's extraction as
SPEF, and SDC for each mode that needs no other file. A manifest in each
folder lists every file with its checksum and the commit it was built from.
``make handoff-readback`` reads the views back in KLayout, OpenROAD and
OpenSTA and compares them with the sign-off's figures and the flat netlists
of the same layout (run record "Release 1.1"). The top's views come from the
ECO'd layout, the tile's are those of release 1.0.1. ``make handoff-1-2``
writes the same files for release 1.2 into ``build/handoff_1_2/``, the
tile's from the 1.2 tile and the top's from the 1.1 layout with the 1.2
tile's views, with ``integration_figures.txt`` for the block's power and
flat timing (run record "Release 1.2").


Tools
=====

The project needs the installed sign-off command ``signoff`` (its verdict is
the project's sign-off), the synthesis, layout, simulation and equivalence
tools listed with their versions in the tools document ("Tools", section
Versions), OpenROAD and OpenSTA, KLayout and its Python module
(``$PYTHON_EXE``), Verilator, the z3 solver (4.13.3) for the ECO's patch
computation, Yosys with its slang plugin, sby and Yices for the mutant
proofs, GNU patch, Python 3, Tcl, Perl, Git and GNU make, and the ASAP7
platform of OpenROAD-flow-scripts under ``$FLOW_HOME``. The tools document
gives the version of each, and ``make tools-preflight`` stops on any that is
missing.


Folders
=======

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Folder
     - Contents
   * - ``doc/``
     - the specification (``spec.rst``), the interface (``interface.rst``),
       the integration notes (``integration.rst``), the releases
       (``releases.rst``), these commands (``commands.rst``), the design
       review table, the own checks
   * - ``rtl/``
     - SystemVerilog, one module per file; SRAMs, clock gates and
       synchronizers behind wrappers (as released in 1.0.1)
   * - ``grade/``
     - the 1.1 GHz grade: its changed modules, testbench and design files,
       and the loop comparison's bench
   * - ``eco/``
     - the ECO of release 1.1: the RTL and testbench patches, its design
       file, and the fingerprints of its start and of the tile
   * - ``model/``
     - the bit-exact reference model in Python, its tests and the vector
       generator
   * - ``tb/``
     - the self-checking testbench, the four-state reset bench, and
       simulation models of the SRAMs and the clock gate
   * - ``constraints/``
     - SDC for each level and mode
   * - ``flow/``
     - the layout stages of each level as OpenROAD scripts (the post-route
       ECO stage among them), the stages of the release 1.1 ECO
       (``flow/eco_ring``), the 1.2 tile's clock tree and recovery stages
       (``flow/tile12``), the derivative's own stages (``flow/grade_2x4``),
       the hand-off scripts, and the make includes
   * - ``scripts/``
     - own checks: floorplan and scan targets, scan shift, flat timing, SLVT
       share, layout fingerprints, the DRC windows of the ECO and of the 1.2
       tile, the boundary comparison, hold flat against alone, scan-path
       hold, synchronizer slack, the mutant proof; the power split; the ECO's
       patch computation; the hand-off manifest and read-back; CI driver
   * - ``signoff/``
     - sign-off configurations, the locked limits and the pending list
   * - ``tools/``
     - everything that names the tools, with their versions
   * - ``runs/``
     - the runs table, run records, report excerpts and layout pictures
   * - ``tests/cases/``
     - vectors from the model and planted bad inputs for the own checks
