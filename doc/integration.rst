Integration notes
=================

``oct_processor`` is delivered to the chip top as a hard block, flat in
sky130hd, with ten SRAM macros inside, four asynchronous clocks and its own
power grid up to met5. The ports, registers and behaviour are in the
Shuffleboard-OCT interface document, and the design itself in the
Shuffleboard-OCT specification. The figures below come from the ECO database of
release 1.2, built from commit a432de9 in sign-off run 7 and rebuilt unchanged
from commits b3543d4 and cc886ae in sign-off runs 8 and 9, unless another run
is named. Release 1.2 differs from release 1.1 only inside the block (section
Views). Release 1.3 adds the 95.2 MHz grade, whose figures come from its
layout of sign-off run 8, rebuilt unchanged in sign-off run 9 (section
95.2 MHz grade).

Release 1.8
-----------

This checkout builds release 1.8 (``oct_processor``), whose figures come from
sign-off run 21 (commit 962c178). The sections below give release 1.2's
figures where they name no other release; release 1.8 keeps the outline, pin
placement, power grid and clock structure of the spare-cell layout's scripts,
with the resampler region's gate as two copies, and differs at the block's edge
from release 1.2 in the digitizer's budget, which counts from the dig_clk pin
(section Port budgets), and in the reset behaviour of section Resets. Its ports
and outline are release 1.6's; the figures below are its own.

.. list-table::
   :header-rows: 1

   * - Figure (release 1.8, run 21)
     - ss_100C_1v60
     - ff_n40C_1v95
   * - Mean clock arrival at the registers: core_clk, dig_clk, apb_clk, fab_clk
     - 3.176, 2.341, 1.111, 2.599 ns
     - 1.213, 0.907, 0.443, 1.019 ns
   * - Digitizer inputs from the dig_clk pin, 0.0 to 7.0 ns (setup / hold slack)
     - +5.414 / +1.612 ns
     - +7.589 / +0.418 ns
   * - DMA inputs, outputs and ``dma_rst_n`` (setup slack)
     - +1.756, +3.725, +0.423 ns
     - +3.451, +4.696, +2.932 ns
   * - Timing model against the flat design, worst interface
     - within 0.05 ns optimistic, digitizer within 0.002 ns
     -

The testbench's workload run marks a full-load window from 418,795 to
517,099 ns and an idle window between sweeps, with RUN set, from 571,235 to
669,539 ns. The standard cells draw 11.264 mW idle against 76.9 mW at full load
at ss (14.6%) and 13.364 against 95.9 mW at tt (13.9%). The static IR drop is
1.06% (19.0 mV) with 5 mW per SRAM, an estimate on the SRAMs' typical views.

Outline
-------

The outline is frozen. The die measures 3,242.76 x 2,035.52 um and the core
3,222.76 x 2,015.52 um, with a 10 um margin on every side. The die's lower-left
corner stands at (0.12, 0.88) um from the block's origin, so the LEF gives
``SIZE 3242.88 BY 2036.4``. All coordinates below are from that origin.

The LEF obstructs every layer from li1 to met4 over the whole die, so the top
routes nothing there over the block. met5 is left free, because the block's
supply straps on it are its power pins. The ten SRAM macros stand in rows along the
north and south core edges and in two islands above the middle of the block.

Pins
----

Pins stand on met3 on the west and east edges and on met2 on the north and
south edges. Each side's pins are spread evenly over the span below. The exact
place of every pin is in the LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span (um)
     - Ports
   * - West
     - met3
     - y 547.26 to 1,489.74
     - ``dig_clk``, ``dig_rst_n``, ``dig_sweep_start``, ``dig_data``, ``fab_clk``, ``dma_rst_n``, ``dma_in_*``, ``dma_credit_out`` (105 pins)
   * - East
     - met3
     - y 546.58 to 1,490.42
     - ``axis_*``, ``dma_out_*``, ``dma_credit_in`` (112 pins)
   * - North
     - met2
     - x 1,349.53 to 1,638.87
     - ``apb_clk``, ``apb_rst_n`` and the other ``apb_*`` ports (88 pins)
   * - South
     - met2
     - x 1,554.23 to 1,844.03
     - ``core_clk`` at x 1,621.85, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (36 pins)

