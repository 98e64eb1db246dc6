Size: choice of RESAMPLE_TAPS
=============================

The first full synthesis of the RTL at the planned four resampler taps gave
42,921 cells, against about 39,000 in the plan. The FFT alone came to 19,566
cells (plan 16,000), because its two table multipliers and two constant W16
multipliers take about 9,600 cells and the flop delays of 32 to 1 another
2,016 flops. The resampler's tap count is the one parameter that the
specification lets move the size, so the flow was run to placement at 2, 3 and
4 taps from the same commit (6fd55cf), each in its own build folder.

.. list-table::
   :header-rows: 1

   * - Taps
     - Synthesized cells
     - Resampler cells
     - Placed cells (no taps)
     - Core (um)
     - core_clk WNS, ideal clocks (ns)
   * - 4
     - 42,921
     - 7,921
     - 47,013
     - 3,246.7 x 2,029.1
     - +0.507
   * - 3
     - 39,416
     - 4,775
     - 43,768
     - 3,228.7 x 2,018.2
     - +0.424
   * - 2
     - 38,319
     - 3,725
     - 42,518
     - 3,220.9 x 2,012.8
     - +0.616

Placed cells include the scan enable tree and the repair buffers of
placement, not yet the clock trees. Two taps come nearest to 39,000 placed
cells, so ``RESAMPLE_TAPS`` is set to 2, which is linear interpolation between
the two samples about each position, within the accepted range of 2 to 6. The
test cases were regenerated for two taps. The utilization at the floorplan was
46.0% in every run.

Not checked in these runs: clock trees, routing, hold at the fast corner.
