1.1 GHz grade: first full pass
==============================

Both levels of the grade went from its RTL to GDS on the 1.x flow, with the
grade's constraints (``clk`` at 909 ps), its outline, and the spare cells:
scan chains, clock trees, routing, the post-route ECO stage, fill and GDS,
then a whole sign-off of each level in both modes, ``eps_tile_1100`` first
since the top's levels check reads it. The layout was built at commit
``f3bc79f`` (``make grade-tile grade-top``; the commits after it up to
``f5aeba8`` changed no input of a layout stage), and the sign-offs ran at
``f5aeba8`` with ``--record``. Pictures: ``runs/eps_top_1100_routed.png``
and ``runs/eps_tile_1100_routed.png``.

Sign-off
--------

::

   SIGNOFF PASS eps_tile_1100: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS eps_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first sign-off of the tile, on the same layout half an hour earlier,
failed only the function checks: the grade's ``ring_clock_stop`` demanded
BUSY from a table-wait trial that at 0.909 ns no longer stopped ``clk``
inside the wait (run record "Ratio sweep 1"), and the ``record`` item wanted
the runs table's rows. Its layout checks all passed, and the top's was not
started after it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - eps_tile_1100
     - eps_top_1100
     - limit
   * - Setup slack, SS, worse mode
     - +35.4 ps
     - +20.2 ps
     - >= 0
   * - Hold slack, FF, worse mode
     - +8.9 ps
     - +5.1 ps
     - >= 0
   * - Power, sustained window, TT
     - 6.537 mW
     - 89.6 mW (block, estimate)
     -
   * - Static drop, worse rail
     - 0.22 %
     - 2.23 %
     - 0.5 %, 2.5 %
   * - Die area
     - 4,082.4 um2
     - 43,087.7 um2
     - none yet
   * - Cells synthesized
     - 11,698
     - 7,903, 101,444 over all levels
     -
   * - DRC windows drawn
     - 36 of 48
     - 94 of 468
     -

The block's power counts each tile at its own run's 6.537 mW and the SRAMs
at the specification's figures. A tile took 5.782 mW on the same window at
1.0 GHz (release 1.0.1), so the grade's tile takes 13 % more. The top's
worse rail drops 2.23 % at the bump pads' feed points, under its 2.5 %, so
the straps were not widened and the pads keep their 50 um pitch. The plan
had expected about 2.8 %.

Flow figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's reports)
     - eps_tile_1100
     - eps_top_1100
   * - Setup at SS after routing
     - +31 ps
     - +18 ps
   * - Hold at FF after routing
     - +9 ps
     - +5 ps
   * - Post-route ECO stage
     - nothing to repair
     - nothing to repair
   * - Cells in the final layout
     - 13,440 (1,441 SLVT, 10.7 %)
     - 12,672 (307 SLVT, 2.4 %)
   * - Utilization, final
     - 63.4 % of the core
     - 56.9 % of the central region
   * - Spare groups
     - 15 (135 cells)
     - 13 (117 cells), central region

Own checks
----------

Flat timing across the hierarchy on the sign-off's extraction
(``make grade-flat-timing-SS grade-flat-timing-FF``)::

   check                    value ps   limit ps  result
   setup slack                  35.4       >= 0  PASS  (g_tile[0].u_tile/g_lane[1].u_lane.u_interp.high_product_q[23]$_DFF_P_/D)
   hold slack (FF)               0.4       >= 0  PASS  (u_desc_fifo.desc_q[29]$_DFF_P_/D)
   insertion SS              281.7 to 312.7, mean 288.2   <= 595  PASS
   insertion FF              178.7 to 199.5, mean 183.2
   skew SS, FF               31.1, 20.8                  <= 100  PASS
   port register offset SS   9.9 (top), 4.9 (tiles)      <= 50   PASS
   port register offset FF   5.9 (top), 3.3 (tiles)
   loop slack                   93.3 in every tile       >= 0    PASS

The flat hold at FF is the grade's narrowest figure. It is a top register
loaded from ``desc_data``, whose input budget counts from the mean clock
arrival at the block's registers, and the flat mean includes the tiles. The
top's own sign-off reads the same path at +5.1 ps. Closure should add
margin there.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Scan shift, ``make grade-scan-shift``
     - tile: 4 chains of 882 to 883; top: 5 chains of 7,474, 7,483,
       7,483, 7,483 and 485 flip-flops through the tiles; all PASS
   * - Four-state reset, ``make grade-reset-xcheck``, ``-bad``
     - PASS on 1,059 clk and 105 ring_clk edges; fails with either reset
       held off
   * - Equivalence of the final netlists with the grade's RTL,
       ``make grade-equiv-final``
     - tile 76 and top 2,717 compare points, equivalent
   * - SLVT over the hierarchy, ``make grade-vt-share``
     - 9.8 % of 120,192 cells (limit 25 %)
   * - Floorplan, scan targets and outline, ``make grade-floorplan``
     - every item PASS, both dies equal to the derived outline
   * - Loop against the released one, ``make grade-phase-compare``
     - PASS, and the planted loop fails

Stage-to-stage slack of the handshake's synchronizers on the sign-off's
extraction (``make grade-sync-slack``)::

   instance                         clock       setup SS    hold FF  resolution SS
   u_reg_bank.u_request_sync        clk            781.4       18.2          811.4
   u_reg_bank.u_clear_request_sync  clk            780.6       18.5          810.6
   u_ring_node.u_acknowledge_sync   ring_clk      9605.5       16.9         9905.5
   u_ring_node.u_sample_reset_sync  ring_clk      9603.7       17.6         9903.7
   u_ring_node.u_clear_grant_sync   ring_clk      9605.2       17.0         9905.2