The west and east spans lie between the macro rows, the north span over the
channel left in the north row for the APB, and the south span around the
channel that carries the core_clk trunk north. Place the digitizer and the DMA
source west of the block, the AXI4-Stream and DMA sinks east of it, the APB
host north and the clock and reset sources south.

Power
-----

The supply pins ``VPWR`` and ``VGND`` are the block's met5 straps. Each is
3.2 um wide and runs across the whole die, and there is one strap of each net
every 120 um, the two nets 60 um apart. Each strap is a pin over its length and
has a 1.6 um tab at the west and the east die edge. Inside, met1 rails of
0.48 um are tied to vertical met4 straps of 1.6 um every 100 um, and the met5
straps land on the met4 rings of the SRAMs.

The kit has no layer above met5, so your grid joins the straps on met5 itself.
Bring ``VPWR`` and ``VGND`` to every strap tab on both the west and the east
edge. The block's grid is sized for this feed from both edges, and a strap of
your own laid over the length of a block strap of the same net only lowers the
drop. Keep your own met5 signals clear of the block's straps.

Static IR drop
--------------

The limit is 3% of 1.8 V (54 mV) on each rail, from the chip's supply to every
cell. The block takes its own share, from its strap tabs to its cells, and its
grid is sized for half of the limit (27 mV, 1.5%) at 100 mW. For each rail, add
the drop of your grid from the supply to the block's strap tabs, at the block's
current, to the block's 27 mV, and keep the sum within 54 mV. The ground rail
is counted the same way, as a rise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Drop
   * - Budget inside the block
     - 27 mV (1.5%)
   * - Grid estimate, fed from both edges, 100 mW
     - 11.9 mV (0.66%)
   * - Sign-off, fed at both ends of every full-length met5 strap, 186.1 mW at tt (estimate)
     - 19.7 mV (1.10%), worst rail

The grid estimate is the hand calculation of the drop along the met5 straps and
between the met4 straps. The sign-off figure comes from its static analysis,
with every strap fed 1 um inside the west and east die edges, where your grid
joins it. It is an estimate, because the SRAMs' power comes from their
typical-only views (89.4 of the 186.1 mW).

Clocks
------

The four clocks are asynchronous to each other. No port path crosses clocks, so
you can declare them as asynchronous clock groups at the top. Each clock enters
at the edge of its interface, and its tree is balanced inside the block.

core_clk runs from its south pin up a trunk to four regional clock gates and
the ungated branch. The FFT region's gate stands as four copies, each at the
centre of a quarter of the region's registers, all driven by the same enable,
and since release 1.7 the magnitude and resampler regions' gates as two each.
Every flop and SRAM clock pin must see at most 3.5 ns from the pin at ss, with
0.6 ns of skew. The other three clocks are held to 0.8 ns of skew, and
fab_clk's two stage groups to within 0.3 ns of their mean. The trunk report
gives each clock's spread at ss and ff. Balance your neighbours to the
mean arrival at the block's registers, from which the port budgets count.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Pins at ss: earliest, latest, mean (ns)
     - Pins at ff: earliest, latest, mean (ns)
   * - core_clk
     - 12.0
     - 2.994, 3.366, 3.246
     - 1.103, 1.292, 1.228
   * - dig_clk
     - 16.0
     - 2.429, 2.598, 2.578
     - 0.927, 1.011, 1.002
   * - apb_clk
     - 20.0
     - 0.991, 1.007, 1.001
     - 0.397, 0.405, 0.402
   * - fab_clk
     - 10.0
     - 1.495, 1.762, 1.599
     - 0.554, 0.662, 0.597

These are the trunk report's figures, extracted at each corner's RC rules with
the constraints' derates. core_clk's latest pin, a CUT_COUNT register of
release 1.2, sees 3.366 ns at ss, within the 3.5 ns limit, with 0.372 ns of
skew (release 1.1: 3.320 and 0.326 ns). The clock pins of the regional gates and
the FFT gate's copies see 1.228 to 1.325 ns at ss and 0.454 to 0.502 ns at ff.

