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

Mutants that survive, and why the runs cannot see them (the ring framing run
gained a check after the freeze that now catches a seventh, a result slot's
status taken on the wrong byte):

* Top, a clock gate's test enable held at 1 in the ring node: the register
  bank copies the request within about 4 ns of its rise, and the gated
  command registers change only when the next frame's bytes arrive, at least
  40 ns later, so the extra loads never reach the copy.
* Top, a bit of the scan write guard's count: the sample reset also sets the
  guard, and after any reset the register bank needs four cycles before it
  can ask for a table write, so one cycle of guard blocks the same writes as
  three. The case the guard exists for, a capture with scrambled state, needs
  stitched chains, which the RTL does not have; the final netlist's scan
  guard run covers it.
* Top, the ring node's active slot toggled while its handshake is idle: the
  next start reloads it before any use.
* Tile, the sign term of the end-of-edge detect: the loop register is never
  negative once an edge has loaded it.
* Tile, the load valid register held through reset: the top's loader is reset
  one cycle earlier, so the input is already 0.
* Tile, the current bank loaded every cycle: the top changes the edge's bank
  only with an issue, which the sign-off tool itself proves equivalent at the
  top.

Counter wrap at 2^48 cycles is not reachable in a short run. The model's
tests cover the modulo compare.