RTL changes
-----------

No report of this pass asked for an RTL change. The first freeze was
declared here, at ``f5aeba8``, and then moved to ``2cb589f`` by a failing
test of the handshake (design review L25; run record "1.1 GHz grade: RTL
freeze"). Both levels were then laid out and signed off again, below.

After the last RTL change
-------------------------

The grade's RTL of ``2cb589f`` changes only the register bank and the ring
node, so the tile's netlist and layout came out as before (its sign-off
gave the same figures and the same rows of the runs table) and only the top
changed: 7,843 cells synthesized against 7,903. The layout was made with
``make grade-top THREADS=8`` on a build folder that started empty, at
``18b1c37``.

The first sign-off of this top failed only ``slack``: hold at FF was
-0.2 ps on the input port ``desc_data[97]`` into ``u_desc_fifo.desc_q[97]``,
through two hold buffers, and +0.0 ps on ``desc_data[30]``, where the flow's
own extraction had read +1.0 ps and so its post-route ECO stage found
nothing to repair. The grade's top now runs that stage with hold counted as
missed below a floor of 3 ps, the stage's hold margin
(``flow/grade/top_eco.tcl``, commit ``18b1c37``)::

   figure                                   before      after
   func FF hold (ns)                         0.001      0.004
   shift FF hold (ns)                        0.001      0.004
   func SS setup (ns)                        0.036      0.036
   cells added 409, resized 71, removed 0
   routing: 529 nets routed again, 0 router violations

Then, on inputs equal to those of ``2cb589f``, each with ``--record``::

   SIGNOFF PASS eps_tile_1100: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS eps_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - eps_tile_1100
     - eps_top_1100
     - limit
   * - Setup slack, SS, worse mode
     - +35.4 ps
     - +35.8 ps (``desc_data[29]`` to ``desc_ready``)
     - >= 0
   * - Hold slack, FF, worse mode
     - +8.9 ps
     - +3.4 ps
     - >= 0
   * - Power, sustained window, TT
     - 6.537 mW
     - 89.8 mW (block, estimate)
     -
   * - Static drop, worse rail
     - 0.22 %
     - 2.23 %
     - 0.5 %, 2.5 %
   * - Cells in the sign-off's size check, buffers and ties aside
     - 11,693
     - 7,840
     - at most 72,000 and 42,000 (48,000 and 28,000 planned)
   * - DRC windows drawn
     - 36 of 48
     - 94 of 468
     -

Flow figures of the top: setup +36 ps at SS, hold +4 ps at FF after the
ECO stage, 13,209 cells in the final layout (297 SLVT, 2.3 %), 57.3 % of
the central region.

Own checks on this layout::

   flat timing, SS (make grade-flat-timing-SS)
   setup slack                  35.4       >= 0  PASS  (g_tile[4].u_tile/g_lane[1].u_lane.u_interp.high_product_q[23]$_DFF_P_/D)
   insertion                    281.6 to 301.0, mean 287.6   <= 595  PASS
   skew                         19.3     <= 100  PASS
   port register offset         8.7 (top), 4.9 (tiles)   <= 50  PASS
   loop slack                   93.3 in every tile       >= 0   PASS

   flat timing, FF (make grade-flat-timing-FF)
   hold slack                    3.4       >= 0  PASS  (u_ring_node.request_data[55]$_DFF_P_/SI)
   insertion                    178.7 to 193.2, mean 182.9
   skew                         14.5     <= 100  PASS
   port register offset          5.8 (top), 3.3 (tiles)  <= 50  PASS

The flat hold at FF rose from +0.4 to +3.4 ps, and its worst endpoint is
now a scan path of the ring node; the ``desc_data`` registers went up with
the ECO's delay cells. The loop table is ``runs/loop_slack_1100.rst``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Scan shift, ``make grade-scan-shift``
     - tile: 4 chains of 882 to 883; top: 5 chains of 7,474, 7,483,
       7,483, 7,483 and 485 flip-flops through the tiles; all PASS
   * - Four-state reset, ``make grade-reset-xcheck``, ``-bad``,
       ``-mutant13``
     - PASS on 1,059 clk and 105 ring_clk edges; fails with either reset
       held off, and with mutant 13 (2,027 unknown outputs)
   * - Equivalence of the final netlists with the grade's RTL,
       ``make grade-equiv-final``
     - tile 76 and top 2,717 compare points, equivalent
   * - SLVT over the hierarchy, ``make grade-vt-share``
     - 9.8 % of 120,716 cells (limit 25 %)
   * - Floorplan, scan targets and outline, ``make grade-floorplan``
     - every item PASS, both dies equal to the derived outline

Stage-to-stage slack of the handshake's synchronizers on the sign-off's
extraction (``make grade-sync-slack``)::

   instance                         clock       setup SS    hold FF  resolution SS
   u_reg_bank.u_request_sync        clk            749.1       19.6          779.1
   u_reg_bank.u_clear_request_sync  clk            784.8       18.0          814.8
   u_ring_node.u_acknowledge_sync   ring_clk      9605.2       16.8         9905.2
   u_ring_node.u_sample_reset_sync  ring_clk      9604.7       17.3         9904.7
   u_ring_node.u_clear_grant_sync   ring_clk      9604.4       17.2         9904.4

The pictures in ``runs/`` are of this layout.

Not run or not checked: the hand-off views and their read-back, DRC on the
windows that the draws left out, capture in test mode, device LVS (no ASAP7
deck), dynamic IR drop.
