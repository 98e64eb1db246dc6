Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. Each finding below is a concrete case
that failed on the plan, with the fix that the specification now carries and
the testbench run or flow check that covers it. Runs are named by their
``+test`` argument, and flow checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reset of one side of a crossing left the other side's pointers in place, so stale capture words (a false sweep start among them) came out and posted APB writes were applied twice. The bridge also accepted writes while the core was in reset.
     - high
     - Each crossing is cleared as a whole, each side by its own reset or the other's through a synchronizer. Every APB access during a core reset ends with PSLVERR.
     - ``resets``
   * - DR-2
     - The first sweep after a core reset pushed the delay lines' old contents out as a frame, which reached the averaging banks and the estimator. A one-frame flush left the last line's tail inside the FFT.
     - high
     - Frame tag queue, outputs valid only for tagged frames, filler frames ignored, a flush of two whole frames.
     - ``resets``, ``stop``
   * - DR-3
     - A flush timer ran into the next sweep of a steady 40 kHz source and dropped every sweep or every other one.
     - high
     - The flush starts only when you stop acquisition.
     - ``sweep50k`` (irregular gaps, every sweep gives its line)
   * - DR-4
     - At one sweep per 1,024 cycles a table with steps from 1.2 to 1.8 left 81 samples waiting against 64 places, and the digitizer can't be stalled.
     - high
     - 32-word FIFO, a stated table limit, an overrun flag and counter.
     - ``workload`` (at the limit, no overrun), ``overrun`` (beyond it, flag set)
   * - DR-5
     - SRAM read data lasts one cycle, so a read issued before a stall cycle was lost.
     - high
     - The register after each macro loads in the cycle after every read, and a read is issued only when there is room behind it.
     - ``pattern`` (one point every other cycle), ``sweep50k`` (points at irregular cycles, a table access between sweeps)
   * - DR-6
     - A read could overtake an earlier posted write and return the old value.
     - medium
     - A read is sent to core_clk only after every earlier posted write has been applied.
     - ``apb`` (write then read back at several clock phases)
   * - DR-7
     - Host writes during traffic had no outcome that could be stated (tables read many times per line, N changed mid-position).
     - medium
     - Tables only while idle, else PSLVERR. N, coefficients and estimator settings are sampled at each line start and N travels with the line. A host coefficient write wins over a step in the same cycle.
     - ``apb``, ``average16``, ``estimator``
   * - DR-8
     - A synchronizer on the pass-through reset held its stages in reset for two or three cycles after release, losing beats and credits.
     - high
     - ``dma_rst_n`` is synchronous and clears the valid and credit stages at the next edge.
     - ``passthrough``
   * - DR-9
     - Macros with pins on every side stood flush with the core edge, and the rows used the whole width.
     - high
     - Channels of at least 60 um between macros and at row ends, 40 um from the core edge.
     - ``make floorplan-check``, first global route
   * - DR-10
     - The trunk crossed the islands, and gates placed in the root channel saw about 0.5 ns.
     - medium
     - The trunk runs below the islands. The resampler, magnitude and estimator gates stand on it at their region edges, and the FFT gate's four copies at the centres of their groups of clock pins, each on its own branch from it.
     - the trunk stage's own check and ``make trunk-report``
   * - DR-11
     - The idle-power budget left out the pass-through's clock and traffic.
     - medium
     - The same DMA traffic in both windows, clock gates on the pass-through's data stages.
     - ``workload`` windows and ``make check-power``
   * - DR-12
     - Padding the trunk pushed a small region's gate past 1.8 ns.
     - medium
     - Balancing delay goes below the gates of small regions.
     - ``make trunk-report``
   * - SR-1
     - A table write posted right after the start command ended without error on apb_clk, was then refused in core_clk, and was lost silently.
     - high
     - Only register writes are posted. A table write waits for core_clk's answer and ends with PSLVERR when refused.
     - ``apb`` (RUN then a table write in the next transfer)
   * - SR-2
     - One dither sign for both coefficients compared only (a + d, b + d) with (a - d, b - d), so an optimum off that diagonal was never reached.
     - high
     - Four-line pattern (+, +), (-, -), (+, -), (-, +), and a separate difference for each coefficient.
     - ``estimator`` (errors of opposite sign)
   * - SR-3
     - A sweep spoiled after its first point had already queued a real tag, and changing it to filler shifted the line count of the position.
     - high
     - Real or filler is decided at the frame's last input, an overrun or early sweep start counts like a capture reset, and the magnitude stage numbers the real lines itself.
     - ``sweep50k`` (cut sweep), ``resets`` (capture reset mid-sweep), ``overrun``
   * - SR-4
     - A table with steps of 1.2 and then 1.8 is within a 20% step variation but needs a backlog of 154 samples.
     - high
     - The limit is stated on the accumulated deviation, the peak of 1.5 i - P_i, at 64 samples, the usable room of the buffer and the window.
     - ``workload`` (table at the limit), ``overrun``
   * - SR-5
     - A flush of 1,024 points plus the pipeline depth left the FFT in the middle of a frame, so the next real line entered at the wrong step.
     - high
     - The flush pushes exactly two whole filler frames.
     - ``stop`` (restart after a stop, outputs compared)

