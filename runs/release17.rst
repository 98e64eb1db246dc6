Release 1.7 layout runs
=======================

Release 1.7 is the release 1.6 function with two faults of the capture and the
resampler mended (Shuffleboard-OCT specification, section Release 1.7), laid
out anew as ``oct_processor`` with release 1.6's settings. Each layout below was
built from RTL to the hand-off views by ``make handoff`` in the project's build
folder, four threads for the layout tool, in about 12 minutes. The timing
figures of the flow come from its finish stage (its own extraction), the others
from the runs named.

The mended function at the maximum rate
---------------------------------------

Before the layout, the mended RTL (commit 08cdc6e) and release 1.6's RTL were
run on the faults' inputs with a probe testbench outside the project: the
table of 128 steps of 1.0 and then 1.5, CAPTURE_SPAN 737, AVERAGE_COUNT 0 and
40 sweeps, with one disturbance in sweep 8. Counts are the rises of
LINE_COUNT, CUT_COUNT and OVERRUN_COUNT.

.. list-table::
   :header-rows: 1

   * - Input
     - Release 1.6
     - Release 1.7
   * - one more sweep start g words into sweep 8, g = 1 to 40, 768-word sweeps (40 inputs) and 800-word sweeps (40)
     - 8, 1, 32 at 768 words
     - 39, 1, 1 for every g at both periods
   * - ``dig_rst_n`` of 64 to 300 ns from words 270 to 670, 768-word sweeps
     - 39, 1, 0
     - 39, 1, 0
   * - ``dig_rst_n`` of 400 to 800 ns from words 270 to 670, 768-word sweeps
     - 8, 1, 31
     - 37, 1, 2
   * - ``dig_rst_n`` of 1 to 2.2 us from words 270 to 670, 768-word sweeps
     - 8, 1, 31 (38, 1, 0 where the reset covers sweep 9's start)
     - 38, 1, 1 (38, 1, 0 where the reset covers sweep 9's start)
   * - ``dig_rst_n`` of 0.1 to 2.2 us at 770, 800, 900 and 1,100-word sweeps
     - not run
     - 37 to 39 real lines, at most two sweeps spoiled after the cut line
   * - start words on 0, 2 and 4, then 6, 12 or 20 lost starts 2 words apart, a pause and three sweeps of 1,250 words
     - 3, 2, 7 / 3, 2, 8 / 3, 2, 8
     - 3, 2, 7 / 3, 2, 13 / 3, 2, 21

With the refusal of a start behind an overran line taken out of the mended RTL
(a spoiled held start still begins no line), the resets of 400 to 800 ns still
gave 8, 1, 31: the line after the cut one began 30 to 60 cycles late, too
little to overrun while held and enough to overrun once it ran.

The testbench cases that now cover both faults (patch ``tests/release17_tb.patch``)
were written from the interface description apart from the RTL change. On
release 1.6's RTL the ``cuts`` and ``resets`` runs fail with LINE_COUNT +8 in 40
sweeps and the ``overrun`` run with OVERRUN_COUNT +8 against 13; on the mended
RTL all twelve runs pass in the simulator.

layout-1: the mended RTL (commit 08cdc6e)
-----------------------------------------

Synthesis gave 38,911 cells. Routing ended with no overflow, no wiring fault
and no antenna violation. The flow met setup at ss (+0.327 ns on core_clk,
+0.422 ns on fab_clk) and hold at ff (+0.130 ns on core_clk, +0.106 ns on
dig_clk). The hold record, model read-back, gated-flop share (95.4%, 8,683 of
9,097), four-state reset run and scan shift passed, and the idle power came to
10.964 of 76.9 mW at ss (14.3%) and 12.964 of 94.9 mW at tt (13.7%).

The trunk report failed: the latest core_clk pin stood at 3.573 ns at ss,
over the 3.5 ns limit. The resampler region's tree (1,215 pins from y 22 to
2,024 um, its gate on the trunk at y 636 um) went up to y 1,515 um and back
and stood 2.2 ns below the gate, and every other group was balanced to its
mean of 3.526 ns. Release 1.6's placement of the same region had given a
tree 0.3 ns shallower. The resampler gate now stands as two copies, as the
magnitude and FFT gates do (commit dba5f88).

layout-2: two copies of the resampler gate (commit dba5f88)
-----------------------------------------------------------

The copies took 229 and 986 of the region's pins. The latest core_clk pin came
to 3.347 ns at ss (skew 0.324 ns), the gates to 1.268 to 1.676 ns, and the
trunk report passed. The flow met setup at ss (+0.530 ns on core_clk, +0.508
ns on fab_clk) and hold at ff (+0.110 ns on core_clk, +0.143 ns on dig_clk),
with no overflow, wiring fault or antenna violation. The hold record, model
read-back, gated-flop share (95.4%), four-state reset run and scan shift
passed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - WNS core_clk, flow (ns)
     - Hold, flow at ff (ns)
     - Latest core_clk pin at ss (ns)
     - Overflow
   * - layout-1
     - 08cdc6e
     - +0.327
     - +0.106
     - 3.573
     - 0
   * - layout-2
     - dba5f88
     - +0.530
     - +0.110
     - 3.347
     - 0
   * - layout-3
     - 91b0196
     - +0.400
     - +0.100
     - 3.364
     - 0

Sign-off run 16 signed layout-2 off (record `Sign-off run 16`_).

layout-3: a line held while the capture owes a loss (commit 91b0196)
--------------------------------------------------------------------

A review of the change found that a sweep whose capture loses a word while its
start word waits behind a held start still began a line, which became filler a
few cycles later (Design review, finding V-1). The capture now hands core_clk
its untold loss as a level, and the resampler holds the line of a start word
taken while it is high for 12 core_clk cycles (Shuffleboard-OCT specification,
section Release 1.7). On the review's two cases the RTL before the change gave
3 and 2 real lines, and the changed RTL 4 and 4, as the interface asks; the
probes of the table above gave the same counts as before, and all twelve bench
runs passed in the simulator.

Synthesis gave 38,985 cells. The flow met setup at ss (+0.400 ns on core_clk,
+0.544 ns on fab_clk) and hold at ff (+0.100 ns on core_clk, +0.118 ns on
dig_clk), with no overflow, wiring fault or antenna violation. The trunk report
passed (latest core_clk pin 3.364 ns, gates 1.275 to 1.700 ns), and so did the
hold record, model read-back, gated-flop share (95.4%, 8,688 of 9,103),
four-state reset run, scan shift and idle power (14.5% at ss, 13.9% at tt).
Sign-off runs 17 and 18 rebuilt this layout byte for byte from clean checkouts
of commits 11df23f and fc2b1e9, which add testbench cases only (records
`Sign-off run 17`_ and `Sign-off run 18`_).

.. _Sign-off run 16: signoff-16.rst
.. _Sign-off run 17: signoff-17.rst
.. _Sign-off run 18: signoff-18.rst
