Integration notes
=================

``oct_processor`` is delivered as a hard block for the chip top. This note
gives what you need to place it, connect it and time it. The ports, registers
and behaviour are in the Shuffleboard-OCT interface document, and the design
itself in the Shuffleboard-OCT specification.

Views
-----

``make handoff`` writes every view from the routed database into
``build/oct_processor/handoff/``.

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
     - abstract with pins, obstructions on met1 to met4 and the met5 supply pins
   * - Liberty
     - ``oct_processor_ss_100C_1v60.lib``, ``oct_processor_tt_025C_1v80.lib``, ``oct_processor_ff_n40C_1v95.lib``
     - timing model per corner, each written in a session with one corner loaded
   * - Netlist
     - ``oct_processor.v``
     - routed netlist with scan
   * - SPEF
     - ``oct_processor_ss_100C_1v60.spef``, ``oct_processor_tt_025C_1v80.spef``, ``oct_processor_ff_n40C_1v95.spef``
     - extracted parasitics at maximum, nominal and minimum RC, as each model was timed
   * - SDC
     - ``oct_processor.func.sdc``, ``oct_processor.shift.sdc``
     - constraints for all four clocks in each mode

Placement at the top
--------------------

The block is a rectangle of 1.6:1, long east-west. Its pins are placed by
interface: the digitizer, dig_clk, fab_clk, the DMA inputs and credit outputs
on the west edge (met3), the AXI4-Stream, the DMA outputs and credit inputs
on the east edge (met3), the APB on the north edge (met2) and core_clk, the
resets and the scan ports on the south edge (met2), core_clk at its centre.
Place the block so that the DMA source lies west of it and the DMA sink east
of it, because the pass-through's two stages stand at those edges.

Signals inside the block use met1 to met4. met5 carries only the power grid,
and the supply pins ``VPWR`` and ``VGND`` are met5 shapes on the west and east
edges. The top joins them from its own grid on met5. Static IR drop inside the
block is held to its share of the 3% limit from the block's own pins, so your
grid must keep its own drop to the rest of that limit.

Clocks and resets
-----------------

core_clk must reach the block's pin with the latency that the neighbours
expect. Every flop and SRAM clock pin inside sees at most 3.5 ns from the pin
at ss, so balance the neighbours to the insertion delay given in the trunk
report. dig_clk, apb_clk and fab_clk are asynchronous to core_clk and to each
other, and every crossing inside is synchronized.

core_rst_n, dig_rst_n and apb_rst_n are asynchronous, active low, and must be
held low for at least their minimum times (80 ns, 64 ns and 80 ns). They may
be asserted in any order and alone. dma_rst_n is synchronous to fab_clk and is
timed as a pass-through input.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 12
on core_clk, 13 on dig_clk, 14 on apb_clk and 15 on fab_clk. In shift mode
hold ``scan_en`` and ``scan_mode`` at 1, run every clock at 40 ns, and give
``scan_in`` and ``scan_out`` 30% of the period outside the block. ``scan_en``
opens every clock gate, and ``scan_mode`` holds every asynchronous reset
inactive. In the application tie both low.

Known limits
------------

The SRAM macros have a typical timing view only, so their timing at ss and ff
carries a 10% derate instead of a characterized view. A line cut early by a
sweep start or a capture reset can spoil the next sweep too, as the interface
document describes.
