Clock runs 5: core_clk insertion below 3.5 ns
=============================================

After run 4 the one open target was the core_clk insertion delay: the latest
register saw 3.538 ns at ss against 3.5 ns. Every region is balanced up to the
FFT region's mean, so the FFT tree below its gate sets the figure. These runs
took the trunk stage of run 4's placement (commit a68d161) or of run 3's, and
ran the tree, routing and fill stages and the trunk report at ss (extracted,
func mode). Figures at the tree stage are on global routes.

What differed in the 3.461 ns attempt
-------------------------------------

The earlier 3.461 ns came from an older placement (before the port buffers,
the 0.5 ns SRAM input slew and the capture storage gate), whose magnitude
region was narrower. The five-setting loop that followed timed each trial on
whatever wire estimate the trial before it had left, so its ranking was not
comparable between trials, and the FFT tree below its gate was 2.07 ns on
average then against 2.21 ns in run 3.

Attempt 1: a designed sub-trunk below the FFT gate
--------------------------------------------------

A balanced tree of strong cells from the FFT gate to the centres of the FFT's
clusters of clock pins, with the tree builder below each tap, on run 3's
placement (tree-stage figures):

.. list-table::
   :header-rows: 1

   * - Structure
     - FFT pins (ns)
     - Same setting, no sub-trunk (ns)
   * - clkinv_16 binary tree to 8 taps
     - 3.309 to 3.880, mean 3.552
     - 3.537 to 3.766, mean 3.604
   * - the same, taps at the branch midpoints, mixed inverter list
     - 3.275 to 3.797, mean 3.519
     - 3.361 to 3.549, mean 3.416
   * - clkbuf_16 root and 4 x 4 clkbuf_16 to 16 taps, double width and spacing
     - 3.727 to 4.545 (tap inputs at 2.80 to 2.93)
     -
   * - 32 taps
     - 3.465 to 3.997
     -
   * - one clkbuf_16 beside the gate
     - 3.517 to 3.735, mean 3.602
     - mean 3.416

Each designed level cost 0.25 to 0.6 ns at ss, more than the levels of the
builder's own tree that it replaced. The double-width rule changed the root's
arrival by 0.02 ns, because the wire's capacitance, not its resistance,
decides at these lengths. The sub-trunk is not built.

Attempt 2: one tree setting and SRAM clock chains
-------------------------------------------------

The old macro hang put a clkinv_16 beside the leaf drivers on the net above
them, which made the registers below about 0.1 ns late (FFT registers 3.438 ns
without the hang, about 3.54 ns with it). Each SRAM clock pin now gets a short
inverter chain fed two or three levels above the nearest leaf, delayed to its
region's register mean. With one setting (clkinv_16 and clkbuf_16 at 36 sinks)
set on the placement estimate, run 3's placement reached 3.481 ns with every
other limit met. The same script on run 4's placement gave 3.764 ns (run
flow-5): the FFT region's mean moved from 3.394 to 3.675 ns.

Attempt 3: the setting on the present placement
-----------------------------------------------

With the chains of attempt 2, three settings were taken through routing on
run 4's placement:

.. list-table::
   :header-rows: 1

   * - Setting
     - FFT registers (ns)
     - core_clk latest (ns)
     - Skew (ns)
   * - clkinv_8 and clkinv_16, 30 sinks (kept)
     - 3.276 to 3.516, mean 3.403
     - 3.516
     - 0.349
   * - the same, 800 um between buffers
     - 3.338 to 3.593, mean 3.464
     - 3.593
     - 0.407
   * - clkinv_16 and clkbuf_16, 30 sinks
     - 3.384 to 3.653, mean 3.577
     - 3.653
     - 0.385
   * - clkinv_16 and clkbuf_16, 36 sinks (attempt 2)
     - 3.620 to 3.742, mean 3.675
     - 3.764
     - 0.304

The kept setting builds the FFT region with mostly clkinv_8 leaf drivers under
five clkinv_16 levels. Gates stand at 1.232 to 1.304 ns and the region means
within 0.029 ns.

Further tries on the kept setting
---------------------------------

The latest registers hang on one subtree (``clkbuf_4_9_0__371_`` and the two
nets below it), whose leaf drivers see their input 0.08 ns after their peers'
(0.035 ns of it in the subtree's own stage and 0.02 to 0.025 ns a level above
and below). Three ideas were tried at the tree stage and taken back:

- A lower aim for the gates (1.195 to 1.235 ns on global routes): the gate's
  delay search took another cell and distance and put the FFT gate at 1.227 ns
  against 1.214 ns, later instead of earlier.
- The latest leaf hung on its parent's input net through a clkinv_4 beside its
  driver: the extra wire on that net, which feeds the whole late subtree, moved
  the FFT region's latest register from 3.533 to 3.583 ns.
- The nets above the latest register split, half of each net's loads moved to
  a copy of its driver: 3.533 ns became 3.576 ns at the leaf net and 3.613 ns a
  level above, because the copy loads the net above it.

Result
------

The flow keeps attempt 3's setting with the SRAM chains (commit eb4e238). The
latest core_clk register lands at 3.516 ns, 0.016 ns over the limit, with
skew, gate windows and region means within their limits. The target stays
open in ``signoff/pending``.