Functional ECO 1 (release 1.2)
------------------------------

The plan of the first functional change after release, the line-cut count of
the section Line cuts of the Shuffleboard-OCT interface, was reviewed against the
released design before the ECO was made. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A line that starts as filler looks the same to the resampler whether its held start word carried an overrun's gap flag or a ``dig_rst_n`` reached it, because both set ``next_gap``. A count taken from ``next_gap`` would have counted overruns as cuts.
     - high
     - ``next_cut`` beside ``next_gap``, set by the capture reset while a start is held and ``next_gap`` is still clear, and cleared when the line starts.
     - ``cuts`` (reset with a held start, overrun with the next line starting as filler)
   * - E-2
     - A line that an overrun made filler and that a sweep start or reset then cut during its padding would have counted in both OVERRUN_COUNT and CUT_COUNT.
     - medium
     - Each line counts once, by its first event. A running line counts as cut only while it is still real, and a held start only if the reset reached it first.
     - ``cuts`` (overrun, then ``dig_rst_n`` in the padding; early start whose padding makes the next sweep overrun)
   * - E-3
     - A sweep start after RUN = 0 within the capture span is stored as a gap word, the code of an overrun, so the resampler can't tell it from one.
     - low
     - Kept as in release 1.1 and stated as the exception: the line reads as an overrun. Telling them apart would widen the capture word by a bit and add 32 dig_clk flops and a crossing change.
     - ``cuts`` (start after RUN = 0)
   * - E-4
     - Resynthesizing the register read mux would replace a few hundred placed cells, and the released placement would not hold.
     - high
     - The ECO only adds logic: the read-back is an OR into each ``transfer_data`` D net, the error a term into ``response_error``'s, the interrupt a term into ``irq_level``'s, with the counter, bit 3 and the resampler's registers beside them.
     - sign-off ``frozen`` (placement, clock tree), ``make eco``
   * - E-5
     - The scan shift check compares chain lengths with the placement stage's log, which the ECO's new registers no longer match.
     - medium
     - The ECO stage logs its chains in the stitch's form, and the check of the ECO netlist reads that log.
     - ``make check-scan`` on the ECO build
   * - E-6
     - Mutants and coverage ran on the frozen RTL only, so the new logic had no mutant or coverage run.
     - medium
     - CI runs the sign-off command's lock, design, bench, coverage and mutants checks on the patched copy.
     - ``make eco-bench`` in ``make ci``

95.2 MHz grade (release 1.3)
----------------------------

