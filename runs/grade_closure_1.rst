1.1 GHz grade: closure
======================

The grade's first full pass (run record "1.1 GHz grade: first full pass")
signed off both levels, but the top's hold at FF rested on a 3 ps repair
floor that had been added after the sign-off read an input port at -0.2 ps
where the flow read +1.0 ps. Closure found the cause of that spread and
mended it in the flow, pinned the layout's thread count in the stage hashes,
spread the spare groups by a rule, removed make's override warnings, and
checked more DRC windows. The RTL is unchanged from its freeze at
``2cb589f``.

The comparisons below ran on the layout of ``18b1c37`` rebuilt at
``236319f`` (the same ECO report: 409 cells added, 71 resized, 529 nets
routed again) and on the closure layout of ``125c62b`` to ``c45095c``, whose
final DEFs did not change over those commits. The endpoint lists are in
``runs/endpoints_1100.rst`` (``make grade-endpoints``).

Hold correlation
----------------

The flow's post-route ECO timed the routed top on the router's own
extraction. On one layout, that extraction gives the nets more capacitance
than OpenROAD's with the same rule file and the platform's via resistances,
which is what the sign-off runs (``parasitics/SS.tcl`` of its run)::

   tile: 14,750 nets; capacitance flow/sign-off median 1.153, mean 1.194; resistance median 0.979
   top:  13,996 nets; capacitance flow/sign-off median 1.128, mean 1.163; resistance median 0.983
   OpenROAD's extraction of the same DEF (flow/grade/extract.tcl): median 1.000, mean 1.000

The heavier data wires arrive later, so hold reads better in the flow. The
same input path of the closure top, stage by stage at FF, in the flow's ECO
session on each extraction (``report_checks -fields {slew cap input_pins}``)::

                                  router's extraction   OpenROAD's extraction
   clock network delay (budget)      171.581               176.170
   desc_data[96] (in), slew          0.471 (6.272)         0.450 (6.242)
   input2803/Y BUFx2, load          15.375 (6.307 fF)     14.588 (5.546 fF)
   hold5235/A wire                    2.979                 3.081
   hold5235/Y, hold5236/Y           13.484, 13.787        13.145, 13.718
   capture clock                    195.391               200.063
   library hold time                  6.017                 5.916
   slack                              8.455                 7.359

The port's driver and load are the limits' ``BUFx4_ASAP7_75t_L`` and 4 fF
in both tools (the SDC sets them, and the port's slew of 6.2 to 6.3 ps is
the same). The input buffer's load and delay differ by the extracted wire.
The router's extraction also gives the clock wires less delay (the budget's
reference and the capture clock both about 4.7 ps earlier), which cancels in
a register-to-register path but not in the wire delays of the data path.

The fix: the grade's ECO stages (``flow/grade/tile_eco.tcl`` and
``top_eco.tcl``) write the stage's DEF and extract it with OpenROAD in a
session of their own (``flow/grade/extraction.tcl``, ``extract.tcl``), then
time and repair on that SPEF. On one layout the flow's hold at FF then
matched the sign-off's within 0.03 ps at every register path.

