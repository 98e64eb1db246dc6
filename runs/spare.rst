Spare-cell layout runs
======================

The spare-cell layout (``oct_processor_spare``) was built from commit 53565a5
on, in ``build/oct_processor_spare``, with four threads for the layout tool.
These runs decided the pass-through placement, the clear's route, the spare
grid, the decap and the clock gates. Each figure below is from the run named
beside it, at ss unless a corner is named.

Pass-through and the clear's route (spare-1)
--------------------------------------------

The pass-through groups are found from the port list and fixed beside their
pins before global placement. The first placement (commit 53565a5) put all 81
members of each group within 64.3 um of the west die edge and 32.5 um of the
east one::

    passthrough: west group 81 registers and gates, 4 clear gates, within 64.3 um of the west die edge
    passthrough: east group 81 registers and gates, 4 clear gates, within 32.5 um of the east die edge

The clear's chain was first laid from the port buffer after port buffering, and
stopped: timing-driven placement had already put an inverter pair on
``dma_rst_n``, so the port buffer drove a single inverter and nothing in the
east half. The chain is now laid right after scan stitching, before
timing-driven placement, from the pin itself. Five ``buf_12`` repeaters at
536 um carry the clear from x 1 to 3,216 um, and the inverter of the clear
that fed ``stage_valid``, ``stage_last`` and ``dma_out_last`` was copied for
its one east load::

    clear: u_passthrough\/_029_ copied to clear_east_inverter_1 for 1 east loads
    clear: 5 repeaters (sky130_fd_sc_hd__buf_12) at 536 um pitch from x 1 to 3216 um, 4 east loads
    ports dma_rst_n setup 0.356 hold 1.558

At placement, with ideal clocks, ``dma_rst_n`` kept +0.356 ns of its 5.5 ns
input budget. The routed figures are in the table of section Final layout.

Spare grid (spare-1)
--------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Grid points kept
     - Modules
     - Registers beyond 250 um
     - Worst distance
   * - points inside a keep-out moved up to half a pitch
     - 101
     - 101
     - not checked
     - not checked
   * - moved up to an eighth of a pitch, laid after the first global placement, cover at 230 um
     - 54
     - 87
     - 48 to 52 for each kind
     - 396.2 um
   * - laid after timing-driven placement, cover at 240 um, a second cover after repair
     - 54
     - 81
     - 1 or 2 for each kind
     - 335.1 um
   * - and a third cover after legalization, each kind measured at its cell
     - 54
     - 87
     - none
     - 237.4 um

A grid point is dropped unless it lies within an eighth of a pitch of a macro
keep-out's edge, which leaves 54 modules over the rows. Moving points up to
half a pitch kept 101, far more than the plan's 65. Registers that timing-driven
placement, repair and legalization moved after the spares were laid were the
ones left beyond the reach, one of them (``u_resampler/table_word[2]``) moved
into the channel between the resampling table and the dispersion table, 335 um
from the nearest module. The spares are now laid after timing-driven
placement and joined to the chain of their nearest register, and the cover
runs again after repair and after legalization. The floorplan check then
passed with every core_clk register within 237.4 um of a spare of each kind::

    check: 87 spare modules, 87 spare flops, 8984 core_clk registers within 237.4 um of a spare of each kind (limit 250 um)

The reach, not the grid, sets the count: 87 modules of ten cells, 870 cells,
about 1.8% of the placed cells against the plan's 1.5%.

Decap (spare-2)
---------------

The first route stage filled the gaps with decap cells by filler placement,
which stopped on the first gap that no decap size fills::

    [ERROR DPL-0002] Could not fill gap of 5 sites (2.30x2.72 um) at (1456.82, 10.88) um between input8409 and TAP_TAPCELL_ROW_0_104

The route stage now fills each gap of three sites or more with the largest
decap cells that fit, keeps one site beside tie cells and ``and2_0``, and
leaves one or two sites for plain fill after routing. It placed 270,178 decap
cells over 3.26 mm2, after the last repair and before detailed routing, and
detailed routing then ended with no antenna violation and no router marker.

Clock gates and the latest pin (spare-3 and spare-4)
----------------------------------------------------

With every gate aiming at 1.275 to 1.315 ns, the tree stage put the latest
core_clk pin at 3.493 ns on global routes, and the routed layout's trunk report
failed::

    core_clk       9091    3.141    3.509    3.369    0.368  <-- out of range
    core_clk     u_resampler/u_resample_table/u_macro/clk1                    spare_36_9_sdfrtp_1/CLK
    Limits at ss_100C_1v60, func mode: FAIL, 1 out of range: core_clk insertion 3.509 ns