The plan of the faster speed grade, the release 1.2 function laid out anew for
core_clk at 10.5 ns, was reviewed against the released design before work on
the grade began. No requirement was eased. Its findings follow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The release's workload plays 768 dig_clk words a sweep, which is 1,024 core cycles only at 12 ns. At 10.5 ns it offers a sweep every 1,170 cycles, so the bench would measure 81.4 kHz against the grade's 92.5 kHz goal. At the grade's own rate a sweep is 672 words (1,344 samples), and the release's table reaches sample 1,500, so every line would be cut.
     - high
     - The grade has its own cases, written by the case generator at 672-word sweeps with a table that ends within 1,344 samples and a backlog of at most 64 samples at 1.3125 samples a cycle. The grade's bench runs pass them with ``+cases=``, and the specification and interface document give the grade's table rule.
     - sign-off ``bench`` and ``goals`` on the grade (workload at 92.5 kHz or more, no cut line), the release's overrun, resets, stop and cuts cases at 10.5 ns in the same bench, and the model check of the grade's tables
   * - G-2
     - Every ``set_max_delay`` across clocks stayed at 12.0 ns, above the grade's core period. A Gray read pointer that steps on two core_clk edges 10.5 ns apart can then be sampled with bits of both steps, so the write side's full flag uses a pointer one ahead and a word is overwritten.
     - high
     - The grade's crossing constraints bound every crossing at 10.5 ns, the shorter period of its two clocks, and the locked limits hold 10.5 ns as the longest ``set_max_delay``.
     - sign-off ``sdc`` and ``exceptions`` on the grade, and the integration notes, which state the bound
   * - G-3
     - Scaling the AXI4-Stream budgets with the period (4.725 ns for the outputs, 5.25 ns for TREADY) would let a layout pass that a chip top built to the specified 5.4 ns and 6.0 ns can't use.
     - medium
     - Every port budget stays in ns as specified. Only the period, its uncertainty and the crossing bound change.
     - sign-off ``sdc``, ``constrained`` and ``slack`` (port budgets from the mean clock arrival) on the grade
   * - G-4
     - The project's own workload simulation, idle power script, four-state reset bench, hand-off mode list and trunk and hold reports named the release's period or SDC files, so a grade figure could have come from a 12 ns run.
     - minor
     - Each takes the grade's functional and shift SDC and its bench plusargs (``+period_ns=10.5`` and the grade's cases) from the make variables of the grade's build.
     - the grade's steps of ``make signoff`` (idle power, four-state reset, trunk report, hold record, hand-off views)
   * - G-5
     - The ten SRAMs draw about 9 mW each in the power report, above the 5.8 mW of the IR check, whose figure therefore stays an estimate.
     - minor
     - Kept as specified (5 mW scaled by 12/10.5 and rounded up) and stated as an estimate beside the IR figure.
     - sign-off ``ir`` on the grade, with the estimate noted in the README
   * - G-6
     - Release 1.2 stands at 3.366 ns for the latest core_clk pin and 1.228 ns for the lowest gate, so a new placement could push either past its limit.
     - minor
     - The trunk, the four regional gates and the FFT gate's copies are placed by query on the grade's own placement, as in the release's flow.
     - the trunk report and the sign-off ``clocks`` check on the grade
   * - G-7
     - Documents that quote the release's figures (busy share, bounds, rate) would mislead a user of the grade.
     - minor
     - The specification, the interface document and the integration notes give the grade's own figures beside the release's (about 54% busy at 50 kHz, 10.5 ns bounds, 1.3125 samples a cycle).
     - the documents

Spare-cell layout (release 1.4)
-------------------------------

