RTL freeze
==========

The RTL is frozen at commit ``c935bf4`` (the ring node's framing fix), with
the outline written into the specification (section Sizes and margins,
Outline): tile die 53.568 x 75.6 um, central region 62.208 x 84.24 um, die
508.032 x 84.24 um (42,796.6 um2, 6.03:1).

At the freeze both levels had a routed, filled GDS and a whole sign-off run,
the testbench covered 99.0 % of the RTL's lines and 99.1 % of its branches,
and mutants were caught at 28 of 30 and 18 of 20 in control logic. From here
CI runs coverage with the testbench and mutants. A later RTL change needs a
reason from a report, a review finding or a failing test, and reopens the
whole sign-off of both levels.

Known weaknesses that the freeze leaves as they are:

* Two mutants survive the top's draw. One holds the test enable of a clock
  gate at 1, which only gates a clock less often. The other inverts a bit of
  the scan write guard's count, which the testbench cannot reach at the ports
  in RTL, because for about two ring cycles after a reset release the ring
  side still answers RESET, so no ring write meets the guard.
* In the tile's draw, three control mutants survive (a stuck sign term of the
  end-of-edge detect, a load valid bit held through reset, and the current
  bank register loaded every cycle); each changes nothing that the runs can
  see, and we have not proved them equivalent.
* Counter wrap at 2^48 cycles is not reachable in a short run. The model's
  tests cover the modulo compare.
