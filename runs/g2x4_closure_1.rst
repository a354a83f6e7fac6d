Release 2.2: closure, port buffers after legalization
=====================================================

The first full pass (run record "Release 2.2: first full pass") signed off,
but its hand-off read-back failed six rows of the Liberty-against-flat
comparison, five of them at ``scan_in[3]``. The port's only load, a repair
buffer, stood 47 um from the pin on the north edge. The placement stage
buffers an input at its pin when its nearest load lies more than 20 um away,
but it checks before the legalization, and the legalization moved repair
buffers along the crowded north strip by up to 38.5 um. The derivative's
placement stage (``flow/grade_2x4/place.tcl``) now checks again on the legal
places and legalizes once more. On this run that buffered four more inputs::

   place: 3 inputs buffered at their pins: desc_data[32] (22.9 um), scan_in[0] (43.1 um), scan_in[1] (28.0 um)
   place: 4 more inputs buffered at their pins after legalization: rst_n (21.1 um), scan_in[0] (35.6 um),
     scan_in[1] (34.9 um), scan_in[3] (49.0 um)

``scan_in[0]`` and ``scan_in[1]`` were buffered twice, since the legalization
had moved their first buffers too. The second round's legalization moved no
cell more than 4.1 um. The layout was then routed again (``make g2x4-top``,
0 router violations, nothing for the ECO stage to repair) and signed off
with the release bars (``signoff run signoff/eps_top_1100_2x4.toml
--release``, layout of commit ``0df050b``)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS eps_top_1100_2x4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off)
     - First pass
     - After the fix
   * - Setup at SS
     - +59.6 ps
     - +42.8 ps (``desc_data[32]`` to ``desc_ready``)
   * - Hold at FF
     - +4.2 ps
     - +3.4 ps (``desc_data[30]`` to ``previous_shape[1]``)
   * - Wire length
     - 223,140 um
     - 222,930 um
   * - Cell area of the top
     - 1,785.7 um2
     - 1,779.9 um2
   * - Power, sustained window
     - 90.46 mW
     - 90.45 mW

The worst setup path now starts at ``desc_data[32]``, which the first round
buffered at its pin (its load was then 22.9 um away); it keeps 42.8 ps, about
5 % of the period. Its cause was not traced further. The record row of ``runs/signoff.csv`` still holds the first
pass's figures, which the record check accepted within its tolerance, so a
``--record`` run of the same layout wrote it again (SIGNOFF PASS, 29 checks,
the figures of the table below).

Own checks and hand-off on the new layout
-----------------------------------------

Flat timing at 0.909 ns on the sign-off's extraction (``make
g2x4-own-checks``) passes at both corners, with its planted cases failing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Flat setup / hold
     - +34.6 / +16.2 ps
     - +184.0 / +5.7 ps
   * - Insertion, all registers
     - 288.9 to 317.2 ps
     - 171.7 to 197.4 ps
   * - Skew
     - 28.3 ps
     - 25.7 ps
   * - South row tiles' registers
     - 290.0 to 306.6 ps (mean 295.9)
     - 180.0 to 190.7 ps (mean 183.9)
   * - North row tiles' registers
     - 301.0 to 317.2 ps (mean 306.8)
     - 187.2 to 197.4 ps (mean 190.9)
   * - Top's registers
     - 288.9 to 302.1 ps (mean 294.9)
     - 171.7 to 186.8 ps (mean 177.0)
   * - Broadcast, south / north row
     - +286.5 / +346.8 ps
     - +48.7 / +47.2 ps
   * - DAC ports, south / north row
     - +358.4 / +226.7 ps
     - +43.6 / +77.3 ps

The loop keeps +119.2 ps in every tile and the port registers lie within
2.9 ps (top) and 4.9 ps (tiles) of their level's mean. Scan shift passes
through all chains, the final netlist is proved equal to release 2.1's
sources, the floorplan check has no miss, SLVT is 10.7 % over the hierarchy,
and the drop is unchanged (1.94 % VDD, 2.24 % VSS). The flow's ECO session
reads hold at FF within -0.04 to +0.19 ps of the sign-off over its 20 worst
endpoints (``make g2x4-endpoints``).

The hand-off read-back (``make g2x4-handoff-readback``) now passes every
``scan_in`` row. Its 16 slack comparisons are within 0.42 ps of the
sign-off, and one row still fails::

   eps_top   func   FF      desc_data   hold     128 ports, 226 arcs  +2.51 ps  1   FAIL
     note: eps_top func FF: desc_data[29] rise: +2.51 ps

The top's FF Liberty asks 2.51 ps more hold at ``desc_data[29]`` than its
flat paths need (the grade's worst ``desc_data`` row is 1.19 ps).

Cause of the ``desc_data[29]`` row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in one-off probe sessions on the hand-off's FF views of this layout
(the netlist, SPEF and functional SDC of ``build/handoff_2_2``, driving cells
taken off as the Liberty writer takes them, ideal input and clock slews of
0 to 20 ps); the probes are not part of make:

- The flat hold requirement of ``desc_data[29]`` rising, in OpenSTA, is set
  by the path through ``input3115``, the inverter ``_13677_``, ``AO221x1``
  ``_13678_`` (A2) and ``OR5x1`` ``_13683_`` to
  ``u_desc_fifo.change_q``. The Liberty's table lies 2.47 ps above it at
  every slew point tried (0, 5, 10 and 20 ps), so the table's shape is right
  and its level is not.
- With the inverter's arcs disabled, the view written again gives
  136.59 ps at zero slew, and OpenSTA's flat path to ``u_desc_fifo.desc_q[29]``
  gives 136.60 ps: every other path agrees.
- The layout tool's own timer, which writes the Liberty, reports the same
  flat path 2.47 ps worse than OpenSTA. Stage by stage the two agree to
  0.02 ps except at ``_13678_``: A2 falling to Y is 11.18 ps there and
  13.60 ps in OpenSTA. Both timers list the same four Liberty arcs for that
  pin (14.31 to 16.45 ps before the early derate of 0.95, whose least,
  13.60 ps, is OpenSTA's figure), so the layout tool's figure matches none
  of them.

The view thus errs on the safe side (more hold asked at one port, by less
than 2.5 ps); the sign-off and the read-back's flat sessions agree within
0.42 ps on all 16 worst slacks. A fix needs the Liberty written by OpenSTA's
own timer, which was not tried in this release. The row stands in
``signoff/pending`` (``handoff_readback_2_2``), and
``make g2x4-handoff-readback-listed`` passes only while it is the read-back's
one failure; with another row pointed at instead it fails, as it must.

DRC draws
---------

Draws of the derivative's top ran on idle cores beside this work (``make
g2x4-drc-draws``, 3 threads each, two at a time), on this layout only,
since a draw of an earlier layout counts for nothing. By the time of this
count the whole run and seeds 1 to 7 and 31 to 35 (865 to 1,008 s each,
all clean, 3.2 h of the check's time) had checked 304 of the 442 windows
(``make g2x4-drc-coverage``, which lists the 138 others). Further seeds were running.
