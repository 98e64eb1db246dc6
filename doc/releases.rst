Releases
========

``oct_processor`` is built as one layout, release 1.8, from the sources of this
checkout, and ``make signoff`` builds and judges it. Release 1.1 is the
original layout. Releases 1.2 to 1.4 carry the release 1.2 function, which is
release 1.1 with the line-cut count, and release 1.5 adds the STOPPED interrupt
and a new ID to the layout of release 1.4 in metal only. Release 1.6 is the
release 1.5 function with four faults mended, laid out anew with the spare-cell
layout's settings (Shuffleboard-OCT specification, section Layout of release
1.6), release 1.7 mends two more faults of the capture and the resampler
and is laid out anew with the same settings (section Release 1.7), and release
1.8 keeps the capture's loss records through ``dig_rst_n`` and is laid out anew
once more (section Release 1.8).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Layout
     - core_clk period
     - Built from
   * - ``oct_processor``
     - 1.8
     - laid out anew with the spare-cell layout's settings
     - 12.0 ns
     - the sources of this checkout
   * - ``oct_processor`` (at commit 24ef5a7)
     - 1.7
     - laid out anew with the spare-cell layout's settings
     - 12.0 ns
     - the sources of that commit
   * - ``oct_processor`` (at commit 7afc1f8)
     - 1.6
     - laid out anew with the spare-cell layout's settings
     - 12.0 ns
     - the sources of that commit
   * - ``oct_processor`` (at commit 6c41d1e)
     - 1.1
     - the original layout
     - 12.0 ns
     - the frozen RTL and scripts
   * - ``oct_processor_eco``
     - 1.2
     - the ECO database
     - 12.0 ns
     - the routed database of release 1.1, with the ECO applied
   * - ``oct_processor_fast``
     - 1.3
     - the 95.2 MHz grade, laid out anew
     - 10.5 ns
     - the patched sources
   * - ``oct_processor_spare``
     - 1.4
     - the spare-cell layout, laid out anew
     - 12.0 ns
     - the patched sources
   * - ``oct_processor_eco2``
     - 1.5
     - the spare-cell layout with the metal-only ECO 2
     - 12.0 ns
     - the routed database of release 1.4, with the spares rewired

Releases 1.1 to 1.5 build at commit 6c41d1e, whose Makefile holds their
targets and whose ``make signoff`` judges all five. Their patches (``eco/``),
ECO scripts (``flow/eco*.tcl``, ``flow/eco2_*``, ``eco2/``), settings
(``fast/``, ``spare/``) and sign-off configurations stay in this tree, and
``eco/previous.mk`` keeps their targets, but the Makefile no longer includes
it and neither ``make signoff`` nor CI runs them: the sources now hold the
release 1.8 function, onto which their patches do not apply. Release 1.6 builds
and signs off at commit 7afc1f8 (sign-off run 15) and release 1.7 at commit
24ef5a7 (sign-off run 18, from commit fc2b1e9). Release 1.8 keeps the
spare-cell layout's settings (``spare/settings.tcl``) and spare modules, with
the resampler region's gate as two copies.
The ports, pins and outline that the chip top sees are described in the
`Integration notes <integration.rst>`_.

Release notes
-------------

Release 1.1
~~~~~~~~~~~

Release 1.1 is the original layout at 83.3 MHz, signed off in sign-off run 6.
Its scripts are frozen, and ``make signoff`` rebuilds it byte for byte.

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1 with one functional ECO, CUT_COUNT and IRQ_STATUS
bit 3 (Shuffleboard-OCT interface, section Line cuts), made on the routed
database of release 1.1 with every released cell kept in place. It was signed
off in sign-off run 7.

The ECO's own targets were set from the estimate before its first run
(record ECO 1: the line-cut count on the release 1.1 layout, section Estimate
before the first run). They stand beside the frozen start below.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured (runs 7 to 9)
   * - Cells added
     - at most 320
     - 316
   * - Released cells moved, removed or resized
     - 0
     - 0 (none removed or resized)
   * - Nets rerouted
     - at most 600
     - 562
   * - Ports, pins, pin order, outline, placement and clock tree of release 1.1
     - unchanged, the 36 new registers on existing clock leaves excepted
     - PASS, 7 of 7 items; the 36 new registers are the only clock tree changes

Release 1.3
~~~~~~~~~~~

Release 1.3 adds the 95.2 MHz grade (``oct_processor_fast``), the same function
laid out anew for core_clk at 10.5 ns. Its pins and outline are release 1.2's
(Integration notes, section 95.2 MHz grade).

In sign-off runs 7 and 8 the model read-back of the ECO database read release
1.1's slow model, because the model's path was exported from the top make call
into the ECO's, and it passed. The grade's read-back failed in run 8 for the
same fault. From commit ec6e394 each build names its own model, and in run 9
all three read-backs read their own and passed. Sign-off run 9 signs off
release 1.3.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the spare-cell layout (``oct_processor_spare``), the same
function laid out anew at 12.0 ns for metal-only ECOs: 92 spare modules over
the rows, the pass-through beside its pins with a designed route for
``dma_rst_n``, decap in every row gap and a margin on every clock gate
(Shuffleboard-OCT specification, section Spare-cell layout (release 1.4)). It
is pin- and outline-compatible with release 1.2 (Integration notes, section
Spare-cell layout).

