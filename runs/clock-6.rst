Clock runs 6: the FFT region's gate in copies
==============================================

Release 1.0 missed one target. The latest core_clk register saw 3.514 ns at ss
against 3.5 ns, and the FFT region set that figure. The runs 5 had worked below
the FFT gate and on the tree setting. These runs changed the structure above
it. Each took the placement of sign-off run 5 (commit c5a6d3e, unchanged since)
and ran the trunk and tree stages. Figures at the tree stage are on global
routes at ss.

The tree below the FFT gate in run 5
------------------------------------

The trunk reached the FFT gate at about 0.98 ns, so a clkbuf_2 and a clkbuf_8
were put ahead of it to lift it to 1.24 ns. The gate itself took 0.46 ns. Below
it, one tree reached all 6,234 clock pins, from the south row's SRAMs to the
north row's, through six inverter levels:

.. list-table::
   :header-rows: 1

   * - Level below the gate
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 (leaf drivers)
   * - Tree cells
     - 1
     - 2
     - 6
     - 17
     - 51
     - 379

The latest register (``u_fft/u_stage4/read_capture[27]``, at x 1,862 um and y
1,425 um, between the island SRAMs and the north row) saw its clock 1.83 ns
after the gate's output. The resampler and magnitude regions, with 1,193 and
714 clock pins over similar spans, took 1.46 ns below their gates.

Attempt 4a: the one gate at the centre of its clock pins
--------------------------------------------------------

The FFT gate was moved to the centre of the middle 90% of its clock pins (x
1,758 um, y 923 um) and fed from the trunk line by a clkbuf_16 branch. It then
needed only a clkbuf_2 to reach 1.218 ns. The tree builder, however, built a
tree with one level more (a clkinv_8 and a clkinv_16 ahead of the first split),
and the region came out later:

.. list-table::
   :header-rows: 1

   * - FFT gate
     - Gate (ns)
     - FFT pins (ns)
     - FFT mean (ns)
   * - on the trunk line, run 5
     - 1.240
     - 3.301 to 3.533
     - 3.437
   * - at the centre of its pins
     - 1.247
     - 3.366 to 3.709
     - 3.486

The region's pins lie mostly south of the island SRAMs (median y 664 um), so
the centre of their span is not the centre of their mass, and the span, not
the distance to the gate, set the depth.

Attempt 4b: four copies of the gate
-----------------------------------

The trunk stage groups the FFT region's clock pins into four by location
(k-means, seeded from the mean and then from the farthest pin, so that the
groups repeat) and places a copy of the gate cell at each group's centre, fed
through its own clkbuf_16 branch from the trunk line. Every copy takes the
original's GATE and SCE nets. The trunk reached every copy at 1.25 to 1.31 ns
with at most one clkbuf_2 ahead of it. Before balancing, the groups came out
as follows:

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Pins
     - Levels
     - Insertion, tree builder's wait (ns)
     - Insertion, no wait (ns)
   * - ``fft`` (``u_cell``)
     - 1,705, 521
     - 1,722
     - 5
     - 3.055 to 3.111
     - 2.890 to 2.945
   * - ``fft_1``
     - 1,259, 1,397
     - 1,156
     - 5
     - 2.851 to 3.045
     - 2.851 to 3.043
   * - ``fft_2``
     - 1,322, 716
     - 1,531
     - 6
     - 2.860 to 2.912
     - 2.859 to 2.911
   * - ``fft_3``
     - 2,265, 709
     - 1,825
     - 5
     - 3.006 to 3.089
     - 3.003 to 3.087

With four trees in one region, the tree builder delayed one of them by
0.235 ns to spare hold buffers between trees (its message CTS-0957). The tree
stage balances every group to the deepest group's mean with its own delay
cells, so that wait only made the FFT groups later, and it was turned off.
The balanced groups then stood at 3.00 to 3.33 ns, with the resampler region
deepest.

Routed result
-------------

The run without the builder's wait was taken through routing and the final
stage, and the trunk report was read at ss, extracted, in both modes:

::

    group          pins   gate earliest   latest     mean     skew
    resampler      1193  1.325    3.050    3.320    3.283    0.270
    fft            1722  1.255    3.221    3.288    3.243    0.068
    fft_1          1156  1.245    3.041    3.254    3.202    0.214
    fft_2          1531  1.312    3.214    3.262    3.236    0.048
    fft_3          1825  1.267    3.208    3.292    3.257    0.084
    magnitude       714  1.228    2.994    3.214    3.194    0.220
    estimator       480  1.300    3.212    3.247    3.227    0.035
    ungated         347      -    3.275    3.300    3.292    0.025
    Group means spread 0.097 ns
    core_clk       8968    2.994    3.320    3.242    0.326

The gating slack of the FFT enable at the four copies was +7.080 to +7.149 ns
in the func mode and +34.240 to +34.309 ns in the shift mode, with hold at
+3.638 to +3.757 ns. Routing ended with no overflow and no net over the
antenna ratio.

.. list-table::
   :header-rows: 1

   * - Figure at ss, extracted
     - Run 5
     - Four copies
   * - core_clk latest
     - 3.514 ns
     - 3.320 ns
   * - core_clk skew
     - 0.346 ns
     - 0.326 ns
   * - gate clock pins
     - 1.229 to 1.302 ns
     - 1.228 to 1.325 ns
   * - FFT enable gating slack, func
     - +6.502 ns (one gate)
     - +7.080 ns (worst copy)

No register stood over the aim of 3.45 ns, so no clock ECO stage on the
routed database was needed or written.

Before the copies were built, the sign-off command's equivalence and structure
checks were run on a scratch copy of run 5's final layout in which a script had
added one copy of the FFT gate, driving half of the region's tree. Both passed:
the netlist with the copy was proved equal to the synthesized one. The whole sign-off of the copies
is sign-off run 6.

Not checked here
----------------

These runs judged only the trunk and tree figures and the trunk report. Timing,
DRC, LVS, antennas and the other checks of the copies come from sign-off run 6.