The latest pins were spare flops in the magnitude region. That region's gate
stood at its west edge (x 1,908 um), and its tree, out to x 3,137 um with the
spares among its sinks, stood 2.16 ns below the gate, about 0.3 ns deeper than
the other regions' trees. The gate moved to the median of its pins (x 2,677 um)
gave a 0.04 ns shallower tree but 0.08 ns more trunk, 3.520 ns on global
routes, and was dropped. Two copies of the magnitude gate, each at the centre of
its share of the pins, as the FFT gate's four copies are, gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Magnitude gate
     - Gate pins on global routes
     - Latest core_clk pin, tree stage
   * - spare-3, one gate
     - 1.298 ns
     - 1.259 to 1.545 ns
     - 3.493 ns
   * - spare-4, two copies
     - 1.673 and 1.295 ns
     - 1.277 to 1.673 ns
     - 3.27 ns

Layout of spare-4 and sign-off run 10
-------------------------------------

spare-4 (commit 4855452) is the layout that sign-off run 10 rebuilt from a
clean checkout with the same final DEF (SHA-256 4bdf9069...), netlist
(9b3e72ff...) and GDS (digest without write times acb05201...). Its trunk
report at ss::

    group          pins   gate earliest   latest     mean     skew
    resampler      1214  1.339    2.923    3.215    3.157    0.292
    fft            1993  1.440    3.093    3.146    3.125    0.052
    fft_1           366  1.584    3.088    3.287    3.241    0.198
    fft_2          1131  1.473    3.038    3.209    3.193    0.170
    fft_3          2787  1.312    2.940    3.152    3.036    0.212
    magnitude       474  1.690    2.918    3.213    3.182    0.295
    magnitude_1     259  1.294    3.156    3.194    3.165    0.038
    estimator       482  1.273    3.172    3.188    3.182    0.016
    ungated         385      -    3.218    3.250    3.237    0.032
    core_clk       9091    2.918    3.287    3.127    0.369
    fab_clk         152    2.430    2.583    2.512    0.152
    fab_clk west stage 2.539 ns, east stage 2.485 ns, each 0.027 ns from their mean
    Limits at ss_100C_1v60, func mode: PASS

Every gate and copy lands between 1.273 and 1.690 ns, inside the 1.25 to
1.75 ns target, and the latest core_clk pin at 3.287 ns, inside the 3.45 ns
target. The spare flops stand behind the regional gates as the gated-share
check counts them::

    gate_share: 87 spare flops counted above (19 resampler, 43 fft, 19 magnitude, 2 estimator, 4 ungated)
    gate_share: 8686 of 9071 flops gated, 95.8% (at least 85% required)

DMA port slacks of the flat design (``make port-slack``), release 1.2's from
sign-off run 9's ECO database:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.2, setup at ss
     - spare-4, setup at ss
     - Release 1.2, hold at ff
     - spare-4, hold at ff
   * - ``dma_in_*``
     - +1.861 ns
     - +2.049 ns
     - +0.091 ns
     - +0.158 ns
   * - ``dma_credit_in``
     - +1.909 ns
     - +2.634 ns
     - +0.466 ns
     - +0.131 ns
   * - ``dma_rst_n``
     - +1.966 ns
     - +0.536 ns
     - +0.307 ns
     - +0.346 ns
   * - ``dma_out_*``
     - +1.637 ns
     - +3.515 ns
     - +0.637 ns
     - +0.173 ns
   * - ``dma_credit_out``
     - +2.579 ns
     - +3.851 ns
     - +0.535 ns
     - +0.227 ns

The clear keeps +0.536 ns at ss over about 3.2 mm, on the repeater chain, and
did not need the east group moved west. The route stage placed 270,093 decap
cells (3.26 mm2) before detailed routing, which ended with no router marker
and no antenna violation.

Layout of sign-off run 11 (spare-5)
-----------------------------------

Sign-off run 10 failed the spare-4 layout on one mcon spacing between the two
inputs of one spare xor2 on the same tie net (``runs/signoff-10.rst``). Commit
a57ba02 ties the inputs of each spare gate to the low and the high net in turn.
That moves the spare nets, so improvement and legalization placed a few cells
differently, and the trees came out 0.17 ns later. Sign-off run 11 built this
layout from a clean checkout (final DEF ce4665f6..., netlist f0863f87..., GDS
digest b5860f8b...), and the same figures come from a copy of that build::

    group          pins   gate earliest   latest     mean     skew
    resampler      1214  1.338    3.143    3.430    3.371    0.287
    fft            1993  1.434    3.284    3.399    3.368    0.115
    fft_1           366  1.563    3.251    3.460    3.414    0.209
    fft_2          1131  1.472    3.173    3.330    3.309    0.156
    fft_3          2787  1.311    3.258    3.344    3.275    0.086
    magnitude       474  1.686    3.195    3.434    3.403    0.239
    magnitude_1     259  1.295    3.340    3.376    3.359    0.036
    estimator       482  1.275    3.328    3.348    3.339    0.020
    ungated         385      -    3.291    3.323    3.301    0.032
    core_clk       9091    3.143    3.460    3.331    0.317
    fab_clk         152    2.468    2.620    2.546    0.152
    fab_clk west stage 2.575 ns, east stage 2.517 ns, each 0.029 ns from their mean
    Limits at ss_100C_1v60, func mode: PASS
    check: 87 spare modules, 87 spare flops, 8984 core_clk registers within 238.2 um of a spare of each kind (limit 250 um)
    route: 270169 decap cells, 3257612 um2