The layout of sign-off run 11 missed idle power at ss (15.04%). The
pass-through's scan chain crossed the die at every band, and in run 12 it
crosses once, which takes about 0.4 mW out of both power windows (record
Spare-cell layout runs, section Idle power and the pass-through's scan order
(spare-6)).

Sign-off run 12 was one ``make signoff`` with ``SIGNOFF_OPTIONS=--record``
from a clean checkout of commit 3e91fd7 (2 h 38 min). Release 1.1, the ECO
and the grade came out with final DEFs, netlists and GDS (write times left
out) equal to sign-off run 9's, and the spare-cell layout equal to its
development build spare-6 (record `Sign-off run 12`_). The release run of the
spare-cell layout passed with SIGNOFF PASS, 30 passed, record included, in run
12's checkout from 08:31 to 09:40. Release 1.1, the ECO and the grade need no
new release run, since their final DEFs are byte-identical to run 9's, where
each passed its release run (SIGNOFF PASS, 30 passed for release 1.1 and the
grade, 31 passed for the ECO). The commits after 3e91fd7 change documents,
records and the CI script only.

Release 1.5
~~~~~~~~~~~

Release 1.5 (``oct_processor_eco2``) adds the STOPPED interrupt and the ID
0x4F430002 to the routed database of release 1.4 in metal only
(Shuffleboard-OCT specification, section Metal-only ECO 2 (release 1.5), and
record `ECO 2`_). Its LEF equals release 1.4's pin by pin, and only mcon and
the metal and via layers up to met4 change.

The ECO's own targets were set from the estimate before its first run (record
ECO 2, section Gates and estimate before the first run):

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured (run 13)
   * - Cells added, removed, resized and moved
     - 0 each
     - 0 each
   * - Nets rerouted
     - at most 80
     - 53
   * - Ports, pins, pin order, outline, placement, base layers and clock tree of release 1.4
     - unchanged
     - PASS, 7 of 7 items, no ``except``
   * - Mask layers below mcon changed
     - none
     - none (``oct_processor_mask_changes.rpt``)

