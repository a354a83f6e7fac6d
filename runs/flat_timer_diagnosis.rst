Flat timing in two timers
=========================

The layout tool's own timer read the path of tile 0 from ``tile_index_q``
into ``u_phase.setup_start_s2[34]`` about 100 ps worse than OpenSTA does, so
we ran the same flat session in both to find where they part.

All figures here come from the build and sign-off outputs of commit
f25140c (a clean clone with its own build): sign-off's final netlists of
both levels and their extracted SS parasitics, with each tile's SPEF read
once per instance. Both timers ran ``scripts/flat_timing.tcl`` as it stood
at fc133b1 (unchanged since f25140c) at SS, under the top's functional
constraints, with the environment that ``make flat-timing-SS`` passes.
OpenSTA 3.1.0 ran on one thread and the layout tool on four. Afterwards the
same session reported the path with full clock expansion, slews, loads and
fan-out, and the tile was timed alone in both timers, with ``tile_index``
free and then held by case analysis at the values that tiles 0 and 1 get.

The path in both timers
-----------------------

OpenSTA's worst path into the register launches a rising edge at ``QN``
(fan-out and load columns left out here):

.. code-block:: text

     Slew   Delay    Time   Description
    36.53    1.71  306.73 ^ g_tile[0].u_tile/tile_index_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    42.07   76.66  383.39 ^ g_tile[0].u_tile/tile_index_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    93.83   49.33  466.48 v g_tile[0].u_tile/_18055_/Y (INVx1_ASAP7_75t_SL)
    28.67   53.52  520.25 v g_tile[0].u_tile/_19892_/Y (OA332x1_ASAP7_75t_SL)
                 1152.58   data arrival time
    30.66    1.25 1267.82 ^ g_tile[0].u_tile/u_phase.setup_start_s2[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           28.59 1266.41   clock reconvergence pessimism
          -22.26 1244.15   library setup time
                   91.57   slack (MET)

The layout tool's own timer finds its worst path on the falling edge:

.. code-block:: text

     Slew   Delay    Time   Description
    36.59    1.71  306.72 ^ g_tile[0].u_tile/tile_index_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    40.00   76.10  382.82 v g_tile[0].u_tile/tile_index_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   124.73   60.39  478.75 ^ g_tile[0].u_tile/_18055_/Y (INVx1_ASAP7_75t_SL)
    31.45   54.22  533.22 ^ g_tile[0].u_tile/_19892_/Y (OA332x1_ASAP7_75t_SL)
                 1254.49   data arrival time
    30.73    1.25 1267.80 ^ g_tile[0].u_tile/u_phase.setup_start_s2[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
           28.61 1266.40   clock reconvergence pessimism
          -22.26 1244.14   library setup time
                  -10.35   slack (VIOLATED)

Everything that goes into the path agrees. Clock arrivals at launch and
capture differ by at most 0.02 ps, and so does the reconvergence credit.
Both timers apply the 5% derates in the same way (every cell delay is 1.05
times its table value). Both read the same parasitics on every net of the
path (for example 2.343 fF of wire on ``_09826_``) and report the same 153
drivers without parasitics, none of which has a load. Both link the
tile's cells flat, so neither times a tile from a Liberty view. The three
tie cells of tile 0 hold the ``D`` pins of ``tile_index_q[2:0]`` at 0 in
both, and neither carries a constant through a register. OpenSTA's reading
of the falling launch matches the layout tool's up to ``_18055_/Y`` (60.39
ps, 124.8 ps of slew).

Where they part
---------------

They part at ``_19892_`` (OA332x1). Its inputs A2, A3, B2, B3 and C1 all
come from ``tile_index_q[0]`` and ``tile_index_q[1]``. OpenSTA reads A3
rising to Y in 40.83 ps, the table value of 38.89 ps with the derate. The
layout tool's timer adds 12.75 ps before derate, because it takes the
inputs of that gate to switch together (a multiple-input switching term).
In the tile alone with the index held at 000, it adds such a term at 15
stages of the path, 7 to 8.4 ps at most full adders of the carry chain
behind ``setup_start_s2`` and 16.9 ps at ``_19968_``, which comes to 114.6
ps along the falling launch. The same edges without the term give 104.2 ps of slack, so the
falling launch becomes the worst path only through the term.

The term follows the values that the tie cells give ``tile_index``, alone
and flat alike:

=====================================  =======  ====================  ===================
Slack at SS (ps)                       OpenSTA  Layout tool's timer   Same, without term
=====================================  =======  ====================  ===================
Tile alone, ``tile_index`` free         +91.57   +91.30                +91.49
Tile alone, held at 000 (tile 0)        +91.57   -10.35                +91.49
Tile alone, held at 001 (tile 1)        +91.57   +80.42                +91.49
Flat, tile 0                            +91.57   -10.35                +91.49
Flat, tile 1                            +91.57   +80.42                +91.49
=====================================  =======  ====================  ===================

So the gap lies between tied and free index bits rather than between flat
and alone, and it is 101.7 ps in this build. OpenSTA's figure does not move
with the ties.

Cause and conclusion
--------------------

The layout tool's own timer models inputs of a gate that switch together,
and it sizes that term by the constants that the tie cells put on the
inputs of the ``tile_index_q`` registers. Those registers load a constant
and never switch after reset, so the extra delay describes an event that
cannot happen, and the timer's figure is pessimistic. Our session is the
same in both timers and is not the cause, so nothing was changed in
``scripts/flat_timing.tcl`` or ``flow/checks.mk``. With the model switched
off, the layout tool's timer agrees with OpenSTA within 0.1 ps on every
setup figure of the flat run:

===============================  =======  ====================  ===================
Flat figure at SS                OpenSTA  Layout tool's timer   Same, without term
===============================  =======  ====================  ===================
Worst setup slack (ps)           +39.8    -10.3 (tile 0)        +39.7
Accumulator loop, each tile      +76.7    +71.6                 +76.7
Worst hold slack (ps)            +14.1    +15.2                 +15.6
Insertion max (ps)               298.6    298.6                 298.6
Skew (ps)                        22.7     22.7                  22.7
Port register offset (ps)        13.4     13.4                  13.4
===============================  =======  ====================  ===================

The term also costs every tile's accumulator loop 5.1 ps. OpenSTA has no
such model, and the flat-timing check stays on it. The layout tool's own
messages and the setting that switches the model off are kept in "Tools",
section "Flat timing in the layout tool".

Other differences seen
----------------------

The worst hold path runs from ``desc_data[31]`` into
``u_desc_fifo.previous_shape[2]``, and the timers read it 1.2 ps apart.
The port budgets take a register at the mean clock arrival as reference,
and each timer got a different one (``g_tile[7]`` ``coef_q[59]`` in OpenSTA,
``g_tile[0]`` ``result[14]`` in the layout tool's timer). Both sit at 286.0
ps midway, but their early arrivals are 1.5 ps apart. The register's hold
time also differs by 0.4 ps on a slew 1.6 ps apart. We did not look further
into this.

A first copy of the session that read the constraints right after the
parasitics got the port budgets without a reference register, so the
input ports' hold paths read about 250 ps short in both timers. The
script's own session, which looks up the registers before it reads the
constraints, gets them with one.

Not checked here: the FF corner in the layout tool's timer, the tiles'
hold paths, and the earlier build in which the gap was first seen as 98 ps.
