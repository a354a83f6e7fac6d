Hand-off views read back
========================

The hand-off views of both levels were built with ``make handoff`` and read
back with ``make handoff-readback``. The scripts were first run on a copy of
the build folder, on commits ``7987688`` and ``6ad10ea`` with the hand-off
files added but not yet committed. The run whose figures stand below is the
release build, a fresh clone of commit ``322dd8e`` after its whole
``make signoff``. Its manifests name that commit, and every read-back figure
came out equal to the copy build's, as did the final DEFs (SHA-256
``67057816...`` for the tile).

Commands::

  make signoff
  make handoff
  make handoff-readback
  make handoff-bad handoff-readback-bad

Views
-----

Each level's folder ``build/handoff/<level>/`` holds the files below and a
``MANIFEST.txt`` with their sizes, SHA-256 and the commit.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - ``eps_tile``
     - ``eps_top``
   * - GDS
     - ``eps_tile.gds``, the flow's final GDS
     - ``eps_top.gds``, with the tile's GDS merged and the SRAMs empty
   * - LEF
     - ``eps_tile.lef``, the flow's view
     - ``eps_top.lef``, written by the hand-off
   * - Liberty
     - ``eps_tile_{SS,TT,FF}.lib``, the flow's views
     - ``eps_top_{SS,TT,FF}.lib``, written on the sign-off's extraction
   * - Netlists
     - ``eps_tile.v`` logical, ``eps_tile.pg.v`` with supplies, fill and taps
     - ``eps_top.v``, ``eps_top.pg.v``
   * - SPEF
     - ``eps_tile_{SS,TT,FF}.spef``, one extraction under three names
     - ``eps_top_{SS,TT,FF}.spef``
   * - SDC
     - ``eps_tile_func.sdc``, ``eps_tile_shift.sdc``
     - ``eps_top_func.sdc``, ``eps_top_shift.sdc``

A check in KLayout, run once by hand and not part of the targets, found the
tile cell with 119,423 shapes of its own in the top's GDS and the three SRAM
cells without any.

LEF
---

The top's abstract had its supply pins as slivers 40 nm deep on M1, M2, M6
and M8 along the die edge, and obstructions on M1 to M7 only, so the M8 and
M9 mesh looked free. The hand-off LEF of the top is now written by its own
script from the final database and the grid stage's pad settings. Its VDD
and VSS pins are the lengths of the M9 straps under the 16 um pads, one port
a pad, and every routing layer from M1 to M9 is blocked over the die but for
those pins. The tile's abstract also blocked four implant layers, which its
view no longer carries.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - LEF
     - Before
     - After
   * - Top, VDD and VSS pins
     - edge slivers on M1, M2, M6, M8
     - 20 and 30 strap lengths on M9 under 10 pads each
   * - Top, obstructions
     - M1 to M7 over the die
     - M1 to M8 over the die, M9 less the 1,280 um2 of pins
   * - Tile, obstructions
     - M1 to M5, LVTN, LVTP, SLVTN, SLVTP
     - M1 to M5

On commit ``7987688`` the top flow reached final with the new tile LEF. The
tile's views and the top from floorplan to GDS, views and picture took
1 min 22 s, and the top's final DEF came out byte for byte the same as
before.

Read back in OpenROAD with the technology and cell LEFs, every signal pin
matched a port of the netlist, the pins lay on their specified edges, and all
200 feed points of the sign-off configuration fell inside a supply pin of
their own net::

  eps_top descriptor link and rst_n      131 of 131 north        PASS
  eps_top ring and scan                  31 of 31 north          PASS
  eps_top DAC bus and clk                225 of 225 south        PASS
  eps_top VSS feed points in its pin     120 of 120              PASS
  eps_top M9 obstruction                 41516.616 + 1280.000 pins um2   PASS
  dac_data bits 28t..28t+27 under tile t's lanes  224 of 224, worst 0.000 um  PASS

Constraints
-----------

The SDC of each mode is the mode's constraint file with the line that loads
the sign-off command's procedures and each ``at_mean_arrival`` call replaced
by what they did in the final timing session: the clocks propagated, and each
budget counted from its reference pin (``u_sequencer.product_start[5]$_DFF_P_/CLK``
for ``clk`` and ``u_ring_node.command_data[4]$_DFF_P_/CLK`` for ``ring_clk`` at
the top). Every comment stays. Read in a fresh session of the layout tool
without the procedures, each file gave the worst slacks of its mode's own
constraints to 0.001 ps, at both levels and in both modes, for example::

  func: setup_SS        83.4929      83.4929 same
  func: hold_FF          5.4101       5.4101 same

``make handoff-bad`` feeds the same check the mode's own file, which loads
the procedures, and a hand-off file without its propagated clocks. Both
failed it, as they must.

Parasitics and the top's Liberty
--------------------------------

