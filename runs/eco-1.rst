ECO 1: the line-cut count on the release 1.1 layout
===================================================

Release 1.2 adds CUT_COUNT and IRQ_STATUS bit 3 (Shuffleboard-OCT interface, section
Line cuts) as a functional ECO on the routed database of release 1.1. The RTL
change is ``eco/rtl.patch`` and the testbench change ``eco/tb.patch``, both
applied by make to a copy of the frozen sources, so ``make`` still rebuilds
release 1.1 unchanged. ``make eco`` runs the ECO stage (``flow/eco.tcl``) on
``build/oct_processor/results/6_final.odb`` and writes
``build/oct_processor_eco/results/``. All figures here come from the build of
commit a432de9, the clean checkout of sign-off run 7. The stage is
deterministic at 4 threads, and the main build of the same commit gave the same
figures.

The added logic
---------------

``eco/cut_count_eco.v`` describes only what the ECO adds, with the released
design's registers and the next states of two of them as its inputs:

* in the resampler region, ``next_cut`` (a reset reached the held start first)
  and ``line_cut_pulse`` (a counted cut, one cycle later), whose inputs come
  from the D nets of ``line_start_pulse`` (the line start) and ``line_cut``
  (a cut of the running line, where it rises outside a line start);
* in control, the 32-bit CUT_COUNT, IRQ_STATUS and IRQ_ENABLE bit 3, and the
  terms into the D nets of ``transfer_data`` (read-back), ``response_error``
  (no error at 0x003C) and ``irq_level``;
* the host request, rebuilt from the bridge's posted-write FIFO and held
  request registers, since control decodes it from nets that synthesis left
  without names.

The RTL patch is written as the natural change (a case item, a wider IRQ
register), and the sign-off's equivalence check compares the function.

Estimate before the first run
-----------------------------

The patch logic alone, synthesized for speed (``make eco-patch``), has 281
cells, 36 of them registers. The estimate was set before the first sign-off
run from that netlist, and stands as the goals of the ECO configuration:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Reasoning
     - Measured (run 7)
   * - cells_added
     - at most 320
     - 281 patch cells and about 10% for repair
     - 316
   * - cells_moved
     - 0
     - every released cell is locked
     - 0 (none removed or resized)
   * - nets_rerouted
     - at most 600
     - about 470 nets with new pins (about 250 new, 150 patch inputs and outputs, 70 clock, reset and scan nets) and a quarter more for neighbours
     - 562

The first runs of the stage missed the nets estimate. 468 nets changed their
pins, and the router moved about 310 neighbouring wires as well, 781 nets in
all (run eco-1a at commit 8685953, whose other sign-off checks passed with
``--only``, the bench left out). The cause was the placement legalizer, which
put new cells on free sites under released met1 wires, so that the router had
to move those wires to reach the new pins. Two trials did not cure it: one
with a single detailed route (no repair rounds) still moved 285 neighbours
(747 nets in all, setup +0.02 ns), and one with two sites of padding on each
new cell came to 663 nets, with 19 more cells and 0.2 ns less setup slack.
The stage now legalizes the new cells itself: a new cell keeps its sites only
if they are free and no released met1 shape comes within met1 spacing of its
signal pins, and otherwise takes the nearest such sites. The main
build of commit a432de9 then gave 562 nets rerouted and 316 cells added in
the sign-off's ``frozen`` and ``goals`` checks (``--only``), before run 7.
The price is distance: a few cells stand up to 98 um from their aim, repair
added 34 buffers for slew on the longer wires, and the count's worst setup
path lost about 0.3 ns at the stage's own extraction.

The stage
---------

``flow/eco.tcl`` saves a database after each step
(``eco_1_place.odb``, ``eco_2_repair.odb``, ``eco_3_route.odb``,
``6_final.odb``):

#. Load the release layout at ss and ff with its extracted SPEF, take the
   fillers out and open an incremental global route.
#. Find every patch input by register name and pin, and hand each patched
   register's D pin to a new net from the patch. Create the 281 cells, the
   registers as scan flops (``sdfrtp``), named as the RTL names them.
#. Place each new cell at the centre of what it connects to. A register more
   than 30 um from its nearest neighbour on the same clock group is drawn in to
   30 um of it. Lock every released cell for the whole stage. Legalize the new
   cells on free sites where no released met1 shape comes within met1 spacing
   of a signal pin (the same legalization follows each repair).
#. Hang each new register on the clock leaf and reset net of its nearest
   neighbour of the same unit and clock group. No trunk or tree was rebuilt.
#. Put each new register on the nearest core_clk chain that is at most one
   flop longer than the longest chain before the ECO, just ahead of its nearest
   flop there, and log every chain as the stitch does.
#. Repair the new paths with every released cell and every untouched net held:
   on placement estimates with 0.3 ns of setup in hand, then twice on extracted
   wires, aiming at 0.5 ns of setup. A hold margin just under zero keeps repair
   off released paths that meet hold. Shift paths are repaired with scan_en and
   scan_mode at 1.