The plan of the spare-cell layout, the release 1.2 function laid out anew at
core_clk 12.0 ns with spare cells for metal-only fixes, was reviewed against
the released design before work on it began. No requirement was eased. Its
findings follow. S-10 was found later, by the idle power check on the layout of
sign-off run 11.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - About 65 spare reset flops with CLK open would be counted by the project's floorplan check as flops without a scan input, and the sign-off's constrained check would find unclocked register pins and unconstrained D pins. An ECO that used one would put a non-scan flop into the function.
     - high
     - Each spare flop is a scan flop joined to its region's clock net before the tree stage, balanced as a sink and stitched by location into a chain of that clock, with D tied.
     - ``make spare-floorplan-check`` (every spare flop on a core_clk chain), sign-off ``constrained``, ``clocks`` and ``electrical`` on the spare layout, and ``make check-scan`` through every chain, spares included
   * - S-2
     - ``dma_rst_n`` enters at the west pin (y about 801 um) and must clear data stage two's valid and last and credit stage one at the next fab_clk edge (DR-8). With the east group beside the east pins that is about 3.1 to 3.8 mm of wire, and from the mean clock arrival it has 10.0 - 5.5 - 0.3 = 4.2 ns for the wire, the port buffer, the clear's gate and setup. At the 1.4 ns/mm of release 1.2's DMA outputs it would miss by about 1.5 ns.
     - high
     - The clear's loads in the east half stand at the end of a designed route, a chain of five ``buf_12`` repeaters at 536 um fixed at the pin's height and held through repair, and an inverter of the clear that feeds both groups gets a copy at the east end. If the route can't meet the budget, the east group moves west until it does, and the specification states the distance.
     - sign-off ``slack`` and the port budget check on ``dma_rst_n``, and the clear's slack in every placed run's report
   * - S-3
     - Decap placed in the finish stage lands after detailed routing and breaks spacing to the wires.
     - medium
     - Decap is placed in the route stage, after the last step that adds cells and before detailed routing. Plain fill follows routing.
     - sign-off ``routing`` and ``drc`` on the spare layout
   * - S-4
     - The spare count and pitch didn't agree. About 4.12 mm2 of core lies outside the macros, so a 200 um pitch gives about 103 modules (2.3%), not 50 to 70.
     - minor
     - A grid of about 250 um pitch (54 modules over the rows), with modules added where the reach binds, derived once in the specification. The reach sets the count, 92 modules on the final layout (87 on the layouts of runs 10 and 11).
     - ``make spare-floorplan-check`` (every core_clk register within 250 um of a spare of each kind)
   * - S-5
     - Idle power at ss has about 1.0 mW of room below 15%, and the longer fab_clk tree takes an estimated 0.3 to 0.4 mW of it.
     - minor
     - Decap leakage (about 0.004 nW a cell at ss) and the spares' tied inputs don't move the share, and the idle figure is measured on the spare layout as on the release.
     - the idle power check (``make check-power``) at ss and tt on the spare layout
   * - S-6
     - The fab_clk mean arrival rises from about 1.6 ns to about 2.5 ns, so the fixed-latency figures that a chip top uses change.
     - minor
     - The integration notes give the spare layout's own mean arrival and fixed-latency figures.
     - the integration notes, and the fab_clk groups in ``make trunk-report``
   * - S-7
     - With the west flops beside their pins, the west DMA inputs lose the wire that held them at ff.
     - minor
     - Hold repair adds buffers on those inputs near the pins.
     - sign-off ``slack`` at ff, and the hold repair
   * - S-8
     - A tie cell beside a spare cell would break the npc.2 spacing that tie cells need.
     - minor
     - Each spare cell is fixed with one free site on either side, which keeps the padding that the placement settings give tie cells.
     - sign-off ``drc`` on the spare layout
   * - S-9
     - Spare cells serve no part of the function, and every other cell of the layout does, so the spares need a written reason.
     - minor
     - The specification gives the reason and derives the mix and grid.
     - the specification, section Spare-cell layout (release 1.4)
   * - S-10
     - The pass-through's single fab_clk scan chain, turned in 40 um bands across both groups, crossed the die at every band. Each crossing from the east group hung about 3.3 mm of wire on a data stage two output, which switches with the DMA traffic in the idle window as in the full one, and with the longer pass-through the idle share at ss came to 15.04% against 15%.
     - high
     - The fab_clk chain walks the east group, crosses once, from credit stage one, whose output already runs to the west group, to the west register beside that output's load, and walks the west group (``scan_crossing_clocks``). The pass-through's nets went from 305 to 270 mm of wire, and the idle share at ss to 14.3% in sign-off run 12.
     - the idle power check (``make check-power``) at ss and tt, ``make check-scan`` through chain 15, and ``make spare-floorplan-check`` (every register on a chain)

Metal-only ECO 2 (release 1.5)
------------------------------