Sign-off run 13 was one ``make signoff`` with ``SIGNOFF_OPTIONS=--record``
from a clean checkout of commit f6fd8dc (3 h 38 min). ECO 2 passed its
sign-off command (SIGNOFF PASS, 30 passed, frozen included), its seven project
checks, the footprint comparison and the changed-mask report, and its release
run passed (SIGNOFF PASS, 31 passed, record included, 15:52 to 16:53). Release
1.1, the grade and the spare-cell layout passed with databases byte-identical to
run 12's. The ECO's command was killed for want of memory while a third,
partial sign-off run stood beside the two lanes, and passed when run again
alone in run 13's checkout (SIGNOFF PASS, 30 passed; record `Sign-off run
13`_).

Release 1.6
~~~~~~~~~~~

Release 1.6 (``oct_processor``) is the release 1.5 function with four faults
mended and laid out anew with the spare-cell layout's settings: a word lost to
a full capture buffer spoils its own sweep and counts once, also when the
capture ends while the buffer is full, also when its start word is lost and
also when a ``dig_rst_n`` follows; a stop begins no waiting line; the estimator
keeps a group's step only when every line of the group started with
ESTIMATOR_ENABLE set; and each clock sees another clock's reset only through a
synchronizer of its own. The capture storage is clocked only in the cycles
that store a word, the magnitude region no longer runs while its open line
waits for the FFT, and the digitizer's budget counts from dig_clk at its pin.
The register map and ID are release 1.5's. Its layout runs have a record of
their own (record `Release 1.6 layout runs`_), and sign-off run 15 signed it
off from a clean checkout of commit 7afc1f8: SIGNOFF PASS, 29 passed, and all
8 steps of the script (record `Sign-off run 15`_). Its release run on the same
checkout and database passed too: SIGNOFF PASS, 30 passed, record 20 of 20.

Release 1.7
~~~~~~~~~~~

Release 1.7 (``oct_processor``) is the release 1.6 function with two faults of
the capture and the resampler mended, laid out anew with the same settings. A
held sweep start whose sweep is already spoiled begins no line, a sweep start
that reaches the resampler while the line in progress pads out its own
sweep's overrun is refused and counted as an overrun, the line of a start word
taken while the capture still owes a loss waits 12 core_clk cycles for it, and
the start marker of a full buffer carries the number of start words lost, so
that each counts.
At the maximum sweep rate a late line therefore costs at most the sweeps that
it delays, where release 1.6 lost every later sweep until the sweeps paused.
The register map and ID are unchanged, and the resampler region's gate stands
as two copies. Its layout runs have a record of their own (record `Release
1.7 layout runs`_), and sign-off run 18 signed it off from a clean checkout of
commit fc2b1e9 (record `Sign-off run 18`_). Sign-off runs 16 (commit dba5f88)
and 17 (commit 11df23f) had passed on its states before the line hold and
before the last testbench case.

Release 1.8
~~~~~~~~~~~

Release 1.8 (``oct_processor``) is the release 1.7 function with the capture's
loss records kept through ``dig_rst_n``, laid out anew with the same settings.
A sweep that lost words or its start word to a full buffer before a reset is
counted in OVERRUN_COUNT and sets ``STATUS.OVERRUN``, and a line or held start
whose sweep lost a word before the reset counts as an overrun alone (Shuffleboard-OCT
specification, section Release 1.8). The register map and ID are unchanged.
Its layout runs have a record of their own (record `Release 1.8 layout
runs`_), and sign-off run 21 signed it off from a clean checkout of commit
962c178 (record `Sign-off run 21`_). Sign-off run 19 failed on its second
layout, and run 20 passed on the released layout before the testbench case
for mutant 106.

Each run has a record of its own, and runs are named as in the table of runs
(`Runs`_).

Targets of release 1.4 beside release 1.2
-----------------------------------------

The table gives every target of the specification on the spare-cell layout's
database of run 12, with release 1.2 (the ECO database, byte-identical since
run 9) beside it. Sign-off run 13 rebuilt both byte-identical.

.. csv-table::
   :header: "Target (specification)", "Required", "Spare-cell layout", "Release 1.2"

   "core_clk at 12.0 ns and the other three clocks, setup with 5% OCV and 3% uncertainty, ss, tt and ff, both modes", "slack at least 0", "+0.557 ns worst (func, ss), ``dma_rst_n`` to ``dma_out_last``, the clear on its repeater chain", "+0.891 ns worst (func, ss), ``line_cut_pulse`` to ``cut_count[28]``"
   "Hold, 50 ps uncertainty, every corner and mode", "slack at least 0", "+0.085 ns worst (removal, func, ff), +0.092 ns on data", "+0.078 ns worst (func, ff)"
   "Port budgets of every interface, in ns as specified, from the mean clock arrival", "as specified", "met (sdc, constrained and slack checks); DMA inputs +1.909 ns, outputs +3.741 ns, ``dma_rst_n`` +0.540 ns at ss", "met; DMA inputs +1.861 ns, outputs +1.637 ns, ``dma_rst_n`` +1.966 ns at ss"
   "Crossing bound, the shorter period of the two clocks", "12.0 ns", "12.0 ns", "12.0 ns"
   "core_clk insertion to every flop and SRAM clock pin, ss", "at most 3.5 ns (target 3.45 ns)", "3.341 ns, an FFT register", "3.366 ns, a CUT_COUNT register"
   "core_clk skew", "at most 0.6 ns", "0.411 ns", "0.372 ns"
   "dig_clk, apb_clk, fab_clk skew", "at most 0.8 ns", "0.150, 0.022, 0.200 ns", "0.169, 0.016, 0.267 ns"
   "fab_clk stage groups from their mean", "within 0.3 ns", "0.036 ns (west 2.637, east 2.709 ns)", "0.018 ns (west 1.581, east 1.616 ns)"
   "Regional gate clock pins, every copy included", "1.2 to 1.8 ns (target 1.25 to 1.75 ns)", "1.299 to 1.688 ns, the magnitude gate as two copies", "1.228 to 1.325 ns"
   "Regional enables, clock-gating setup at ss, at every gate and copy", "slack at least 0", "+7.461 ns worst (func), +34.621 ns (shift)", "+6.908 ns, +34.068 ns"
   "core_clk flops behind a regional gate", "at least 85%", "95.8% (8,691 of 9,076, 88 of the 92 spare flops among them)", "95.8% (8,603 of 8,984)"
   "Standard-cell power while idle", "at most 15% of full load", "14.3% at ss (11.164 of 77.9 mW), 13.6% at tt (13.164 of 96.9 mW)", "13.8% at ss (10.5 of 75.9 mW), 13.2% at tt (12.4 of 93.9 mW)"
   "Static IR drop, 5 mW per SRAM", "at most 3% per rail", "1.10% (19.8 mV)", "1.10% (19.7 mV)"
   "Throughput", "at least 81.0 kHz", "81.39 kHz (bench ``workload``)", "81.39 kHz"
   "Outline, 1.6:1 at 46% starting utilization, frozen", "die 6,600,000 to 6,601,500 um2", "die 6,600,703 um2, and release 1.2's pins and abstract (``make spare-footprint``)", "die 6,600,703 um2"
   "Pass-through groups beside their pins", "within 150 um of their die edges", "within 64.3 um (west) and 32.5 um (east)", "in the middle of the block (stage one x 550 to 931 um, stage two x 895 to 1,319 um)"
   "Spare modules and their reach", "about 65, every core_clk register within about 250 um of a spare of each kind", "92 modules (828 spare cells, 92 tie cells), every core_clk register within 237.0 um", "none"
   "Decap", "in the row gaps, placed before detailed routing", "269,293 cells, 3.25 mm2", "none"
   "Standard cells", "about 39,000 (estimate)", "38,837 synthesized from the patched RTL, 48,233 placed, 920 of them spare and tie cells", "38,837 synthesized from the patched RTL, 47,157 placed"
   "Signals on met1 to met4, met5 power only", "as specified", "met (routing check)", "met"
   "DRC, LVS and antenna rules", "clean", "clean (run 12)", "clean"
   "Scan shift through every chain, four-state reset run", "pass", "pass, 16 chains with the 92 spare flops", "pass, 16 chains"

Figures of the other configurations
-----------------------------------

The README gives every target on release 1.5 beside release 1.4, and the
section above release 1.4 beside release 1.2. The figures of release 1.1,
release 1.2 and the 95.2 MHz grade below come from
sign-off run 8 (record `Sign-off run 8`_). Sign-off runs 9 and 12 rebuilt all
three byte-identical, and run 12 left their rows of ``runs/signoff.csv``
unchanged, so these figures stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rebuilt)
     - Release 1.2 (ECO)
     - 95.2 MHz grade
   * - core_clk period
     - 12.0 ns
     - 12.0 ns
     - 10.5 ns
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 30 checks (frozen included)
     - PASS, 29 checks
   * - Setup, worst (all modes and corners)
     - +1.083 ns
     - +0.891 ns
     - +0.455 ns (func, ss, ``u_fft/u_w16_second/im_left[1]`` to ``sum_im[32]``)
   * - Hold, worst
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
   * - core_clk latest pin, skew, ss (trunk report)
     - 3.320 ns, 0.326 ns
     - 3.366 ns, 0.372 ns
     - 3.355 ns, 0.359 ns
   * - Gate pins, ss
     - 1.228 to 1.325 ns
     - 1.228 to 1.325 ns
     - 1.201 to 1.528 ns
   * - dig_clk, apb_clk, fab_clk skew, ss
     - 0.170, 0.016, 0.267 ns
     - 0.169, 0.016, 0.267 ns
     - 0.166, 0.020, 0.222 ns
   * - Antenna, DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop, fed at the strap ends
     - 1.10% (19.7 mV), 5 mW per SRAM
     - 1.10% (19.7 mV), 5 mW per SRAM
     - 1.26% (22.7 mV), 5.8 mW per SRAM
   * - Power at tt
     - 185.9 mW
     - 186.1 mW
     - 210.4 mW
   * - Idle power, ss and tt
     - 13.5%, 13.0%
     - 13.8%, 13.2%
     - 13.8%, 13.0%
   * - Gated core_clk flops
     - 96.1%
     - 95.8%
     - 95.8%
   * - Throughput (bench workload)
     - 81.39 kHz
     - 81.39 kHz
     - 93.17 kHz
   * - Synthesized, placed cells
     - 38,530, 46,841
     - 38,837, 47,157
     - 40,750, 48,823

The testbench's throughput figures (81.39 kHz for the release and the
spare-cell layout, 93.17 kHz for the grade) are slightly above the rates at
which their workloads offer sweeps (81.380 kHz for 768 dig_clk words of 16 ns,
93.006 kHz for 672 words), because the bench measures over the twelve lines
between the final beats of the first and the last position. The bench is kept
as it is.

Open items and known weaknesses
-------------------------------

Release 1.8
~~~~~~~~~~~

- Setup margin: +0.398 ns at ss in sign-off run 21 (``dma_rst_n`` to
  ``dma_out_last``), hold +0.061 ns at ff (``scan_in[5]``, func mode) and
  +0.107 ns on removal. The margin moves with the placement by some tenths of
  a nanosecond: release 1.7 read +0.534 ns, release 1.6's layout-3 +0.258 ns.
- Idle power at ss has about 0.27 mW of room below 15% (14.6% in run 21,
  11.264 of 76.9 mW). The window between sweeps keeps the pass-through's DMA
  traffic and the core_clk trunk running.
- The latest core_clk pin moves with the placement: release 1.8's second
  layout put it at 3.623 ns, over the 3.5 ns limit, with every group balanced
  to about 3.5 ns, and the released layout at 3.412 ns (release 1.7: 3.364 ns,
  the first release 1.7 placement 3.573 ns with one resampler gate).
- The flow's antenna repair left one violation on release 1.8's second layout
  (the clock net of the FFT's 64-word delay macro on met4), which only the
  sign-off's antenna check found (sign-off run 19); the released layout is
  clean.
- ID reads 0x4F430002 as in releases 1.5 to 1.7, so software can't tell the
  four apart by their ID.
- A sweep whose capture loses a word while its start word waits in the buffer
  is known to be spoiled only because the resampler holds the line of a start
  word taken while a loss is owed for 12 core_clk cycles, a figure that rests on
  the clock periods of the interface (Shuffleboard-OCT specification, section
  Release 1.7). A loss that arrives within a few cycles of the take may still
  let its line begin, which then becomes filler. When a later sweep's start
  word is stored before the spoiled sweep's start word is taken, the loss is
  known only from its record after the sweep's stored words, and a line that
  began becomes filler there.
- A capture whose start word was taken while the buffer stays full until 64
  words have been written after it tells its loss only once the read pointer
  has passed the start word plus 64, because the test of a taken start word
  works on 6-bit offsets. Its line can then end real although its sweep lost a
  word some hundreds of cycles earlier (W-5, release 1.7's fault, not changed).
- The count of a capture's loss at the release of a ``dig_rst_n`` has no time
  to spare at the minimum reset of 64 ns when a synchronizer flop on each side
  resolves a cycle late; the sweep would then count as cut and leave an unread
  gap in the count for the next reset (W-6). Release 1.7's take-over of the
  write pointer rests on the same margin.
- A start word that arrives in the cycle in which a waiting loss record is
  written is dropped though the buffer has a free word (V-3).
- The refused start rests on the argument that a line that overran began late
  (Shuffleboard-OCT specification, section Release 1.7). Where a line overruns
  for another reason, a table or span outside the maximum-rate rule, and ends
  after the next sweep start, that sweep is refused although it might have
  fitted; no test plays such a case.
- Lost start words cross as a 4-bit Gray count and captures that lost a word
  as a 5-bit one, on the argument that core_clk samples them in every cycle and
  that at most 17 gap markers are unread; no test holds more than 24 lost
  starts in one full stretch or drops more than one gap marker at a reset.
- The dig_clk side of the loss counts is cleared only while it sees
  ``core_rst_n``, so dig_clk must run during a core reset, as it must for the
  capture's write pointer.
- The crossings' ordering rests on the clock periods and the minimum reset
  lengths of the interface: a loss toggle crosses in at most three core_clk
  cycles, ahead of the next start word's one dig_clk word and two core_clk
  cycles, and a side in reset stops its pointers within three of its own cycles
  while the far side takes them over for longer (Shuffleboard-OCT
  specification, sections Layout of release 1.6 and Release 1.8). The testbench applies the
  resets alone, together, in mid-traffic and at many phases, but never from a
  random start state, and no proof covers the crossings.
- CAPTURE_SPAN one word short of the table's need makes a stop hang (N-4), and
  a span longer than the sweep makes every stop count one overrun for the next
  sweep start (N-3).
- The estimator steps on noise when ESTIMATOR_DITHER is 0 (N-12).
- The 95.2 MHz grade's crossing constraints bound neither the loss toggle and
  untold-loss crossings of release 1.7 nor the loss counts of release 1.8 (W-7);
  the grade would need them if it were rebuilt from these sources.
- The cases for W-1, W-2 and W-4 of the review of release 1.8 were played only
  in probes outside the project's testbench, W-4 with a synchronizer flop
  forced to resolve late; the bench has no case for them.
- The release 1.7 cases at the maximum rate accept 0 to 2 spoiled sweeps after
  the disturbance, since the interface does not give the buffer's room in
  cycles; the mended RTL spoils 0 after a second start and 1 or 2 after a
  reset. They and the case of a capture that overruns while its start word
  waits unread lean on the earlier cases' dispersion and twiddle tables and
  rewrite only the resampling table, because a full table load would bring
  their runs near the bench's watchdog.
- The bench's twelve runs take about a minute together in Verilator, over the
  sign-off's advice of 40 s for the gate-level and mutant runs.
- Three mutants of the sign-off's draw survive (95, 101 and 102 in release
  1.8's draw) and are proved unobservable on their own modules only (`Mutant proofs`_). The magnitude busy
  term lost the accumulator selects on the argument that a write held over a
  closed region is repeated with the same address and data (specification,
  section Layout of release 1.6); no test closes the region in that cycle and
  reads the bank back.
- The sign-off command's rtl check settles 594 of 32,229 compare points by random
  cycles, not by proof. Its equiv check proves the final netlist.
- The earlier configurations are not rebuilt or judged at this commit; release
  1.7 builds at commit 24ef5a7, release 1.6 at commit 7afc1f8 and releases 1.1
  to 1.5 at commit 6c41d1e.

The items below were written for releases 1.1 to 1.5, which build at commit
6c41d1e. Those that name the spare-cell layout's settings hold for release 1.8
too, with its own figures where the list above gives them.

Margins
~~~~~~~

- The spare-cell layout's idle power at ss, 14.3% of full load in run 12, has
  0.5 mW of room below 15%. The layout of run 11 missed the limit (15.04%)
  until the pass-through's scan chain stopped crossing the die at every band
  (Design review, finding S-10, and Spare-cell layout runs, section Idle power
  and the pass-through's scan order (spare-6)). What still draws in both
  windows beyond release 1.2 is the pass-through's 3.2 mm data wires, the
  fab_clk tree that spans both groups and the magnitude gate's second branch.
  The sign-off command's pending list is empty.
- The spare-cell layout's latest core_clk pin moves by up to 0.19 ns between
  placements of the same netlist: 3.287 ns in run 10, 3.460 ns in run 11 (10 ps
  over the 3.45 ns target) and 3.341 ns in run 12, each time under the
  ``fft_1`` copy.
- The grade's lowest gate clock pin, the FFT gate's copy ``fft_2``, sees
  1.201 ns at ss, 1 ps above the window's floor of 1.2 ns. The build repeats
  exactly, so the figure holds for this layout, but a new placement of the
  grade can push it under the floor, and the trunk stage places that copy's
  gate by query without a margin.
- ``dma_rst_n`` keeps +0.540 ns at ss on its repeater chain in the spare-cell
  layout, the smallest DMA port margin. The chain's wires are routed on the
  layers that the router picks, and no rule holds them to met3 and met4.
- The grade's bench runs (eleven, with the grade's cases for the workload,
  sweep50k, average16 and estimator runs and the release's cases for the
  others) take about 37 s together in Verilator, close to the sign-off's
  advice of 40 s.

Layout
~~~~~~

- Release 1.2 and the grade place the pass-through's data stages in the middle
  of the block, not beside their pins as the plan puts them, so each DMA port
  path carries up to about 2 mm of buffered wire. The port budgets are met with
  it (Integration notes, section DMA pass-through). The spare-cell layout puts
  them beside their pins.
- The spare-cell layout holds 92 spare modules, not the plan's 65. The grid
  gives 54 over the rows, and the reach of 250 um adds 38 in the channels
  between macros and along the rows' ends. Modules are laid with 10 um of the
  reach in hand and laid again where repair and legalization moved a register
  out of reach. A later placement can need more or fewer.
- In the spare-cell layout the magnitude region's gate stands as two copies, as
  the FFT region's stands as four, because one gate put a spare flop at
  3.509 ns, over the 3.5 ns limit (Spare-cell layout runs, section Clock gates
  and the latest pin (spare-3 and spare-4)). Release 1.2 and the grade have one
  magnitude gate.
- Four spare flops stand in the ungated branch, where their nearest register
  is, and count among the ungated core_clk flops.
- The spare-cell layout's decap cells are spacer cells, which the ECO flow of
  release 1.2 removes with the fill before it routes. A metal-only ECO on the
  spare-cell layout must keep them.
- The new registers of the ECO stand up to 44 um from the neighbour whose clock
  leaf they share, and the longest scan insertion spans 134 um, because the ECO
  keeps new cells off the sites under released met1 wires. The trunk report and
  the scan shift run cover both.
- GDS files differ from run to run in their write times alone, so the
  byte-for-byte comparison of the release builds' GDS uses a digest that leaves
  the dates out (``scripts/gds_digest.py``).

Verification
~~~~~~~~~~~~

- The project's own equivalence run (``make equivalence``) is not run on the
  ECO netlist, for the reason below. The sign-off command's equiv and rtl
  checks prove it against the resynthesized patched RTL. On the grade it proved
  the synthesized and placed netlists of run fast-4 (``make fast-do
  GOALS=equivalence``), which ``make signoff`` does not run. CI proves the
  spare-cell layout's synthesized and placed netlists, spares and the clear's
  inverter copy included (``make spare-do GOALS=equivalence``).
- The FFT region's gate is built in the layout as four copies that share one
  enable (Shuffleboard-OCT specification, section Clocking). The RTL and the
  synthesized netlist hold one gate. The sign-off command's equivalence check
  proves the final netlist, copies included, equal to the synthesized one. The
  project's own equivalence run covers the synthesized and placed netlists,
  which come before the copies. On the final netlist it gives no answer within
  600 s, because it does not take the copies for enables (`Tools`_, section
  Equivalence).
- Four mutants of control logic survive the testbench (94, 97, 98 and 103 of
  the sign-off's draw, in ``fft_read_queue``, ``magnitude`` and
  ``dispersion``), and the sign-off's mutant check still lists them. Each is
  proved unobservable on its own module (`Mutant proofs`_), under assumptions
  on the module's inputs that the checking bench asserts in every testbench
  run. The proofs are not proofs of the whole block, and mutant 97's proof
  compares the line pattern only where it is valid.
- The sign-off command's rtl check settles 585 to 588 of about 31,900 compare
  points (partial products in the dispersion stage) by 20,000 random cycles,
  not by proof, in all three builds. Its equiv check proves the final netlists.
- The testbench's cases with a held sweep start (a ``dig_rst_n`` during a
  line with the next start held, an early start whose padding makes the next
  sweep overrun) rest on timing margins of a few dig_clk cycles in the bench's
  stimulus, so a change of the capture latency could move them into another
  case.
- The CUT_COUNT wrap at 2^32 is not simulated. A read of 0x003C in the first
  cycle after ``core_rst_n`` rises ends with ``apb_pslverr`` as for every
  register, because the bridge's core side is still in reset.
- In simulation the SRAM model writes once at power-up while its pins start at
  0.
- The layout tool's antenna check passed a net that the sign-off's failed
  (`Tools`_, section Antenna check). The flow protects the SRAM clock pins for
  it, and only the sign-off's check covers any other such net.

Estimates and models
~~~~~~~~~~~~~~~~~~~~

- Figures that rest on the SRAMs' typical-only timing and power views are
  estimates: every path to or from an SRAM, the latest SRAM clock pins, the
  power and the IR drop.
- The grade's IR figure takes the specification's 5.8 mW per SRAM, while the
  power report gives the SRAMs about 9 mW each, so it stays an estimate.
- The idle power check reads the power report's totals, which carry three
  significant figures, so its figures are good to about half a unit of their
  last digit (full load reads 75.9 mW at ss in both builds).
- The timing model reads the resets 1.3 ns optimistic, because their 12 ns
  bound ignores clock latency, which a model arc can't. Outputs read up to
  0.07 ns pessimistic (Integration notes, section Timing model accuracy). The
  grade's model reads its resets 1.6 ns optimistic and its outputs up to
  0.085 ns pessimistic.
- The spare-cell layout's timing model reads the DMA outputs up to 0.121 ns
  pessimistic (the flat design takes clock reconvergence credit on the longer
  fab_clk tree) and its resets 0.87 ns optimistic.

Function
~~~~~~~~

- A line that a sweep start or a capture reset cuts short can spoil the next
  sweep, because it is padded at one point per cycle. From release 1.2 on,
  CUT_COUNT and IRQ_STATUS bit 3 report such cuts. A sweep start that arrives
  after RUN = 0 while the capture span still runs is counted as an overrun, as
  the interface document states.

Release 1.5 (metal-only ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.5's worst setup path, +0.227 ns at ss, runs from the bridge's
  posted-write FIFO through read data bit 4's new buffer, mux, a21oi and xor2,
  in modules 34 and 73, back to ``transfer_data[4]``. Release 1.4's worst was
  +0.557 ns on ``dma_rst_n``.
- IRQ_ENABLE bit 4 stands in spare_69_9, about 600 um from ``u_control``, with
  a buf_4 on its D and on its Q, because only one ungated spare flop near
  ``u_control`` could be reached with the clock wiring held.
- ECO 2 used most of the spare gates near ``u_control``: 8 of module 34's 9
  cells and 7 of module 73's. A later metal-only change in ``u_control`` will
  have to reach farther modules through buf_4 repeaters.
- The D pins of spare_34_9, spare_20_9 and spare_82_9, and the scan input behind
  spare_44_9, lie under held clock met1 that the router can't pass, so those
  flops can't take a new register in metal only with the clock wiring held.
- The nets were found by simulation signatures. The flush-end decode
  (``u_control/_0147_``) is 1 in only 10 of the 65,536 states, so its match
  also rests on its four inputs, each matched on thousands of states. The
  synchronized core reset can't be matched, because the layout's scan bypass
  sits on it, and its leaves were taken from the buffer tree below the reset
  synchronizer.
- The ECO stage leans on the router's completion of partly routed nets: a
  changed net keeps its wire and the router adds only the new connections.
  Another router would have to do the same, or each changed net's pins would
  need a way in with the held wiring round them, which several did not have.
- The release 1.5 LEF equals release 1.4's pin by pin and obstruction by
  obstruction, but lists VGND and VPWR at another place in the file.
- The sign-off's mutant draw put no mutant on the new logic, so no mutant of
  STOPPED, IRQ_ENABLE bit 4, the ID or ``irq_level`` was judged. The bench was
  seen to fail on two faulty designs (STOPPED never set, a clear winning over
  the set).
- The changed-mask report takes about 11 minutes, since the XOR of each of the
  52 layers of the flattened top cell runs on one core.

Building
--------

Sign-off
~~~~~~~~

``make signoff`` builds the layout from the RTL to GDS and its hand-off views,
and makes the patched testbench, then runs the sign-off command ``signoff`` on
``signoff/oct_processor.toml`` and the project's own checks on the final
database: trunk report, hold record, model read-back, gated-flop share,
four-state reset run, scan shift and idle power at ss and tt, 8 steps in all
(``scripts/signoff.sh``). Set ``SIGNOFF_OPTIONS=--record`` to write the record.
Stages are redone when the contents of their inputs change. Sign-off run 18
took 63 minutes from a clean checkout: 8 minutes of build and hand-off views,
45 minutes of the sign-off command and 10 minutes of the project's checks
(record `Sign-off run 18`_).

At commit 6c41d1e, ``make signoff`` builds and judges the five earlier
configurations in two lanes (44 steps, 3 h 38 min in sign-off run 13). Two
sign-off runs at once peaked at about 38 GB in run 10, so a third run beside
them can run the machine out of memory, as a third, partial sign-off run did in
run 13.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` makes the patched testbench, then checks the reference model, runs
the testbench with mutants and coverage through the sign-off command, proves the
three surviving mutants unobservable and runs their assumption checks (each also
on a bad input), builds the layout through placement, holds it to the
floorplan, scan, pass-through and spare targets, plants one fault of each kind
and sees each refused, proves the synthesized and placed netlists equal to the
RTL and runs the sign-off command's early checks on the placed design, 11 steps
in two lanes side by side. On a clean clone of commit 962c178 with an empty
HOME it took 1,277 s (21.3 min, 11 steps passed), beside sign-off run 21. A
clean clone of commit b123d9d, before the last testbench case, had passed all
11 steps in 1,127 s. The testbench's twelve runs take about a minute together
in Verilator, over the sign-off's advice of 40 s for the gate-level and mutant
runs.

