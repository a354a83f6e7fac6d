Top, clock trunk and trees
==========================

These runs built the clock of the top from its placed database: the trunk
in the south strip by script, the trees below its taps, the SRAM clocks and
the balance of the central region against the tiles. Four runs changed the
scripts, and a fifth on the tile's routed views confirmed them.

Trunk
-----

The trunk is a one-dimensional H-tree of LVT buffers in the fifth row of
the south strip. The root (BUFx24) stands over the ``clk`` pin at x = 254.0
um. It drives a BUFx16f at the middle of each half (112.5 and 395.5 um),
and each of these a BUFx16f at the middle of a pair of tiles, which drives
the two tile clock pins. The central region's tap (BUFx16f) stands over the
pin, under the central region. Its branch runs out along the strip and
back, through one buffer beside the root and one at the turn (141.4 um), so
that it passes as many buffers and as much wire as a tile's path.

=================  ============  ===============
Path               Wire (um)     Arrival, SS
=================  ============  ===============
Tiles 0 to 3       228.1-229.8   123.4-123.6 ps
Tiles 4 to 7       226.7-228.4   117.9-118.3 ps
Central tap        230.7         113.5 ps
=================  ============  ===============

Lengths run from buffer pin to buffer pin. Arrivals are from the routed and
extracted layout. The 5.3 ps between the two halves comes from the layers
that the router chose for the root's two arms, whose lengths agree within
0.1 um.

Trees and SRAM clocks
---------------------

The tile's routed views were not written yet for the first three runs, so
these used a copy of its placed views with a 250 ps tree at SS and the pin
load of a tree's root. Figures of those runs compare with each other only.

In the first run the tree builder got the tap, the ring clock and the
eight gated nets in one call. The gated trees came out 70 to 100 ps after
the rest, because the builder balances a tap's tree against the delay
behind a clock gate only when that delay is already built. The SRAM clock
pins, hung on the nearest leaf nets, loaded one leaf with three pins (25
fF each) and left its registers at 166 ps of slew.

::

  clk latest: u_shape_loader.load_coef[24]  464.4   (gated)
  clk earliest: u_sequencer.slot_first_lane[0][4]  351.7
  166.1 u_desc_fifo.desc_q[59]$_DFF_P_/CLK

We now build the gated nets first and the taps in a second call, and give
each SRAM a buffer of its own at its clock pins, fed from the input net of
the nearest leaf buffer. On the tile's routed views the SRAMs were then
still 20 to 38 ps late and at 70 ps of slew with the leaves' BUFx8, so the
SRAM buffers are now BUFx12f. The central branch first hung on the root's
west arm, which put the western tiles 9 ps after the eastern ones; its
first buffer now stands beside the root, which left the 5.3 ps above.

A chain of BUFx4 after the tap brings the central registers up to the
tiles' registers, whose arrival is the pin's plus the tree delay of the
tile's timing model at the pin's slew. On the routed views the tiles'
registers were at 297.4 ps and the central ones at 271.2 ps (placement
estimates), and one buffer took them to 305.4 ps.

==========================  =========  =========  =========  =========
Figure at SS                Run 1      Run 2      Run 3      Final
==========================  =========  =========  =========  =========
Top register skew (ps)      112.8      61.4       33.8       23.8
Hierarchy skew (ps)         112.8      61.4       33.8       28.4
Insertion (ps)              464.4      423.3      414.3      306.6
Port register offset (ps)   88.7       35.0       8.3        13.5
Clock pin slew (ps)         166.1      not read   not read   47.8
Ring clock skew (ps)        109.1      9.6        13.2       13.1
==========================  =========  =========  =========  =========

Runs 1 to 3 used the stand-in views and counted the SRAM clock pins among
the registers. The final column comes from the routed tile's views on the
extracted top, without the SRAMs, as sign-off counts. Insertion is the
arrival at the latest register of the whole hierarchy after the ``clk``
port, and the port register offset the largest distance of a register on a
port path from the top's mean. Sign-off read 22.7 ps of skew and 13.4 ps of
port skew at the top's registers and 27.2 ps of clock pin slew at TT, and
its clocks check passed 16 of 16 items.