The plan of ECO 2, the STOPPED interrupt and ID 0x4F430002 made in metal only on
the spare-cell layout's routed database, was reviewed before work on it began.
No requirement was eased. Its findings follow, with what the work on the ECO
stage then found for each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - The spare outputs were open in release 1.4, so its router ran met1 over them. With every other net held, a rewired pin under held met1 has no way in, and the route fails or breaks spacing. The ECO stage found it on existing pins too: a net routed anew needs a way into every pin on it, and pins such as spare_34_9's D, shut in by held clock met1, had none.
     - high
     - A changed net keeps the wire that it still needs and is cut at the pins that leave it (the dangling wire pruned), and the router only adds the new pins' connections to it. Spare flops whose pins the router can't reach with the clock wiring held are left out of the spare table, with the reason. A blocking signal net may still be released by name in ``eco2/released_nets.txt``, which release 1.5 does not need.
     - sign-off ``routing``, ``drc`` and the ``nets_rerouted`` goal
   * - M-2
     - Only 4 of the 92 spare flops are ungated, and a new net of a weak driver that meets 12 ns can still fail the 1.0 ns transition and capacitance limits. The ECO stage found most of the needed nets driven by size 1 cells in u_control, 130 to 200 um from all spare modules but one.
     - high
     - The spare assignment charges every new net beyond its driver's reach at ss and every tap that takes an existing net beyond its driver's reach, and buf_4 repeaters, counted among the spares used, carry the long nets. IRQ_ENABLE bit 4 takes spare_69_9, about 600 um away, with a buf_4 on each of its long nets.
     - sign-off ``electrical``
   * - M-3
     - The IRQ strobes and read selects may exist only merged with data bits, and a kind of spare within reach may run out.
     - medium
     - Each needed net is found by simulation signatures of the release 1.4 netlist against the RTL before the goals are set (``make eco2-nets``). The IRQ_STATUS write strobe exists only inverted, the ID read select not at all and is rebuilt from the index bits, and the flush-end decode exists only inverted (``u_control/_0147_``). The gates are listed by kind in the spare table.
     - the net table and estimate in the ECO 2 record, and the frozen check's ``cells_added`` of 0
   * - M-4
     - Two pins of one gate on one net break mcon spacing (ct.2).
     - minor
     - Unused and constant inputs stay on the tie they had, so tie nets only lose pins, and the ECO stage stops if a rewired spare has two inputs on one net.
     - sign-off ``drc``
   * - M-5
     - Moving a gated spare flop's clock pin contradicts the held clock wiring.
     - minor
     - Not needed: both registers take ungated spare flops, and no clock net is changed.
     - the frozen check's ``clock_tree`` with no ``except``, the trunk report and the hold record
   * - M-6
     - A set term on state 4 alone disagrees with the netlist in the unused state codes 5 to 7, which equivalence compares from matching start states.
     - minor
     - The RTL patch sets STOPPED inside the state machine's ``default`` branch, and the ECO takes the netlist's own decode of that branch.
     - sign-off ``equiv`` and ``rtl``

Also raised (minor): the stop-to-IDLE time is up to about 3,700 core cycles plus
a drain, so the interface description states the bound from the state machine and
the bench's time-out follows it; a third sign-off lane does not fit in 48 GB, so
ECO 2 is judged after ECO 1 in one lane.

