=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. R1 to R9
are the faults they showed. C1 to C4 came from a second reading of the plan
against the requirements, in the same way, when the
architecture changed later. L1 to L8 came from reading the signed-off
layouts, their reports and the documents. The fixes are part of the
specification "Edge pulse synthesizer: the design" and of "EPS interface".
The last column names the testbench runs and flow runs that cover each case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Edge A (shape 1) issues at cycle 1000 with nothing queued, and B (shape 2)
       is accepted at 1988 to start at 2000. The loader had waited for the
       previous issue, long past, so B played a stale bank without an error.
       After reset, a first edge of shape 0 kept a bank that was never loaded.
     - high
     - Banks carry valid bits that reset clears. The first descriptor after
       reset is always a shape change. The loader starts when the previous
       change has retired and the entry is usable, two cycles after acceptance.
     - loader_window, transitions, vectors
   * - R2
     - Z (shape 1, bank 0) still ramps in cycle 100, A (shape 2) starts there at
       offset 8 and B (shape 3, bank 0) at 112. Breakpoints of shape 3 reached
       bank 0 while Z's last lanes read it, and breakpoints and 8 segments took
       9 cycles.
     - high
     - Breakpoints travel with segment 0. The specification states the write
       window at the tile port, first word no earlier than e_k + 4 and last no
       later than e_(k+1) + 3.
     - transitions, loader_window, vectors
   * - R3
     - ``rst_n`` falls just before an edge while descriptors stream. The link
       accepts a descriptor that the reset then discards, and an asynchronous
       release starts the channels' counters one cycle apart.
     - high
     - Both resets are synchronous. ``rst_n`` comes from one synchronizer
       shared with the other channels and the sender, is registered once for
       the top and once more in every tile, and has the link's 0.5 ns budget.
       ``desc_ready`` is low from the cycle after ``rst_n`` is sampled low.
     - reset_sample, reset_ring
   * - R4
     - A one-cycle reset during a ramp (D = 2^24) left samples in the lane
       pipeline that reached ``dac_data`` for 11 cycles after release.
     - medium
     - A reset of any length flushes the pipeline. ``dac_data`` is zero from
       the second edge after reset is seen until the first edge after reset
       arrives.
     - reset_sample (RTL and netlist)
   * - R5
     - A ring write waits behind a load, and a ring reset then clears the ring
       side's address and data, so the sample side writes zero to word 0.
     - medium
     - The sample side copies address and data when it sees the request and
       completes the write. After a ring reset the node parses nothing until
       the next frame start.
     - reset_ring, ring_access
   * - R6
     - The kit's simulation models of the 256x64 and 32x46 SRAMs store the OR
       of the old and new word, and the register file model has single-port
       pins.
     - medium
     - The project has its own models with plain writes, two ports for the
       register file and unknown data on a read that is not enabled.
     - table_rewrite, workload on the netlist
   * - R7
     - A (16 samples, shape 1) starts at 100 and B (shape 2) at 101. No design
       with one loader at 8 cycles a shape can follow a change on every cycle.
     - medium
     - The input rule is stated with its reason (successive shape changes 12
       cycles apart, and 12 cycles of lead for a change). The sequencer sets
       SPACING or LEAD and the edge still issues on time.
     - errors, loader_window
   * - R8
     - 10.9 mW of SRAM in the central region gives about 5 % drop at the top
       against the top's share.
     - high
     - The share is 0.5 % in a tile and 2.5 % at the top. Feed points lie
       along the M9 straps under each pad, and the straps are wider over the
       central region.
     - IR drop at both levels in the first full flow run
   * - R9
     - 3,300 scan flip-flops a tile leave less than an inverter's area for each
       other cell at 0.08 um2 a cell, and the register files stacked over the
       256x64 SRAM need 76 um in a region 68 um tall.
     - medium
     - Size at 0.12 um2 a cell (die about 561 x 94 um) and place the 256x64
       SRAM beside the register files.
     - first synthesis and floorplan
   * - C1
     - A starts at cycle 100 with s = 0, f = 512 and D = 2^28, B at 101 with the
       same offset and fraction, on a linear full-scale shape. Sample 1616 is
       A's last, but B took lane 0 of cycle 101 with a negative phase.
     - high
     - Ownership starts at s_first = s + (f != 0), so an owned lane never has a
       negative phase and sample 1616 stays with A.
     - transitions, vectors
   * - C2
     - The plan let an edge keep its predecessor's bank only if that bank was
       valid and tagged with its shape. While the change's load ran the bank
       was not valid yet, so a same-shape edge right after the change counted
       as a new change and took the other bank.
     - high
     - The bank is assigned at acceptance in stream order and travels with
       the descriptor.
     - loader_window, vectors
   * - C3
     - A (shape 1) starts at 100, A' (shape 1) at 111 and B (shape 2) at 112.
       The loader waited for the previous edge, A', to issue before loading B,
       although the other bank had been free since 104, so B played the wrong
       shape.
     - high
     - A load starts when the previous change retires. The input rule
       restricts only the spacing of successive shape changes.
     - loader_window, transitions, vectors
   * - C4
     - Scan shift leaves arbitrary values in the ring and loader flip-flops,
       and the first clocks after shift wrote them into the shape tables.
     - high
     - A write guard of non-scan flip-flops blocks table writes while
       ``scan_en`` is high and for three cycles after it falls, and both
       resets are held low from before ``scan_en`` falls until both domains are
       cleared.
     - scan_guard, on the RTL and on the final netlist with its chains
       shifting
   * - L1
     - The layout tool's own timer read tile 0's path from ``tile_index_q[0]``
       into ``setup_start_s2[34]`` at -10.4 ps at SS flat, where OpenSTA reads
       +91.6 ps. It adds delay for gate inputs that it takes to switch
       together and sizes it by the constants tied to ``tile_index``.
     - low
     - No change to the design or the session. Flat timing stays on OpenSTA,
       and with that term off the two timers agree within 0.1 ps.
     - ``make flat-timing-SS``, run record "Flat timing in two timers"
   * - L2
     - The routed utilization (tile 63.3 %, central region 56.8 %) stood above
       the 58 % and 52 % targets, and no document said at which stage the
       targets hold.
     - low
     - The specification, section Outline, says that the targets size the
       outline at synthesis and that the floorplan check holds the placed
       layout within 5 points, and gives the figure at each stage.
     - ``make check-floorplan-tile``, ``check-floorplan-top`` (CI)
   * - L3
     - The README's targets table named runs but no commit, so a figure could
       not be traced to the build that gave it.
     - low
     - Every figure in the README, and its status line, names the commit
       whose build gave it.
     - README, release record
   * - L4
     - The top's LEF had no supply pins and no obstructions on M8 and M9, so
       the chip would see the supply mesh as free routing space and have
       nothing to connect the block's supplies to.
     - high
     - The hand-off LEF has VDD and VSS pins on the M9 straps under each
       supply pad and obstructions on M1 to M9 that leave only those pins
       open.
     - ``make handoff-readback``, ``handoff-readback-bad``, run record
       "Hand-off views read back"
   * - L5
     - The SDC of the views was a copy of the constraints, which load the
       sign-off command's procedures by an absolute path of the build
       machine, so the chip could not read it.
     - medium
     - The hand-off SDC is written from the final timing session with every
       reference pin resolved and the comments kept, and a fresh session
       must read the same worst slacks from it.
     - ``make handoff``, ``handoff-bad``
   * - L6
     - The flow's extraction reads the tile's worst setup 6.6 ps worse than
       the sign-off's extraction with the same rule file, so views written
       on it do not match the sign-off within 1 ps.
     - low
     - The hand-off carries the sign-off's extraction as SPEF, and the top's
       hand-off Liberty is written on it. The tile's views stay as the top
       was built and signed off with them, on the more pessimistic reading.
     - ``make handoff-readback``
   * - L7
     - The specification put the tile's ``scan_in`` and ``scan_out`` on the
       west and east edges, where the layout has them on the north edge.
     - low
     - The specification, section Floorplan, now gives the layout's places.
     - LEF read-back, pins by edge
   * - L8
     - The top's M5 supply straps end 23 nm past its north and south edges,
       where they enclose the vias onto the rails on those edges, while the
       LEF's size and obstructions stop at the edge.
     - low
     - No change, since the rows and the outline are frozen. The integration
       notes ask the chip to keep its M5 shapes that far from those edges.
     - hand-off GDS, integration notes