Crossings
---------

Every crossing between clocks is inside the block and is synchronized there.
Each crossing path is bounded at 12.0 ns without clock latency, and its hold
check is dropped. fab_clk has no crossing.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Capture buffer write pointer
     - dig_clk
     - core_clk
     - Gray code, two-flop synchronizer
   * - Capture buffer read pointer
     - core_clk
     - dig_clk
     - Gray code, two-flop synchronizer
   * - Capture buffer words
     - dig_clk
     - core_clk
     - qualified by the synchronized write pointer
   * - Capture arm and read-side reset state
     - core_clk
     - dig_clk
     - levels, two-flop synchronizer
   * - CAPTURE_SPAN
     - core_clk
     - dig_clk
     - static, written only while ``STATUS.IDLE`` is 1
   * - Posted write buffer pointers
     - apb_clk and core_clk
     - each other
     - Gray code, two-flop synchronizers
   * - Posted write buffer entries
     - apb_clk
     - core_clk
     - qualified by the synchronized write pointer
   * - Request toggle and held request
     - apb_clk
     - core_clk
     - toggle through a two-flop synchronizer, held words qualified by it
   * - Acknowledge toggle and response
     - core_clk
     - apb_clk
     - toggle through a two-flop synchronizer, response qualified by it
   * - Interrupt level
     - core_clk
     - apb_clk
     - level, two-flop synchronizer

Resets
------

core_rst_n, dig_rst_n and apb_rst_n are asynchronous and active low. Each
asserts at once, without a clock, in the logic of its own clock and is released
through two flops of that clock. The other clocks see it as a level through
synchronizers, so every clock must run for a reset to take effect. They may be asserted alone, together or in any order, and together they
act as the union of their effects. dma_rst_n is synchronous to fab_clk.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 80 ns
     - every core_clk register, both sides of the capture buffer and of the APB bridge
   * - ``dig_rst_n``
     - 64 ns
     - both sides of the capture buffer
   * - ``apb_rst_n``
     - 80 ns
     - the APB state machine and both sides of the bridge
   * - ``dma_rst_n``
     - one fab_clk edge
     - both valid stages and both credit stages of the pass-through

At power-up, hold all four low while the clocks start, then release them. An
APB access ends with ``apb_pslverr`` while apb_clk sees core_rst_n low, from
at most three apb_clk cycles after it falls, and ``apb_pready`` stays low for
two apb_clk cycles after apb_rst_n rises. The SRAM tables keep their contents through every reset, and their
contents after power-up are undefined, so load them after the first reset.

Port budgets
------------

The budgets are the delays taken outside the block, and the minimum delay is 0
for every port. The digitizer's count from dig_clk at its pin, because dig_clk
arrives with the digitizer's data: its inputs may change from 0 to 7.0 ns after
the dig_clk edge at the pin, and the block's own dig_clk insertion is inside the
block's budget. The other budgets count from the mean clock arrival at the
block's registers. The block is timed with each input driven by a
``sky130_fd_sc_hd__buf_4``, each clock by a ``sky130_fd_sc_hd__clkbuf_8`` and
each output driving 20 fF. The hand-off SDC files leave the driving cells out,
so that your own drivers count. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps, with 5% OCV derates.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Inputs (ns)
     - Outputs (ns)
   * - Digitizer (``dig_data``, ``dig_sweep_start``), from dig_clk at its pin
     - dig_clk, 16.0 ns
     - 7.0
     -
   * - AXI4-Stream
     - core_clk, 12.0 ns
     - 6.0 (``axis_tready``)
     - 5.4
   * - APB
     - apb_clk, 20.0 ns
     - 9.0
     - 10.0
   * - DMA pass-through and ``dma_rst_n``
     - fab_clk, 10.0 ns
     - 5.5
     - 4.5
   * - Scan (``scan_in``, ``scan_out``)
     - each chain's clock
     - 30% of the period
     - 30% of the period