The layout of release 1.6 changes the capture and bridge crossings, the stop and
the estimator's group rule (specification, section Layout of release 1.6), and
its plan was reviewed in the same way before its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N-1
     - core_rst_n and dig_rst_n together at 80 ns: the read side cleared its pointer only while it saw both sides in reset, and a late view of the dig_clk side could leave the write side taking over the old pointer, so an empty buffer showed words.
     - high
     - The read side clears its pointer whenever it is in reset, and the write side takes over the cleared value while it sees the core in reset.
     - ``+test=resets`` (every reset at once, at the minimum lengths), the four-state reset run; no run starts the resets from a random state
   * - N-2
     - A core_rst_n in mid-capture left the capture running on the write side, so a later sweep start ended it as an overrun and a deferred loss survived the reset.
     - high
     - The plan did not say it: the write side holds its logic while it sees the core in reset, which ends the capture and drops its markers and loss.
     - ``+test=resets``, ``+test=reset_edges``
   * - N-3
     - With CAPTURE_SPAN above the sweep length, every stop counts an overrun for the next sweep start, although no word was lost.
     - medium
     - Kept: the start after RUN = 0 counts its own sweep, whose line the stop never starts, which the register rule allows; the Line cuts section now says which sweep is counted.
     - ``+test=cuts`` (start_after_stop_is_overrun)
   * - N-4
     - CAPTURE_SPAN one word short of the table's need: a stop never finishes.
     - medium
     - Kept as specified (a stop during such a line does not finish); the span's sum is now given exactly.
     - interface, section Acquisition
   * - N-5
     - At the maximum rate a line that ends late, after a dig_rst_n, makes every later sweep overrun until the sweeps pause.
     - medium
     - Stated in the Digitizer section; the rule leaves no cycle to spare at that rate.
     - interface, section Digitizer
   * - N-6
     - A loss told in the cycles in which core_clk starts to see a dig_rst_n was dropped, and the held line counted as cut.
     - medium
     - The read side still counts a loss that arrives while it sees the write side in reset.
     - ``+test=overrun`` (overrun_reset at four reset points)
   * - N-7
     - Lost word and dig_rst_n release were stated as exact boundaries, where synchronizers give a window.
     - medium
     - The interface gives the windows: one dig_clk and three core_clk cycles for a loss, at most two core_clk cycles for the release.
     - interface, sections Digitizer and Line cuts
   * - N-8
     - The digitizer port had no stated minimum input delay, so a hold check could be written with none.
     - medium
     - The interface gives 0.0 ns as every input's minimum, and the integration notes the 0.0 to 7.0 ns window from the dig_clk pin.
     - sign-off ``sdc`` and ``slack``
   * - N-9
     - A deferred loss could be told in the cycle that stores the next capture's start word and reach core_clk after that word was taken.
     - minor
     - The loss is told in an earlier cycle or not at all, and the gap marker counts it.
     - ``+test=overrun`` (overrun_start_lost)
   * - N-10
     - "every table whose step stays above 1.5 is supported" at 50 kHz is false for a step of 3.0.
     - minor
     - The sentence now also asks the last point's highest sample to lie within the sweep's 2,500 samples.
     - ``model/rate_rule.py``
   * - N-11
     - The stop bound of about 1,600 cycles at 50 kHz is under one sweep period of 1,667 cycles.
     - minor
     - About 1,700 and 3,800 cycles; the testbench's time-outs are above both.
     - ``+test=stopped``, ``+test=stop``
   * - N-12
     - With ESTIMATOR_DITHER 0 the estimator steps on noise.
     - minor
     - Not changed: the specification's estimator rule steps on every dithered group, and a dither of 0 is the host's choice. Listed as a known weakness.
     - none
   * - N-13
     - The bridge sees core_rst_n's release through two synchronizers, up to two core_clk and three apb_clk cycles, not three.
     - minor
     - Stated in the Resets table.
     - ``+test=resets``
   * - N-14
     - dig_rst_n "clears the other side" read as clearing the counters; CAPTURE_SPAN may be written while a capture still runs after IDLE; RUN = 0 in the cycle of a line start was not ordered.
     - minor
     - The Resets section says only the crossing is emptied; CAPTURE_SPAN may be written while ``STATUS.IDLE`` is 1, because the capture reads it only when it starts a capture, which needs RUN; a line that starts in the cycle of the RUN = 0 write is the line in progress.
     - interface

The change of release 1.7 to the capture and the resampler (specification,
section Release 1.7) was reviewed on its RTL against the interface
description, with simulated cases, by a reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Sweeps of 143 and 170 words, then sweeps of 768: the third sweep overruns while its start word waits behind the held second one. Its loss is told only once its start word is taken, so its line begins and becomes filler a few cycles later, takes a line number, and the next sweep is refused: 3 real lines where a loss known before the line started would give 4.
     - medium
     - The capture hands core_clk its untold loss as a level, and the resampler holds the line of a start word taken while that level is high for 12 core_clk cycles, time for the loss to arrive; a lost start word no longer drops the untold loss of the capture before it. Both cases give 4 real lines.
     - ``+test=overrun``
   * - V-2
     - A dig_rst_n while a sweep's loss or lost start words are still only recorded in the buffer or waiting to be written drops them with the buffer's words: OVERRUN_COUNT +0 and ``STATUS.OVERRUN`` clear for two spoiled sweeps. Release 1.6 does the same.
     - medium
     - Mended in release 1.8: the write side counts lost start words and captures that lost a word in Gray code that only ``core_rst_n`` clears, and core_clk counts the unread gap markers when it sees the release (specification, section Release 1.8).
     - ``+test=resets`` (``reset_lost_sweeps``)
   * - V-3
     - A start word that arrives in the cycle in which a waiting loss record is written is dropped, though the buffer has a free word.
     - minor
     - The Digitizer section says so.
     - interface
   * - V-4
     - The Resets table said that acquisition goes on at the next sweep start, but a start that reaches the resampler while the line in progress pads out its own overrun is refused.
     - minor
     - The Resets table names the refusal.
     - interface
   * - V-5
     - On the mended RTL the release 1.6 case of a lost start word loses none, and no case counted a start marker.
     - minor
     - Its counts follow the interface (1 line, 2 cuts, 2 overruns); the release 1.7 case loses 12 and 24 start words in one full stretch.
     - ``+test=overrun``
   * - V-6
     - Found while writing the case for mutant 99: a sweep that stores about 20 words, loses the rest and whose start word is still unread when a later sweep's start word is stored. The out-of-band notice is then dropped and the loss is known only from the gap marker after the sweep's words, so its line begins and becomes filler four cycles later.
     - minor
     - Not changed in the RTL; the interface says that such a loss reaches the resampler only in order. Listed as a known weakness.
     - interface; ``+test=cuts`` plays the case where the marker comes first

