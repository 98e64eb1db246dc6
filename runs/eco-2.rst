ECO 2: the STOPPED interrupt in metal only on the spare-cell layout
===================================================================

Release 1.5 adds IRQ_STATUS and IRQ_ENABLE bit 4 (STOPPED) and the ID
0x4F430002 (Shuffleboard-OCT interface, section Stop interrupt) to the routed
database of release 1.4, the spare-cell layout, with its spare cells only. The
RTL change is ``eco/rtl_eco2.patch`` and the testbench change
``eco/tb_eco2.patch``, applied by make after ECO 1's patches to a copy of the
frozen sources. ``make eco2`` runs the ECO stage on
``build/oct_processor_spare/results/6_final.odb`` and writes
``build/oct_processor_eco2/results/``. The figures of the stage come from the
development build of commit 74eddde. The stage is deterministic at 4 threads.

Nets first
----------

``make eco2-nets`` flattens the release 1.4 RTL to simple gates with its
signal names (Yosys), evaluates that netlist and the release 1.4 layout netlist
on the same 65,536 random register states, and looks up each RTL signal of
``eco2/signals.txt`` among the layout's nets by its signature. A third of the
states draw every bit at even odds, and the others draw each register's bits at
a density of its own, so that decodes such as a register index of 0x00C and the
flush end, which needs every busy flag clear, are hit (10,054 of the layout's
10,403 registers carry an RTL name). The column "ones" counts the states in
which the signal is 1.

.. list-table::
   :header-rows: 1

   * - Needed signal
     - Ones
     - Net in release 1.4
     - Driver
   * - IRQ_STATUS write strobe (``write_irq_status``)
     - 76
     - ``u_control/_0737_``, inverted only
     - nand2_1
   * - IRQ_ENABLE write strobe (``write_irq_enable``)
     - 41
     - ``u_control/_0731_``
     - inv_1
   * - write data bit 4
     - 32,693
     - ``net7955`` (``_443_`` before its buffer)
     - buf_2
   * - read select of 0x0030
     - 90
     - ``u_control/_0736_``
     - and3_2
   * - read select of 0x0034
     - 43
     - ``u_control/_0729_``
     - and2_1
   * - read select of 0x0000 (ID)
     - 10,020
     - none: rebuilt from index bits 0 to 3 (``_429_``, ``_428_``, ``_430_``, ``_427_``) and ``index[9:4] == 0`` (``u_control/_0061_``)
     - a21o_2, inv_1, a21o_2, inv_4, nor2_1
   * - read data bits 0, 1 and 4 (``register_data``)
     - 10,831, 1,266, 643
     - ``u_control/_0893_``, ``_0915_``, ``_0956_``
     - nand4_1, nand4b_1, nand3_1
   * - flush end (state 4 to 7, settled and drained)
     - 10
     - ``u_control/_0147_``, inverted only: an or4 of not settled (``_0003_``), not state 2 (``_0007_``), FFT pending (``net4581``) and magnitude busy (``net4966``), each found with thousands of ones
     - or4_1
   * - ``irq_level``'s D
     - 33,605
     - ``u_control/_1425_``
     - a221o_1
   * - synchronized core reset
     - (not compared: the layout's scan bypass sits on it)
     - the leaf nets below ``_382_``, the inverted output of ``u_core_reset.second_stage`` with scan_mode; each spare flop takes the nearest of its 81 leaves
     - buffers

No IRQ_STATUS clear term exists apart from the data bits, so STOPPED's clear is
built from the inverted strobe and write data bit 4.

Gates and estimate before the first run
---------------------------------------

With those nets, the change comes to:

* STOPPED: a spare flop, ``keep = !(write_irq_status & data[4])`` (an inverter
  and a nand2), and ``next = !(flush_end_n & !(stopped & keep))`` (two nand2);
* IRQ_ENABLE bit 4: a spare flop and a mux2 on the write strobe;
* ``irq_level``'s D: an a21oi and an inverter on ``_1425_``;
* read data bit 4: a mux2 on the 0x0034 select, an a21oi on the 0x0030 select
  and an xor2 as inverter, since the old bit 4 reads 0 at both addresses;
* ID: read data bit 0 reads 1 and bit 1 reads 0 at index 0, so an xor2 on bit 0
  and a nor2 with an inverter on bit 1 make the change, and the index 0 select
  takes two nor2, a nand2, an inverter and a nor2.

That is 2 flops and 18 gates by function, about the 15 to 25 of the plan. The
goals were set from this before the first sign-off run: 0 cells added, removed,
resized and moved, and at most 80 nets rerouted (19 gate and flop outputs, 19
existing nets that gain or lose a pin, the 10 tie nets of about five modules,
and up to 32 held nets released for pin access).

The spares
----------

``eco2/assign_spares.py`` places each gate of ``eco2/patch.txt`` on a spare of
its kind by query from the spare list (``make eco2-assign`` writes the table
and compares it with ``eco2/spares.csv``, which the stage reads). It charges
every new net beyond its driver's reach at ss (150 um for a nor2 or a21oi,
260 um for a nand2, xor2 or flop, 300 um for an inverter or mux2, 1,200 um for
a buf_4) and every tap that takes an existing net beyond its driver's reach
(60 um for a size 1 cell, 120 um for size 2), and keeps the best of 41 starts.