The gates stay inside their 1.25 to 1.75 ns target (1.275 to 1.686 ns). The
latest core_clk pin, under ``fft_1``, sees 3.460 ns, inside the 3.5 ns limit
and 10 ps over the 3.45 ns target, because that copy's tree stood 0.19 ns deeper
on this placement than on spare-4's. DMA port slacks of this layout, beside
spare-4's:

.. list-table::
   :header-rows: 1

   * - Ports
     - spare-4, setup at ss
     - spare-5, setup at ss
     - spare-4, hold at ff
     - spare-5, hold at ff
   * - ``dma_in_*``
     - +2.049 ns
     - +2.227 ns
     - +0.158 ns
     - +0.111 ns
   * - ``dma_credit_in``
     - +2.634 ns
     - +2.580 ns
     - +0.131 ns
     - +0.105 ns
   * - ``dma_rst_n``
     - +0.536 ns
     - +0.504 ns
     - +0.346 ns
     - +0.285 ns
   * - ``dma_out_*``
     - +3.515 ns
     - +3.552 ns
     - +0.173 ns
     - +0.191 ns
   * - ``dma_credit_out``
     - +3.851 ns
     - +3.627 ns
     - +0.227 ns
     - +0.203 ns

Idle power and the pass-through's scan order (spare-6)
------------------------------------------------------

Sign-off run 11's layout missed the idle power limit at ss (15.04%). To find
what draws in both windows, the idle window's activity of that run was read
into a power session at ss with the extracted parasitics, and the power of
every instance was reported (``report_power -instances``, a one-off analysis
outside the flow). The same was done on the ECO database of sign-off run 10,
and the cells were sorted by what they serve. Idle power at ss, in mW:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.2
     - Run 11's spare layout
     - Difference
   * - repair buffers on the pass-through's data and credit nets
     - 2.342 (573 cells)
     - 2.914 (1,009 cells)
     - +0.572
   * - fab_clk tree
     - 0.318 (15 cells)
     - 0.631 (30 cells)
     - +0.312
   * - core_clk trunk
     - 1.154 (40 cells)
     - 1.266 (46 cells)
     - +0.112
   * - every other cell, the SRAMs' leakage included
     - 6.794
     - 6.863
     - +0.069
   * - all cells but decap, taps and fill
     - 10.608
     - 11.674
     - +1.066

The pass-through's nets, from the stage registers' outputs through their
repair buffers, held 305 mm of wire and 51.4 pF on run 11's layout. Data stage
one's 74 outputs ran 3.27 mm each at the median, near the 3.2 mm between the
groups, with the bits at the height of the two middle SRAMs routed round them.
But eight outputs of data stage two, in the east group, ran 3.3 to 4.1 mm
each, although their own loads, the output ports, stand beside them. They were
the scan chain: the single fab_clk chain was turned in 40 um bands across both
groups, so it crossed the die at every band, and every crossing from the east
group hung the wire to the next west register on a data output that switches
with the DMA traffic, in the idle window as in the full one.

The chain of a clock named in ``scan_crossing_clocks`` (the spare layout sets
``fab_clk``; the release settings leave it empty) now walks the east group
upwards in bands, crosses once and walks the west group downwards. It crosses
from the east register whose output already runs to the west group, credit
stage one, to the west register nearest that output's west load::

    scan: the fab_clk chain crosses once, from u_passthrough/stage_credit\[1\]$_SDFF_PP0_ to u_passthrough/dma_credit_out\[1\]$_SDFF_PP0_, 9.7 um from a functional load
    scan chain 15 on fab_clk    152 flops, ends on u_passthrough/stage_data\[3\]$_DFFE_PP_