In the shift mode every clock runs at 40 ns and the functional ports keep the
budgets above. The hand-off SDC files time the digitizer from the dig_clk pin
and find the other mean arrivals with the sign-off command's helper
(``at_mean_arrival``), a copy of which is written beside them.
A top-level timing session that can't read it can fix each clock's latency to
the mean arrivals above instead.

DMA pass-through
----------------

The pass-through has two fab_clk stages each way. Stage one registers
``dma_in_data``, ``dma_in_strb``, ``dma_in_valid`` and ``dma_in_last``, and
stage two registers stage one and drives the ``dma_out_`` ports. The 2-bit
credit runs the other way, from ``dma_credit_in`` through two stages to
``dma_credit_out``. Both directions take exactly two fab_clk cycles. fab_clk
enters at the west edge, and its tree holds both stage groups within 0.3 ns of
their mean (1.581 ns west and 1.616 ns east at ss).

The plan puts stage one beside the west pins and stage two beside the east
pins, but the placer puts both data stages in the middle of the block: in
release 1.2 stage one stands at x = 550 to 931 um and stage two at x = 895 to
1,319 um, and in the 95.2 MHz grade at x = 1,199 to 1,408 um and 1,226 to
1,804 um. Each port path therefore carries up to about 2 mm of buffered wire
inside the block. The budgets are met with it (DMA inputs +1.861 ns and
outputs +1.637 ns at ss in release 1.2, +1.801 ns and +1.320 ns in the grade),
and the model includes it.
The spare-cell layout puts both groups beside their pins (section Spare-cell
layout).

Views
-----

The views of release 1.2 come from the ECO database. ``make eco-handoff``
writes them into ``build/oct_processor_eco/handoff/``, with the trunk report
beside them, and the hold record stands in
``build/oct_processor_eco/reports/hold.rpt``. ``make handoff`` still writes the
views of release 1.1 into ``build/oct_processor/handoff/``.

Release 1.2 differs from release 1.1 only inside the block. The ports, pin
shapes and places, outline, supply straps, SDC and the place of every cell of
release 1.1 are unchanged, and the LEF and the SDC of both modes are the same
files as in release 1.1. The ECO adds 316 cells (the CUT_COUNT register,
IRQ bit 3, their read-back and two resampler registers, with repair buffers)
around the control unit and the resampler, 36 of them registers on existing
clock leaves and scan chains. The GDS, netlists, SPEF and Liberty models therefore change. The
register map gains CUT_COUNT and IRQ bit 3 (Shuffleboard-OCT interface, section
Line cuts), and ID is unchanged.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - GDS
     - ``oct_processor.gds``
     - layout with the SRAM and cell layouts merged
   * - LEF
     - ``oct_processor.lef``
     - abstract with the pins, the met5 supply straps and obstructions on li1 to met4
   * - Liberty
     - ``oct_processor_ss_100C_1v60.lib``, ``oct_processor_tt_025C_1v80.lib``, ``oct_processor_ff_n40C_1v95.lib``
     - timing model per corner, each written with that corner alone, with arcs through the SRAMs that are estimates at ss and ff
   * - Netlist
     - ``oct_processor.v``
     - routed netlist with scan, without supply pins
   * - Netlist with supply pins
     - ``oct_processor_power.v``
     - the same netlist with ``VPWR`` and ``VGND`` on every cell, for LVS and power analysis
   * - SPEF
     - ``oct_processor_ss_100C_1v60.spef``, ``oct_processor_tt_025C_1v80.spef``, ``oct_processor_ff_n40C_1v95.spef``
     - parasitics at maximum, nominal and minimum RC
   * - SDC
     - ``oct_processor.func.sdc``, ``oct_processor.shift.sdc``
     - constraints of both modes, each with the scan port and crossing constraints inlined and without the driving cells
   * - Trunk report
     - ``oct_processor_clock_trunk.rpt``
     - each gate's and gate copy's arrival, the insertion and skew of every clock and of the core_clk group below each gate, and each regional enable's clock-gating slack at every gate, at ss and ff in both modes

Timing model accuracy
---------------------