#. Route the changed nets, check antennas, fill, check the wiring and write
   the database, DEF, netlist and SPEF at both corners.

The stage log (``7_eco.log``) gave:

.. code-block:: text

    eco: 281 cells created, 36 of them registers
    eco: 596416 released met1 shapes indexed
    eco: 8 new cells kept their sites, 273 placed, the farthest 98.2 um from its aim
    eco: repair resized 4 and added 34 cells
    eco: 288 new cells kept their sites, 27 placed, the farthest 41.1 um from its aim
    eco: 488 nets changed and taken out for routing
    eco: overflow 134 tracks after the incremental global route
    eco: repair resized 0 and added 1 cells
    eco: round 1 routes 2 more nets, overflow 0 tracks
    eco: repair resized 1 and added 0 cells
    eco: round 2 routes 2 more nets, overflow 0 tracks
    eco: 0 nets over the antenna ratio after detailed routing
    eco: 0 wiring faults, 0 router markers
    eco: 316 cells added, 489 nets changed

The incremental global route counts the released wires against the capacity,
so it reports overflow where free tracks remain; the detailed route ended with
no marker. The registers landed within 44 um of their clock neighbours, and the
longest scan insertion spans 134 um. The core_clk chains went from 678 to 694
flops to 678 to 696 flops. The main build of the same commit gave the same
log, and its final DEF is equal byte for byte to run 7's.

Worst paths through the new logic
---------------------------------

From ``eco_paths.rpt`` of the stage, on its own extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Slack (ns)
   * - ``line_cut_pulse`` to ``cut_count[28]``, through the count's carry
     - setup, core_clk, ss
     - +0.51 at the stage's extraction, +0.891 in the sign-off's slack check (the design's worst)
   * - ``u_apb/held_address[11]`` to ``transfer_data[30]``, through the read mux and the read-back OR
     - 12 ns crossing bound, ss
     - +3.36
   * - read-back into ``transfer_data[24]``
     - hold, core_clk, ff
     - +0.20

Two trials came first. With the count taken straight from the resampler's
next state, the count missed core_clk by 1.70 ns at ss on the first placement.
With the cut registered in the resampler (``line_cut_pulse``, which the RTL
patch now does as well) but the patch synthesized for area, the count was a
ripple of weak gates and missed by 0.51 ns once routed. The patch is now
synthesized for speed.

Before and after
----------------

Release 1.1 is the frozen build of the same run (its figures equal sign-off
run 6's), release 1.2 the ECO database, both judged in sign-off run 7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (ECO)
   * - Setup, worst (func, ss, sign-off)
     - +1.083 ns
     - +0.891 ns, ``line_cut_pulse`` to ``cut_count[28]``
   * - Hold, worst (func, ff, sign-off)
     - +0.078 ns
     - +0.078 ns
   * - Hold by class at ff (hold record): scan shift, reset removal, core_clk
     - +0.072, +0.095, +0.119 ns
     - +0.073, +0.095, +0.125 ns
   * - core_clk latest pin, ss (trunk report)
     - 3.320 ns
     - 3.366 ns, ``cut_count[6]``
   * - core_clk skew, ss; ungated group
     - 0.326 ns; 347 pins, 0.025 ns
     - 0.372 ns; 381 pins, 0.082 ns
   * - Regional gate pins, ss; worst enable setup (func)
     - 1.228 to 1.325 ns; +6.919 ns
     - 1.228 to 1.325 ns; +6.908 ns
   * - Gated core_clk flops
     - 96.1% (8,601 of 8,948)
     - 95.8% (8,603 of 8,984)
   * - Idle power, ss and tt (three significant figures)
     - 13.5% (10.3 of 75.9 mW), 13.0% (12.2 of 93.9 mW)
     - 13.8% (10.5 of 75.9 mW), 13.2% (12.4 of 93.9 mW)
   * - Power at tt (sign-off)
     - 185.9 mW
     - 186.1 mW
   * - IR drop, worst rail (sign-off)
     - 19.7 mV (1.10%)
     - 19.7 mV (1.10%)
   * - Placed cells; synthesized cells
     - 46,841; 38,530
     - 47,157; 38,837
   * - Scan chains on core_clk
     - 678 to 694 flops
     - 678 to 696 flops

Of the 36 new registers, the 34 in control share the leaves of control's
registers on the ungated core_clk branch, and the two in the resampler sit
behind the resampler's gate (1,193 to 1,195 pins). That is why the ungated
group's skew and the gated share move. The idle power check reads the power report's totals,
which carry three significant figures, so both builds read 75.9 mW of full
load, and each figure is good to about half a unit of its last digit.

The ``frozen`` and ``equiv`` lines of the ECO configuration's report:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 703 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 855 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  goals        6 of 6 items passed, 0 s

What did not run
----------------

The project's own equivalence run (``make equivalence``) is not run on the ECO
netlist. It gives no answer on a final netlist with the FFT gate's copies
(Tools notes, ``tools/``), and the sign-off's equiv and rtl checks prove the ECO
netlist. Counter wrap at 2^32 is not simulated.
