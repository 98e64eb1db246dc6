Releases
========

``oct_processor`` is kept in four configurations, and ``make signoff`` builds
and judges all four from one checkout. Release 1.1 is the original layout.
Every later configuration carries the release 1.2 function, which is release
1.1 with the line-cut count, on release 1.2's footprint.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release
     - Layout
     - core_clk period
     - Built from
   * - ``oct_processor``
     - 1.1
     - the original layout, rebuilt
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

The frozen RTL and scripts still rebuild release 1.1 exactly, the ECO stage
applies the change to it, and the grade and the spare-cell layout build from
the patched sources in folders of their own. The ports, pins and outline that
the chip top sees are described in the `Integration notes <integration.rst>`_.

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

Each run has a record of its own, and runs are named as in the table of runs
(`Runs`_).

Figures of the other configurations
-----------------------------------

The README gives every target on the spare-cell layout beside release 1.2.
The figures of release 1.1, release 1.2 and the 95.2 MHz grade below come from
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

Building
--------

Sign-off
~~~~~~~~

``make signoff`` builds release 1.1 from the RTL to GDS, applies the ECO to
its routed database, builds the 95.2 MHz grade and the spare-cell layout, side
by side, and writes the hand-off views of all four. It then runs the sign-off
command ``signoff`` on the four configurations (``oct_processor``,
``oct_processor_eco``, ``oct_processor_fast`` and ``oct_processor_spare``), two
at a time, with the project's own checks on each database (trunk report, hold
record, model read-back, gated-flop share, four-state reset run, scan shift and
idle power at ss and tt, each with the grade's period, constraints and cases on
the grade), and holds the grade's and the spare-cell layout's abstracts to
release 1.2's. Set ``SIGNOFF_OPTIONS=--record`` to write the record. Stages are
redone when the contents of their inputs change.

Sign-off run 12 took 2 h 38 min from a clean checkout, with nothing else on the
machine: 17 minutes of builds, then release 1.1 and the ECO in one lane and the
spare-cell layout and the grade in the other, each lane about 2 h 10 min
(record `Sign-off run 12`_). Two sign-off runs at once peaked at about 38 GB in
run 10, so a third run or CI beside them can run the machine out of memory.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` checks the reference model, runs the testbench with mutants and
coverage through the sign-off command on the frozen sources and on the patched
copy of release 1.2, runs the grade's testbench at 10.5 ns with its own cases
through the sign-off command's lock, design and bench checks, proves the four
surviving mutants unobservable and runs their assumption checks (each also on
a bad input), builds the spare-cell layout through placement, holds it to the
floorplan, scan, pass-through and spare targets, plants one fault of each new
kind and sees each refused, proves the placed netlist equal to the RTL and runs
the sign-off command's early checks on it. CI places the spare-cell layout,
not release 1.1, whose scripts are frozen and which ``make signoff`` rebuilds
byte for byte.

The checks run in two lanes side by side, the function checks in one and the
spare-cell layout's placement with its checks in the other. CI took 660 s
(11.0 min) on a clean clone of commit 8334505 with an empty HOME and nothing
else on the machine, 13 steps passed, and 655 s with the spare-cell layout's
release run beside it. In one lane the same steps had taken 1,227 s
(20.5 min) at commit 527da32.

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
.. _Sign-off run 8: ../runs/signoff-8.rst
.. _Sign-off run 12: ../runs/signoff-12.rst
.. _Tools: ../tools/README.rst
.. _Mutant proofs: ../proofs/README.rst
