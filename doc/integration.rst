Integration notes
=================

These are the rules that the chip must keep around each bcfe slice. The
block's own constraints assume them.

Clocks
------

- ``core_clk`` and ``axi_clk`` must come from one source, with ``axi_clk`` at
  half the rate and its rising edges on rising edges of ``core_clk``.
- The skew between the two clock ports, as delivered by the chip's clock
  tree, must stay within 100 ps at every corner. The register crossing
  between them has no synchronizers, and the block's constraints add these
  100 ps to the setup and hold uncertainty of every crossing path in both
  directions. Chip timing with the block's Liberty view does not see these
  paths, so this bound is the only check on them.
- ``jtag_tck`` is asynchronous to both.
- In scan shift the tester drives all three clock ports at 25 MHz.

Resets
------

- The slice's three DMA channels (events, jobs, results) must be reset
  together with ``core_rst_n``. A core reset alone cuts any job or result in
  flight, and the block cannot find a job boundary in the middle of the job
  stream.
- Minimum reset lengths are in the interface specification. After
  ``core_rst_n`` is released the block drops samples for 512 cycles while it
  clears the channel state.

TAP
---

- ``jtag_tdo`` changes on the falling edge of TCK. The chip must retime the
  block's TDO on the falling edge of TCK, as a chip-level TAP that selects
  among block TDOs does. The block's 25 ns output budget is timed from one
  falling edge to the next.
- TMS must be held at 1 across the release of ``jtag_trst_n``.

Power
-----

- The chip's TopMetal2 mesh feeds the block at six taps per rail, three on
  the north edge and three on the south edge, at the block's TopMetal1
  supply pins.
- The static drop allowed inside the block is 2% per rail at 1.25 times the
  sustained workload's power. The chip's own drop to the taps comes on top
  and is the chip's budget.

Scan
----

- A capture cycle pulses ``core_clk`` and ``axi_clk`` together, at their
  functional rates. ``jtag_tck`` is pulsed only in shift and in capture
  cycles of its own, with the other two clocks held low. The MBIST run bit
  and status cross between TCK and ``core_clk`` through synchronizers, and
  the block's shift-mode constraints leave their first stages untimed for
  hold on the strength of this rule.
- The eight ``scan_in`` pins feed the spreader and the eight ``scan_out`` pins
  come from the compactor. Both are active only while ``scan_en`` is high. A
  pattern takes at most 256 shift cycles.
- The chain order and the spreader and compactor equations are delivered
  with the netlist.
