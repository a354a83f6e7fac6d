Size and the number of segments
===============================

The requirements plan about 206,000 placed cells (24,000 in each tile and
14,000 at the top) and let the number of segments per shape, ``SEGMENTS`` in
the package, move between 6 and 8 to come nearest to that figure. We counted
cells at the first synthesis and after placement, with ``SEGMENTS`` at 8.

==========================  ==============  ==============  ================
Level                       Synthesized     Placed          Routed
==========================  ==============  ==============  ================
``eps_tile`` (one)          11,405          12,013          13,197
``eps_tile`` (eight)        91,240          96,104          105,576
``eps_top`` (own cells)     7,838           11,669          see top record
Whole block                 99,078          107,773
==========================  ==============  ==============  ================

Synthesized counts come from the synthesis reports (``make synth-tile`` and
``make synth-top``, the top without its 8 tile boxes and 5 SRAMs). Placed
counts are from ``3_place`` of each level and include taps, the scan swap,
repair buffers and, at the top, the broadcast repeaters in the north strip.
The routed tile count is from its first routed layout (record
``eps_tile_routed_1``).

The block comes out at about half of the planned size. Each tile holds 3,529
flip-flops, close to the plan's 3,300, but the logic between them is smaller
than the estimate: the four multipliers of a lane are narrow (16, 17 and 18
by 12 bits for Horner, 15 by 19 bits for the interpolation) and the bank
multiplexers are 16 to 1 over 64 bits. Eight segments is the largest value
the requirements accept, so ``SEGMENTS`` stays at 8, which is nearest to the
plan. No logic was added to reach a size.
