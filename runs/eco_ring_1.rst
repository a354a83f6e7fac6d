Release 1.1 ECO
===============

Release 1.0.1 answers a ring access from the one before it when an access
waits past the ring node's 15-cycle time-out (design review L14). The
testbench run ``ring_timeout`` holds a read behind 40 dropped shape changes:
on the released RTL the read is answered BUSY, and the write behind it is
answered OK and not done (``make eco-tests-released``)::

   ring_timeout: held read status 02 data 0000000000000000, write status 00, word read back 0000000000000000 with status 00
   ring_timeout: FAIL write answered OK, but the word reads back as 0000000000000000 with status 00
   ERROR 4930.4 ns: write answered OK but not done
   BENCH FAIL

Release 1.1 brings the handshake to its documented behaviour (specification,
section Ring handshake; review cases E1 to E3) and takes the change into the
routed top of 1.0.1 as an ECO. The RTL and testbench changes are patches in
``eco/ring_handshake``, which make applies to a copy under
``build/eco_ring/source``. ``rtl/`` and ``tb/`` are as released, and the lock
passes. The figures below come from the build of commit ``735508f`` on this
machine. The release build in a fresh clone is recorded in "Release 1.1".

Patch
-----

The patched RTL was synthesized with the frozen script and settings of the
top (7,890 cells against 7,805, 2,165 registers in both). ``make eco-ring``
then ran on a copy of the released top's routed stage before fill
(``5_3_eco``), after its DEF matched the committed fingerprint
(``make eco-start``). Of 7,044 endpoints of the top, the comparison of fan-in
cones between the released and the patched netlist found 19 changed, all in
the ring node and the register bank, four new registers and four removed.
The patch stage copied the changed cones and swept what then drove nothing::

   cells           added removed
   logic              75     68
   buffers             0     13
   flip-flops          4      4
   total              79     85
   endpoints compared 7044, unchanged 7025, changed 19
   registers new 4, removed 4

``busy`` and ``in_reset`` went into scan chain 2 and the second stage of
``u_sample_busy_sync`` into chain 4, which closed over the three gaps that
``timer[3:0]`` left. The netlist of that stage was proved equal to the
patched RTL before placement (``make eco-ring-equiv-scan``, 2,717 compare
points, 20 s). The 79 new cells were placed legally with every start cell
locked, at most 16.5 um from the centroid of their pins, and no start cell
moved. Incremental routing rerouted 156 nets with 0 router violations and 0
antenna nets. Nothing missed timing, so the repair step had nothing to do.

The first pass had the new scan flip-flops' enables on the ``scan_en`` port
net, beside the start's buffered enable tree. The sign-off's timing and
layout checks passed on that layout, but the hand-off read-back did not: the top's shift view read the ``scan_en`` setup
arcs 2.27 ps (SS) and 2.86 ps (FF) away from the flat netlist, past its
2 ps. Each new scan flip-flop now takes the enable net of the nearest start
scan flip-flop (``net112`` for all three), and the read-back passes.

Sign-off
--------

``signoff run signoff/eps_top_ring_eco.toml --record`` gave SIGNOFF PASS, 30
checks passed, in 17 minutes. Its ``[frozen]`` table against the start::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 85 changes
   ports, pins, pin_order, outline, placement: 0 changes each
   listed: 0 frozen.except names that match no change

.. list-table:: Plan and result
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - Goal
     - Result
   * - Cells added
     - 79
     - at most 100
     - 79
   * - Cells removed
     - 85
     - at most 100
     - 85
   * - Cells moved
     - 0
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
     - 0
   * - Nets rerouted (sign-off's count, neighbours included)
     - about 160 to 320
     - at most 400
     - 283

.. list-table:: Before and after (sign-off; 1.0.1 from its release record)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0.1 top
     - ECO'd top
   * - Setup, functional, SS
     - +75.1 ps
     - +74.7 ps
   * - Hold, functional, FF
     - +5.4 ps
     - +5.7 ps
   * - Setup, shift, SS
     - +0.81 ns
     - +0.75 ns
   * - Static IR drop, VDD
     - 2.18 %
     - 2.18 %
   * - Power on the workload
     - 70.71 mW
     - 70.71 mW

The crossings check found the two new synchronizers (``u_reg_bank.busy`` and
``u_reg_bank.in_reset``, one crossing each). In the whole run's mutant draw,
two survivors lie in the changed modules: 103 makes ``active_slot`` toggle
while the node is idle and not starting, which no port sees, because
``start`` reloads it before any use; 113 sends the bank from TABLE_DATA to
WAIT_RELEASE for one cycle instead of IDLE after a request seen to fall, in
which cycle ``acknowledge``, ``busy`` and ``in_reset`` are 0 as in the
design and the synchronized request cannot yet be high. No formal proof of
either was run.

DRC windows of the change
-------------------------

33 windows of the sign-off's 51 x 9 grid hold a new cell or new wiring. The
whole run's draw checked 27 of them, ``--seed 1`` 29 and ``--seed 2`` 26,
and the three together every one (``make eco-drc-windows``). The new cells
lie in c25r5 to c25r7, and the last windows to be covered were c26r8, c39r8
(seed 2) and c41r8, c43r8 (the whole run's draw), on the north strip where
the scan and clock nets were rerouted. All three draws passed with no marker
in a judged rule.

Equivalence
-----------

``make equiv-eco`` proves the ECO'd top's final netlist equal to the patched
RTL (tiles and SRAMs as boxes, 2,717 compare points). ``make equiv-eco-bad``
runs the released top's final netlist against the patched RTL: it fails with
``ring_out_data[0]`` in frame 59, an output of the ring node, and the checker
reports that first difference only.

Tiles
-----

The tiles were not touched. The tile's final DEF matches the fingerprint of
release 1.0.1 (``make eco-tile-unchanged``), and KLayout's layout comparison
finds the tile's GDS of this build equal to the one of the 1.0.1 release
build. The two files differ only in the date in their header.

Not checked
-----------

* No formal proof that mutants 103 and 113 change no port behaviour.
* DRC outside the windows of the three draws.
* The patch script's solver path ran on this change only. The repair path of
  the timing stage did not run here, because nothing missed.
* Capture in test mode, as for 1.0.1.