``make handoff-model-check`` times the ports of the flat routed design
(netlist, ss SPEF and the func constraints) and of the ss model alone under the
same port constraints, with the 5% cell derates put on the model instance. On
the release 1.2 views it gave these worst slacks (ns), read again after sign-off
run 8 with release 1.2's own model (runs 7 and 8 had read release 1.1's model
there, see ``runs/signoff-8.rst``; sign-off run 9 read release 1.2's own and
passed):

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - Flat
     - Model
     - Model minus flat
   * - Digitizer inputs
     - setup, hold
     - 7.166, 0.336
     - 7.168, 0.334
     - +0.002, -0.002
   * - AXI4-Stream input
     - setup, hold
     - 1.632, 0.856
     - 1.632, 0.856
     - 0.000, 0.000
   * - AXI4-Stream outputs
     - setup, hold
     - 1.833, 0.944
     - 1.793, 0.908
     - -0.040, -0.036
   * - APB inputs
     - setup, hold
     - 6.221, 0.705
     - 6.219, 0.705
     - -0.002, 0.000
   * - APB outputs
     - setup, hold
     - 7.382, 0.900
     - 7.323, 0.844
     - -0.059, -0.055
   * - DMA inputs
     - setup, hold
     - 1.861, 0.440
     - 1.864, 0.438
     - +0.003, -0.002
   * - DMA outputs
     - setup, hold
     - 1.637, 1.633
     - 1.572, 1.573
     - -0.066, -0.060
   * - Scan inputs
     - setup, hold
     - 4.690, 0.451
     - 4.656, 0.451
     - -0.034, +0.001
   * - Scan outputs
     - setup, hold
     - 2.877, 1.790
     - 2.838, 1.753
     - -0.040, -0.036
   * - Resets
     - recovery
     - 6.827
     - 8.110
     - +1.283

The inputs agree within 3 ps. The outputs read up to 0.07 ns pessimistic in
the model, because the flat design takes clock reconvergence credit where a
port's register shares clock buffers with the reference register. The resets
read 1.3 ns optimistic, because their 12 ns bound ignores clock latency, which
a model arc counts. Time the resets on the flat netlist, or take 1.3 ns off
their model slack. The model has no derate of its own on its delay arcs, so
put your 5% cell derates on the block's instance.

Idle power
----------

The testbench's workload run marks a full-load window (418,795 to 517,099 ns)
and an idle window after the last drain (593,066 to 691,370 ns), with the same
DMA traffic in both. ``make check-power`` takes the activity of each window
from a simulation of the routed netlist and computes the standard-cell power at
ss and at tt, each with its own Liberty and SPEF. The specification's targets
stand at ss, where the idle figure is 10.26 mW against 75.90 mW at full load,
13.5%. At tt it is 12.16 mW against 93.90 mW, 13.0%. Both are within the 15%
limit. The sign-off's full-load power of the same run, SRAMs included, is
185.9 mW at tt (an estimate, SRAM power from the typical views).

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 12
on core_clk, 13 on dig_clk, 14 on apb_clk and 15 on fab_clk. In the shift mode
hold ``scan_en`` and ``scan_mode`` at 1 and run every clock at 40 ns.
``scan_en`` opens every clock gate, and ``scan_mode`` holds every asynchronous
reset inactive. In the application tie both low.

95.2 MHz grade
--------------

The 95.2 MHz grade (``oct_processor_fast``) is the release 1.2 function laid
out anew for core_clk at 10.5 ns. Its footprint is release 1.2's: the outline,
every pin's shape, layer and place, the supply straps and the obstructions of
its LEF are the same (``make fast-footprint`` compares the abstracts), and the
cell of its Liberty models has the same name and pins. A chip can therefore take
either view without a change to the top's floorplan or routing. The grade
differs in timing only.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - 95.2 MHz grade
   * - core_clk period, setup uncertainty (3%)
     - 12.0 ns, 0.36 ns
     - 10.5 ns, 0.315 ns
   * - Crossing bound (every ``set_max_delay`` across clocks)
     - 12.0 ns
     - 10.5 ns, the shorter period of the two clocks of every crossing
   * - Port budgets
     - as in section Port budgets
     - the same, in ns (the AXI4-Stream outputs 5.4 ns, ``axis_tready`` 6.0 ns)
   * - Throughput at most, one line per 1,024 cycles
     - 81.4 kHz
     - 93.0 kHz (93.17 kHz measured by the testbench workload)
   * - Resampling table at the maximum rate
     - 1.5 samples a cycle, last point within 1,536 samples
     - 1.3125 samples a cycle, last point within 1,344 samples
   * - Pipeline busy with 50 kHz sweeps
     - about 60%
     - about 54%