The layout tool's extraction and the sign-off's disagree. OpenSTA read the
tile's worst setup as 33.2 ps on the flow's ``final.spef`` and as 39.8 ps on
the sign-off's extraction of the same layout. The hand-off therefore carries
the sign-off's extraction, taken from an ``--only slack`` run of the sign-off
that ``make handoff`` starts for each level. The same run gives the figures
that the read-back must meet.

The top's Liberty views of the flow rest on the layout tool's extraction too,
and against the flat paths on the sign-off's extraction their clock latency
came out about 5 ps long. The hand-off writes the top's Liberty on the
sign-off's extraction, one session a corner. The tile's Liberty stays the
flow's, because the top was built and signed off with it.

.. list-table:: Worst difference of the top's Liberty from the flat paths, SS (model minus flat)
   :header-rows: 1
   :widths: 40 30 30

   * - Arc
     - Flow's views
     - Hand-off
   * - ``dac_data``, late clk to output
     - +5.40 ps (448 arcs over 2 ps)
     - +0.60 ps
   * - ``desc_data``, setup
     - -3.52 ps (180 over)
     - +1.10 ps
   * - ``desc_data``, hold
     - +3.72 ps (199 over)
     - +0.47 ps

Read-back
---------

Each level's netlist, Liberty (the tile's for the top's eight instances, the
SRAMs' typical views), SPEF and hand-off SDC were read in OpenSTA, a session
for each mode and corner, and compared with the sign-off's ``--only slack``
run of the same layout. The SPEF of that run equals the hand-off's but for
its date line, which the read-back checks.

.. list-table:: Worst slack in ps, sign-off against read-back
   :header-rows: 1
   :widths: 14 10 10 22 22 22

   * - Level
     - Mode
     - Corner
     - Setup
     - Hold
     - Largest difference
   * - eps_tile
     - func
     - SS
     - 39.752, 39.752
     - 13.579, 13.766
     - +0.187
   * - eps_tile
     - func
     - FF
     - 404.083, 404.168
     - 8.535, 8.535
     - +0.085
   * - eps_tile
     - shift
     - SS
     - 5843.890, 5843.429
     - 13.579, 13.766
     - -0.461
   * - eps_tile
     - shift
     - FF
     - 5904.083, 5904.169
     - 8.535, 8.535
     - +0.086
   * - eps_top
     - func
     - SS
     - 89.184, 89.184
     - 17.603, 17.414
     - -0.189
   * - eps_top
     - func
     - FF
     - 266.330, 266.380
     - 4.856, 4.821
     - +0.050
   * - eps_top
     - shift
     - SS
     - 821.136, 821.136
     - 17.603, 17.414
     - -0.189
   * - eps_top
     - shift
     - FF
     - 903.549, 903.549
     - 4.856, 4.821
     - -0.035

All 16 comparisons are within the 1 ps limit. The differences lie on port
paths and come from the reference pins. The sign-off picks the register
nearest the mean at each corner in a session of its own, and the hand-off
file keeps the one that the final session picked at SS and FF together.

In scan shift OpenSTA passes no clock through an integrated clock gate whose
SE pin is held at 1, and as read it left the registers behind the top's eight
gates untimed. The top's shift setup then read 844.025 ps at SS and
919.187 ps at FF, against the sign-off's 821.136 and 903.549. The read-back
releases those pins with ``set_logic_dc`` in its shift sessions, as the
manifests tell the chip's team to do, and the figures above are with them
released. The tile's 16 gates made no difference.

The top's own Liberty was read in a wrapper under the functional file's
clocks, derates, drivers and loads, and its arcs at every ``dac_data`` and
descriptor port were compared with the flat paths of the SS and FF sessions
(table above, hand-off column). All 16 groups passed the 2 ps limit, with
+1.10 ps the largest difference.

``make handoff-readback-bad`` planted a top LEF without its M8 obstruction and
with ``desc_ready`` on the south edge, a functional SDC without reference
pins, and the flow's SS Liberty in a copy of the hand-off. The read-back
failed each row that the case file names, and the manifest check as well.

Times
-----

With ``THREADS`` at 4 and on commit ``7987688``, ``make handoff`` took
5 min 51 s after the new files in ``flow/common`` made both levels rerun from
their floorplans, and 3 min 25 s on finished layouts, most of it in the two
sign-off runs. On commit ``6ad10ea``, ``make top`` reran both levels from the
ECO stage in 46 s, and ``make handoff`` took 26 s with the sign-off runs of
the same layouts kept. The read-back took 56 s, and the two planted-fault
targets 48 s together.

Not checked
-----------

The TT corner was not read back. The netlists with supplies were not run
through LVS, and the GDS only as said above. The tile's Liberty was not
compared with the tile's flat paths, and it rests on the layout tool's
extraction. The tile's ``scan_in`` and ``scan_out`` pins stand on the north
edge, where the specification (section Floorplan) then put them on the west
and east edges. The specification now gives the layout's places, and the
read-back reports their edge without judging it.