The chain keeps its 152 registers, and only its order changes. The
development build of commit 3e91fd7 (spare-6) gave the figures below. Sign-off
run 12 rebuilt it from a clean checkout with the same final DEF (18ca2902...)
and netlist (0eee8b10...), and its checks gave the same idle power, trunk and
gated-share figures (``runs/signoff-12.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - spare-5 (run 11)
     - spare-6
   * - pass-through nets, wire and capacitance
     - 305 mm, 51.4 pF
     - 270 mm, 45.0 pF
   * - idle power of their repair buffers at ss
     - 2.914 mW (1,009 cells)
     - 2.588 mW (936 cells)
   * - idle power at ss (``make check-power``)
     - 11.564 of 76.9 mW, 15.0% (15.04%)
     - 11.164 of 77.9 mW, 14.3%
   * - idle power at tt
     - 13.564 of 95.9 mW, 14.1%
     - 13.164 of 96.9 mW, 13.6%
   * - latest core_clk pin at ss
     - 3.460 ns (``fft_1``)
     - 3.341 ns (``fft_1``)
   * - gates and copies at ss
     - 1.275 to 1.686 ns
     - 1.299 to 1.688 ns
   * - core_clk skew at ss
     - 0.317 ns
     - 0.411 ns
   * - fab_clk mean at ss and ff, groups from their mean
     - 2.546 and 0.980 ns, 0.029 ns
     - 2.673 and 1.033 ns, 0.036 ns
   * - spare modules, reach
     - 87, 238.2 um
     - 92, 237.0 um
   * - decap
     - 270,169 cells, 3.26 mm2
     - 269,293 cells, 3.25 mm2
   * - gated flops
     - 95.8% (8,686 of 9,071)
     - 95.8% (8,691 of 9,076)

The full-load figure rose by 1.0 mW at ss on the new placement while the idle
one fell by 0.40 mW, so the share fell by 0.7 points. The idle power check
prints the power report's totals, which carry three significant figures.
The flow's own timing of spare-6 at ss: core_clk setup +0.738 ns, fab_clk
setup +0.545 ns, and hold at ff +0.097 ns worst (core_clk). DMA port slacks
(``make port-slack``):

.. list-table::
   :header-rows: 1

   * - Ports
     - spare-5, setup at ss
     - spare-6, setup at ss
     - spare-5, hold at ff
     - spare-6, hold at ff
   * - ``dma_in_*``
     - +2.227 ns
     - +1.909 ns
     - +0.111 ns
     - +0.145 ns
   * - ``dma_credit_in``
     - +2.580 ns
     - +2.545 ns
     - +0.105 ns
     - +0.104 ns
   * - ``dma_rst_n``
     - +0.504 ns
     - +0.540 ns
     - +0.285 ns
     - +0.323 ns
   * - ``dma_out_*``
     - +3.552 ns
     - +3.741 ns
     - +0.191 ns
     - +0.177 ns
   * - ``dma_credit_out``
     - +3.627 ns
     - +4.011 ns
     - +0.203 ns
     - +0.192 ns

``runs/spare.png`` shows the layout of spare-6 and sign-off run 12, and
``runs/spare-modules.png`` its placement with every spare cell (green), the
pass-through groups (olive, at the west and east edges) and the clear's
repeaters (red) marked over the floorplan.

.. image:: spare.png
   :width: 480

.. image:: spare-modules.png
   :width: 480

Release builds unchanged (rebuild-1)
------------------------------------

Commit 407effe holds every new setting, off in release 1.1's settings. A clean
checkout of it built release 1.1, the ECO and the grade (``make -j3 gds
eco-gds fast-gds``, 00:18 to 00:32), and each final DEF and netlist is
byte-identical to sign-off run 9's. The GDS files differ only in their write
times, so they are compared by a digest that leaves the BGNLIB and BGNSTR
dates out (``scripts/gds_digest.py``)::

    ba24f80e35d8746e...  oct_processor/results/6_final.def
    eaab54d81e8fe77e...  oct_processor/results/6_final.v
    4b81003d5d5dd3ce...  oct_processor/results/6_final.gds (digest)
    b1b4e56d173595fe...  oct_processor_eco/results/6_final.def
    10c9174eab1b7939...  oct_processor_eco/results/6_final.v
    5312a625981cf071...  oct_processor_eco/results/6_final.gds (digest)
    a9367e162a5812cd...  oct_processor_fast/results/6_final.def
    d1a5d7cbef261158...  oct_processor_fast/results/6_final.v
    d04d5d8b45fc115b...  oct_processor_fast/results/6_final.gds (digest)

Sign-off run 10 rebuilt all three again from commit 4855452, after the gate
copies became a setting, with the same nine figures. The digest tells a changed layout apart: a copy of
release 1.1's GDS with one coordinate of its first boundary moved by one
database unit gives ed702f245b22cfb1... against the original's
4b81003d5d5dd3ce....