.. list-table:: Flow minus sign-off over the sign-off's 20 worst endpoints (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level, check
     - Before (router's extraction)
     - Same layout, OpenROAD's
     - Closure layout
   * - eps_tile_1100, setup SS
     - -6.42 to -2.81
     - -0.99 to +0.00
     - -4.08 to -0.01
   * - eps_tile_1100, hold FF
     - -0.17 to +0.69
     - -0.01 to +0.02
     - -0.02 to +0.03
   * - eps_top_1100, setup SS
     - -10.60 to +7.70
     - -4.85 to +0.32
     - -5.57 to +0.24
   * - eps_top_1100, hold FF
     - +0.43 to +1.14
     - -0.01 to +0.03
     - -0.03 to +0.55

Two more differences remained at input ports. The port budgets count from
the mean clock arrival at the registers, and their reference is the
register nearest that mean. The layout tool reads whether a cell is a macro
from Liberty, where the kit's SRAM views do not say so, so it counted the
SRAMs' clock pins as sinks and picked one as the reference::

   flow's reference for clk (before):  u_shape_table.u_breakpoint_low.u_ram/clk   176.17 ps at FF
   sign-off's reference for clk:       u_sequencer.product_level[12]$_DFF_P_/CLK  175.80 ps at FF

The grade's top now reads run-time copies of the SRAM views with
``is_macro_cell`` set (``flow/grade.mk``); the layout did not change, and
the hand-off's stand-alone constraints name a register. The last
difference is the choice itself: the flow's session holds both corners and
picks one register for both, while the sign-off picks one for each corner
in a session of its own. At the ring's inputs this leaves the flow up to
0.59 ps optimistic at FF (``ring_reset_q``, ``u_ring_node.stage_data[1][4]``);
at ``clk``'s inputs the flow is now 0.13 ps pessimistic. The top's ECO
therefore repairs hold below a floor of 0.6 ps, taken from that spread,
in place of the 3 ps of the first pass. The tile needs no floor (its
largest spread is +0.03 ps, and its worst hold is +8.5 ps).

On the closure layout the flow's ECO found nothing to repair at either
level: the top's hold at FF was 6.0 ps in the flow and 6.0 ps in the
sign-off. The first pass's 409 hold cells of the ECO are gone; the repair
before routing had left enough.

The same extraction also moved the hand-off read-back: on the first
closure build its top's FF setup differed from the sign-off's by 1.056 ps,
over the read-back's 1 ps, because the stand-alone constraints named the
SRAM pin. With the marked views it is 0.895 ps, and the read-back passes.

Thread count and hashes
-----------------------

The grade's make now runs every layout stage at 8 threads
(``GRADE_THREADS`` in ``flow/grade.mk``) whatever ``THREADS`` is given, and
passes ``STAGE_SETTINGS=threads=8``, which every stage hash of the grade
includes. The 1.x rules leave ``STAGE_SETTINGS`` empty, and a dry run of
the 1.x chains gives the same hash commands as before (the only difference
is a blank in a file list). Rebuilding the closure top after a change that
reached every stage's hash but no result (the SRAM views) gave the same
final DEF byte for byte.

The spares step and the grade's ECO scripts enter through variables of
the 1.x rules (``TILE_AFTER_GP_SCRIPT``, ``TOP_AFTER_GP_SCRIPT``,
``TILE_ECO_SCRIPT``, ``TOP_ECO_SCRIPT`` and their settings), which are
empty or the 1.x scripts for release 1.x, so no recipe is replaced and make
prints no warning.

Spare cells
-----------

The groups stand on a grid of R = round(sqrt(N H / W)) rows and
C = ceil(N / R) columns over the tile's core or the central region, each
within a pitch of its point, no two closer than half the smaller pitch.
``make grade-floorplan`` on the closure layout::

   PASS  spare group distance                     13.784 um, groups 5 and 8  >= 7.344 um
   PASS  spare group distance                     11.971 um, groups 8 and 9  >= 7.776 um

On the first pass's top the same check fails (0.879 um between groups 11
and 12), and the planted case moves tile group 1 next to group 0::

   FAIL  spare group distance                     4.916 um, groups 0 and 1   >= 7.344 um
   floorplan check failed the planted spare pair, as it must

At placement the new grid cost 0.4 ps of setup in the tile and 1.7 ps at
the top, within what moving the grid points by one site changed.

Sign-off of the closure layout
------------------------------

Whole runs, without ``--release``, before the release build::

   SIGNOFF PASS eps_tile_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eps_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - eps_tile_1100
     - eps_top_1100
     - limit
   * - Die area
     - 4,082.4 um2
     - 43,087.7 um2 (drawn 43,087.749)
     - 4,082.41, 43,087.75
   * - Setup slack, SS
     - +34.6 ps
     - +44.2 ps
     - >= 0
   * - Hold slack, FF
     - +8.5 ps
     - +6.0 ps
     - >= 0
   * - Power, sustained window, TT
     - 6.615 mW
     - 90.3 mW (block, estimate)
     -
   * - Static drop, worse rail
     - 0.21 %
     - 2.41 %
     - 0.5 %, 2.5 %
   * - Cell area
     - 2,408.9 um2
     - 1,814.2 um2
     -

Own checks on the same layout: scan shift through all 4 chains of the tile
and 5 of the top, with the planted chains failing; flat timing at 0.909 ns
with setup +34.6 ps at SS, hold +2.2 ps at FF (``u_desc_fifo.desc_q[96]``,
counted from the mean over every register of the hierarchy), skew 30.9 and
18.9 ps, insertion 282.6 to 313.5 ps at SS and 179.7 to 198.5 ps at FF, port
registers 10.5 ps (top) and 4.9 ps (tiles) from their mean at SS, and the
loop +119.2 ps in every tile; both final netlists equivalent to the RTL
(76 and 2,717 compare points); SLVT 10.4 % of 121,919 cells; synchronizer
stages 765.9 ps and up at SS and 10.4 ps and up at FF; the hand-off read
back with 0 failed.

Not checked here: DRC beyond the sign-off's sample (the release build's
draws), and the ratio sweep, which depends on the RTL and testbench alone
and ran at ``f03451e`` on the frozen RTL.