Only one ungated spare flop could take a register near ``u_control``:
spare_34_9's D pin lies under the met1 of its held clock leaf, and spare_44_9's
Q feeds the scan input of a flop that its clock leaf shuts in likewise. IRQ_ENABLE
bit 4 therefore takes spare_69_9, about 600 um away, with a buf_4 on its D and
on its Q. Most of the needed nets are driven by size 1 cells in ``u_control``,
130 to 200 um from every spare module but module 34, so the read data bit 4
and the ID select go through buf_4 repeaters as well. The final table holds 24
spares in 7 modules:

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Gates
   * - sdfrtp_1
     - 2
     - STOPPED (spare_73_9), IRQ_ENABLE bit 4 (spare_69_9)
   * - nand2_2
     - 4
     - keep, STOPPED's hold and next state, the index 0 select
   * - nor2_2
     - 4
     - the index 0 select (three), read data bit 1
   * - inv_2
     - 4
     - the IRQ_STATUS strobe, ``irq_level``'s D, the index bits above 3, read data bit 1
   * - a21oi_2
     - 2
     - ``irq_level``, read data bit 4
   * - mux2_2
     - 2
     - the IRQ_ENABLE write, read data bit 4
   * - xor2_2
     - 2
     - read data bit 0, read data bit 4's inverter
   * - buf_4
     - 4
     - IRQ_ENABLE bit 4's D and Q, read data bit 4, the index 0 select

Routing attempts
----------------

``flow/eco2_patch.tcl`` rewires the spares in a session of the released
database, ``flow/eco2_route.tcl`` makes every other net special wiring with its
own shapes in a scratch session read from DEF, routes the changed nets and cures
antennas with metal bridges alone, ``flow/eco2_splice.py`` splices their wiring
into the patched DEF, and ``flow/eco2_finish.tcl`` checks, saves and extracts
the result. Each development attempt took about three minutes.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - 1 to 7
     - every changed net routed anew, tie nets included
     - the router found no access point on up to 9 pins: existing loads of rerouted nets under held met1, and unused spare flops' D pins on rerouted tie nets, two of them under held clock met1 (spare_34_9, spare_20_9, spare_82_9)
   * - 8 to 10
     - blocking signal nets released by name, modules with shut-in flops left out
     - routed with 0 markers, but the router's own antenna cure added a diode cell, which the splice refused; with ``-skip_antennas`` and bridges alone, 0 markers and 0 antenna violations, but up to 36 transition violations on weak drivers' extended nets and setup misses of up to 2.02 ns at the stage's extraction
   * - 11 to 13
     - tie nets cut at the pins that leave them, then every changed net cut so and kept
     - the kept tie trunks shut the spare pins in when held; kept as regular wiring, the router only adds the new connections, and no pin lacks access
   * - 14 to 16
     - the spare assignment charged for reach, buf_4 repeaters on the long nets, the flush end taken from ``_0147_``
     - 53 nets changed, 0 router markers, 2 antenna violations cured by 2 bridges, 0 electrical violations, setup +0.131 ns at the stage's extraction