Targets of the layout
---------------------

- ``make synth``, ``floorplan``, ``place``, ``trunk``, ``cts``, ``route``,
  ``final`` and ``gds`` build the stages in ``build/oct_processor``, each from
  the saved database of the stage before, and ``make handoff`` writes the
  hand-off views.
- ``make bench`` runs the sign-off command's lock, design, bench, mutant and
  coverage checks, and ``make early`` its early checks on the placed design.
- ``make trunk-report``, ``hold-report``, ``handoff-model-check``, ``checks``
  (gated-flop share, four-state reset run, scan shift and idle power),
  ``port-slack`` and ``unit-slack`` report on the final layout.
- ``make picture`` draws the README's picture, ``make clock-picture`` the clock
  wiring, and ``make proofs`` runs the mutant proofs (`Mutant proofs`_).
- ``python3 model/rate_rule.py TABLE`` applies the maximum-rate table rule
  (Shuffleboard-OCT interface, section Digitizer).

Targets of the earlier configurations
-------------------------------------

The targets below are those of commit 6c41d1e, whose Makefile holds them; this
checkout keeps them in ``eco/previous.mk``.

Targets of the ECO
~~~~~~~~~~~~~~~~~~

- ``make eco-sources`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy
  of the frozen sources in ``build/oct_processor_eco/src``.
- ``make eco-patch`` synthesizes the added logic (``eco/cut_count_eco.v``) alone.
- ``make eco`` runs the ECO stage (``flow/eco.tcl``) on the routed release 1.1
  database, and ``make eco-gds`` and ``make eco-handoff`` write its GDS and
  views.
- ``make eco-bench`` runs the sign-off command's function checks on the patched
  copy, and ``make eco-picture`` draws the new cells and their wires.

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

- ``make fast-sources`` applies the ECO patch to a copy of the frozen sources
  in ``build/oct_processor_fast/src``.
- ``make fast``, ``make fast-gds`` and ``make fast-handoff`` build the grade
  with ``constraints/oct_processor_fast.*.sdc`` and ``fast/settings.tcl``.
- ``make fast-bench`` runs the sign-off command's lock, design and bench checks
  on the grade, ``make cases-fast`` writes its cases (``tests/cases_fast``),
  ``make fast-footprint`` compares its abstract with release 1.2's,
  ``make fast-picture`` draws ``runs/fast.png``, and ``make fast-do
  GOALS="..."`` runs any other goal, such as ``unit-slack``, on the grade.

Targets of ECO 2
~~~~~~~~~~~~~~~~

- ``make eco2-sources`` applies both ECOs' patches to a copy of the frozen
  sources in ``build/oct_processor_eco2/src``, and ``make eco2-synth``
  synthesizes it for the equivalence check.
- ``make eco2-nets`` finds the nets that the change needs in release 1.4's
  netlist, and ``make eco2-assign`` places the patch on spares and compares the
  table with ``eco2/spares.csv``.
- ``make eco2``, ``make eco2-gds`` and ``make eco2-handoff`` run the ECO stage
  on the spare-cell layout's routed database and write its GDS, views, spare
  list and changed-mask report.
- ``make eco2-bench`` runs the sign-off command's function checks on the
  patched copy, ``make eco2-footprint`` compares the abstract with release
  1.4's, ``make eco2-masks`` and ``make eco2-masks-bad`` write the
  changed-mask report and see a planted poly shape refused, ``make
  eco2-picture`` draws ``runs/eco2-spares.png``, and ``make eco2-do
  GOALS="..."`` runs any other goal on it.

Targets of the spare-cell layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make spare-sources`` applies the ECO patch to a copy of the frozen sources
  in ``build/oct_processor_spare/src``.
- ``make spare-place``, ``make spare``, ``make spare-gds`` and ``make
  spare-handoff`` build the layout with release 1.1's constraints and
  ``spare/settings.tcl``, and the hand-off adds the spare list.
- ``make spare-floorplan-check`` and ``make spare-floorplan-check-bad`` hold
  the placement to its targets and plant a fault of each new kind, ``make
  spare-footprint`` compares its abstract with release 1.2's, ``make
  spare-picture`` and ``make spare-modules-picture`` draw ``runs/spare.png`` and
  ``runs/spare-modules.png``, and ``make spare-do GOALS="..."`` runs any other
  goal, such as ``port-slack``, on it.

Other targets
~~~~~~~~~~~~~

``make clock-picture`` draws the clock wiring of the final layout, and
``make proofs`` runs the mutant proofs (`Mutant proofs`_). The hand-off views
of every configuration are listed in the Integration notes, section Hand-off
folders.

.. _Runs: ../runs/README.rst
.. _ECO 2: ../runs/eco-2.rst
.. _Sign-off run 8: ../runs/signoff-8.rst
.. _Sign-off run 12: ../runs/signoff-12.rst
.. _Sign-off run 13: ../runs/signoff-13.rst
.. _Tools: ../tools/README.rst
.. _Mutant proofs: ../proofs/README.rst
.. _Release 1.6 layout runs: ../runs/release16.rst
.. _Sign-off run 15: ../runs/signoff-15.rst
.. _Release 1.7 layout runs: ../runs/release17.rst
.. _Sign-off run 16: ../runs/signoff-16.rst
.. _Sign-off run 17: ../runs/signoff-17.rst
.. _Sign-off run 18: ../runs/signoff-18.rst
.. _Release 1.8 layout runs: ../runs/release18.rst
.. _Sign-off run 21: ../runs/signoff-21.rst