Every other rule of this document holds for the grade. Note that the grade
can't keep up with a source whose sweeps come faster than one per 1,024 of its
cycles (672 dig_clk words), and that a table written for release 1.2's maximum
rate reaches beyond the grade's sweep, which cuts every line. Use the grade's
table rule of the interface document.

``make fast-handoff`` writes the grade's views into
``build/oct_processor_fast/handoff/``, with the same file names and uses as in
section Views, except that the SDC files are ``oct_processor_fast.func.sdc``
and ``oct_processor_fast.shift.sdc``. ``make signoff`` adds the trunk report
(``oct_processor_clock_trunk.rpt``) and the hold record
(``oct_processor_hold.rpt``). The clock arrivals of the grade at its registers,
from its trunk report, are below. Balance your core_clk to 3.258 ns at ss and
1.233 ns at ff.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Pins at ss: earliest, latest, mean (ns)
     - Pins at ff: earliest, latest, mean (ns)
   * - core_clk
     - 10.5
     - 2.996, 3.355, 3.258
     - 1.120, 1.271, 1.233
   * - dig_clk
     - 16.0
     - 2.250, 2.416, 2.397
     - 0.848, 0.927, 0.918
   * - apb_clk
     - 20.0
     - 0.975, 0.995, 0.982
     - 0.393, 0.398, 0.395
   * - fab_clk
     - 10.0
     - 1.909, 2.131, 1.988
     - 0.716, 0.803, 0.747

The grade's slow model reads back as release 1.2's does. The outputs read up
to 0.085 ns pessimistic and the inputs within 2 ps, and the resets 1.6 ns
optimistic, because their 10.5 ns bound ignores clock latency. Its worst port
slacks on the flat design at ss are +1.506 ns at the AXI4-Stream outputs,
+0.979 ns at ``axis_tready`` and +1.320 ns at the DMA outputs.

The grade's idle power comes from the testbench's workload at 10.5 ns with the
grade's cases, whose full-load window runs from 381,915 to 467,931 ns and idle
window from 534,966 to 620,982 ns. The standard cells draw 11.76 mW idle
against 85.3 mW at full load at ss (13.8%), and 13.86 mW against 106.3 mW at tt
(13.0%), within the 15% limit.

Spare-cell layout
-----------------

The spare-cell layout (``oct_processor_spare``) is the release 1.2 function laid
out anew at core_clk 12.0 ns, with spare cells for metal-only fixes. Its
footprint is release 1.2's: the outline, every pin's shape, layer and place,
the supply straps and the obstructions of its LEF are the same
(``make spare-footprint`` compares the abstracts), and the cell of its Liberty
models has the same name and pins. The function, the registers, the port
budgets and every rule of this document are release 1.2's. It differs in the
places below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Spare-cell layout
   * - Pass-through stages
     - placed in the middle of the block, up to about 2 mm of buffered wire on each DMA port path
     - data stage one and credit stage two within 64.3 um of the west die edge, data stage two and credit stage one within 32.5 um of the east die edge, beside their pins
   * - ``dma_rst_n`` to the east group
     - buffered by the repair
     - a chain of five ``buf_12`` repeaters at 536 um along the band
   * - fab_clk mean arrival at ss and ff
     - 1.599 and 0.597 ns
     - 2.673 and 1.033 ns
   * - fab_clk scan chain (chain 15)
     - turned in bands
     - walks the east group, crosses the die once and walks the west group, 152 registers as before
   * - Spare cells
     - none
     - 92 modules of nine spare cells and a tie cell, listed in ``oct_processor_spares.csv``
   * - Decap
     - none
     - 269,293 decap cells over 3.25 mm2 in the row gaps
   * - Regional gate clock pins at ss
     - 1.228 to 1.325 ns
     - 1.299 to 1.688 ns, the magnitude gate as two copies