The change of release 1.8 to the capture (specification, section Release 1.8)
was reviewed on its RTL against the interface description, with simulated
cases, by a reader who had no part in it. The first form of the change, which
read the dropped words out one per cycle, was reviewed after its first layout
(W-1 to W-3). The second form was reviewed again (W-4 to W-7), and the release
carries it with W-4 mended.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - The read-out of the dropped words, one per core_clk cycle, held the reset's cut until it ended, up to about 30 cycles after the release. A 64 ns reset at word 27 of a held sweep with 19 words in the buffer let line 0 end real and the held start begin its line; at 768-word sweeps the next sweep overran (lines +1, cuts +1, overruns +2 against +2, +2, 0).
     - high
     - The dropped words are classified at once in the cycle of the release, and the cut comes at release 1.7's time. The case gives +2, +2, 0.
     - probe (record Release 1.8 layout runs); no bench case
   * - W-2
     - A capture that lost a word after the release but before the read-out ended (RUN = 0 meeting a new capture) flipped the loss parity, counted twice and put the parity out of step, so that a later reset made a cut line an overrun.
     - medium
     - The parity became a Gray count of captures that lost a word, read in the cycle of the release, when the write side still holds for at least 16 ns. The case gives release 1.7's counts.
     - probe; no bench case
   * - W-3
     - The write side could still store a waiting marker in its first cycle of holding, leaving about 4 ns of margin for the marker's pointer to cross before the release at the minimum reset length.
     - minor
     - No marker is stored once the write side holds; a marker left waiting is counted through the Gray counts. The margin is about 20 ns.
     - argument (specification, section Release 1.8)

   * - W-4
     - While the write side holds for ``dig_rst_n`` the read side takes over the write pointer, so a start word never taken looks taken and a waiting loss can be told. Nominally the hold comes first by one dig_clk cycle; with the hold's synchronizer flop resolving late, the toggle spoiled the line in progress, which lost nothing, and the release counted the real loss as well (cuts +1, overruns +4 for three lost sweeps).
     - medium
     - No loss is told once the write side holds; the release counts it. The case gives overruns +3, and resets at words 0 to 60 of it, with and without the late flop, count exactly the sweeps that lost words.
     - probe (the late flop is forced in the probe testbench); no bench case
   * - W-5
     - A capture whose start word was taken while the buffer stays full long enough for 64 words to be written after it tells its loss only when the read pointer has passed the start word plus 64, because the test of a taken start word works on 6-bit offsets. A table of steps of 0.03 from point 40 on lost its first word about 930 core_clk cycles before its last point, and the line stayed real (lines +1, overruns +1, where the interface gives lines +0).
     - medium
     - Not changed: the fault is release 1.7's and lies outside the change. Listed as a known weakness.
     - none
   * - W-6
     - At the minimum ``dig_rst_n`` of 64 ns, when the write side's hold and the count's synchronizer both resolve a cycle late, the count of captures that lost a word reaches core_clk in the release cycle with no time to spare. Missed by one cycle, the sweep would count as cut instead of overrun and leave an unread gap in the count for the next reset.
     - minor
     - Not changed: release 1.7's take-over of the write pointer rests on the same margin, and the testbench's resets are 64 ns long. Listed as a known weakness.
     - argument
   * - W-7
     - The 95.2 MHz grade's crossing constraints bound neither the loss toggle and untold-loss crossings of release 1.7 nor the loss counts of release 1.8.
     - minor
     - Not changed: the grade builds at commit 6c41d1e from its own sources and is not rebuilt from these. Listed for a rebuild.
     - none