The DMA port slacks of the flat design, from ``make port-slack`` on each
build's final layout:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.2, setup at ss
     - Spare-cell layout, setup at ss
     - Release 1.2, hold at ff
     - Spare-cell layout, hold at ff
   * - ``dma_in_*``
     - +1.861 ns
     - +1.909 ns
     - +0.091 ns
     - +0.145 ns
   * - ``dma_credit_in``
     - +1.909 ns
     - +2.545 ns
     - +0.466 ns
     - +0.104 ns
   * - ``dma_rst_n``
     - +1.966 ns
     - +0.540 ns
     - +0.307 ns
     - +0.323 ns
   * - ``dma_out_*``
     - +1.637 ns
     - +3.741 ns
     - +0.637 ns
     - +0.177 ns
   * - ``dma_credit_out``
     - +2.579 ns
     - +4.011 ns
     - +0.535 ns
     - +0.192 ns

The outputs gain about 2.1 ns, since each one now leaves a register beside its
pin. ``dma_rst_n`` loses about 1.5 ns, since it alone crosses the die within
its input budget, on the repeater chain.

The pass-through still takes exactly two fab_clk cycles each way. Its
fixed latency counts from the fab_clk arrival at its registers, which is about
1.1 ns later in the spare-cell layout than in release 1.2, because the
tree pads the west group to the east group, 3.1 mm away. A top that balances
fab_clk to the block's mean arrival keeps every DMA budget of section Port
budgets.

The spare-cell layout's slow model reads back as release 1.2's does, within
3 ps at the inputs, up to 0.121 ns pessimistic at the DMA outputs and 0.87 ns
optimistic at the resets. Its standard cells draw 11.164 mW idle against
77.9 mW at full load at ss (14.3%) and 13.164 against 96.9 mW at tt (13.6%).

The spare list (``oct_processor_spares.csv`` in the hand-off folder) gives each
spare's instance, cell, place in um, region and clock net. Spare gates have
their inputs on their module's tie cell and their outputs open. Each spare flop
(``sdfrtp_1``) is clocked by its region's tree and stands on a core_clk scan
chain, so a metal-only fix rewires only its D, Q and reset. ``make
spare-handoff`` writes the views into ``build/oct_processor_spare/handoff/``
under the same file names as in section Views, and ``make signoff`` adds the
trunk report and the hold record.

The clock arrivals of the spare-cell layout at its registers, from its trunk
report, are below. Balance your core_clk to 3.184 ns at ss and 1.211 ns at ff,
and your fab_clk to 2.673 ns at ss and 1.033 ns at ff.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Pins at ss: earliest, latest, mean (ns)
     - Pins at ff: earliest, latest, mean (ns)
   * - core_clk
     - 12.0
     - 2.930, 3.341, 3.184
     - 1.108, 1.262, 1.211
   * - dig_clk
     - 16.0
     - 2.455, 2.605, 2.588
     - 0.922, 0.997, 0.988
   * - apb_clk
     - 20.0
     - 1.024, 1.046, 1.032
     - 0.410, 0.417, 0.414
   * - fab_clk
     - 10.0
     - 2.529, 2.729, 2.673
     - 0.991, 1.058, 1.033

Release 1.5 (metal-only ECO 2)
------------------------------

Release 1.5 (``oct_processor_eco2``) is the spare-cell layout of release 1.4
with the STOPPED interrupt and the ID 0x4F430002 made in metal only. Its
footprint is release 1.4's: the LEF has the same outline, pins and
obstructions, pin by pin (``make eco2-footprint`` compares the abstracts; the
file lists VGND and VPWR in another order). Every port budget and rule of this
document is unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Function
     - release 1.2's
     - adds IRQ_STATUS and IRQ_ENABLE bit 4 (STOPPED), as the interface description gives from release 1.5 on
   * - ID
     - 0x4F430001
     - 0x4F430002
   * - Masks
     - (base)
     - mcon, met1, via, met2, via2, met3, via3 and met4 differ; no layer below mcon, via4 or met5 (``oct_processor_mask_changes.rpt``)
   * - Cells
     - 48,233 placed, 920 of them spare and tie cells
     - the same cells in the same places; 24 spares now carry the function and are marked in the spare list's ``used_by`` column
   * - Timing model
     - its own
     - written anew from the release 1.5 database at ss, tt and ff; the slow model reads back against the flat design within 3 ps at the inputs, up to 0.122 ns pessimistic at the DMA outputs and 0.868 ns optimistic at the resets, as release 1.4's does

Only the mask layers that the report lists need new masks. The spare list of
release 1.5 names the gate that each used spare implements, and the other spares
stay free for a later change. ``make eco2-handoff`` writes the views into
``build/oct_processor_eco2/handoff/`` under the file names of section Views, with
the spare list and the changed-mask report beside them.

Known limits
------------

The SRAM macros have a typical timing view only. Their timing at ss and ff
carries a 10% derate instead of a characterized view, and their power is the
typical view's. Every figure above that rests on them is marked as an
estimate. A line cut early by a sweep start or a capture reset can spoil the
next sweep too, as the interface document describes.

Hand-off folders
----------------

Each configuration's make target writes its views into a folder of its own,
under the file names of section Views. In this checkout ``make handoff`` writes
release 1.8's views to ``build/oct_processor/handoff/``, with the spare list
``oct_processor_spares.csv``, and ``make signoff`` adds the trunk report and
the hold record there. The other rows are the targets of commit 6c41d1e.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Target
     - Folder
     - LEF and SDC
   * - Release 1.8 (``oct_processor``)
     - ``make handoff``
     - ``build/oct_processor/handoff/``
     - LEF with the outline and pin placement of the spare-cell layout's scripts; SDC with the digitizer timed from the dig_clk pin
   * - Release 1.7 (``oct_processor`` at commit 24ef5a7)
     - ``make handoff``
     - ``build/oct_processor/handoff/``
     - the same outline, pins and SDC as release 1.8's, without the loss counts' crossing bounds
   * - Release 1.6 (``oct_processor`` at commit 7afc1f8)
     - ``make handoff``
     - ``build/oct_processor/handoff/``
     - the same outline, pins and SDC as release 1.7's
   * - Release 1.1 (``oct_processor`` at commit 6c41d1e)
     - ``make handoff``
     - ``build/oct_processor/handoff/``
     - release 1.1's
   * - Release 1.2 (``oct_processor_eco``)
     - ``make eco-handoff``
     - ``build/oct_processor_eco/handoff/``
     - the same as release 1.1's
   * - 95.2 MHz grade (``oct_processor_fast``)
     - ``make fast-handoff``
     - ``build/oct_processor_fast/handoff/``
     - LEF with release 1.2's outline and pins, SDC that differs in the core_clk period, uncertainty and crossing bound
   * - Spare-cell layout (``oct_processor_spare``)
     - ``make spare-handoff``
     - ``build/oct_processor_spare/handoff/``
     - the same as release 1.1's, with the spare list ``oct_processor_spares.csv`` beside them for a later metal-only ECO
   * - Release 1.5 (``oct_processor_eco2``)
     - ``make eco2-handoff``
     - ``build/oct_processor_eco2/handoff/``
     - the same as release 1.4's, with the spare list marking the used spares and the changed-mask report ``oct_processor_mask_changes.rpt``

The views of release 1.2 come from the ECO database. Its GDS has the SRAM
layouts merged, its Liberty models cover ss, tt and ff, its routed netlist is
written with and without supply pins, its SPEF covers each corner and its SDC
both modes. The hold record of release 1.2 stands in
``build/oct_processor_eco/reports/hold.rpt``, and those of the grade and the
spare-cell layout in their hand-off folders.
