Release 1.8 layout runs
=======================

Release 1.8 is release 1.7 with the capture's loss records kept through
``dig_rst_n`` (Shuffleboard-OCT specification, section Release 1.8), laid out
anew as ``oct_processor`` with release 1.7's settings. Each layout below was
built from RTL to the hand-off views by ``make handoff`` in the project's build
folder, four threads for the layout tool, in about 12 minutes. The timing
figures come from the flow's finish stage (its own extraction).

The mended function
-------------------

Before the layouts, the RTL and release 1.7's RTL were run on the fault's input
with a probe testbench outside the project: AVERAGE_COUNT 0, the table of 128
steps of 1.0 and then 1.5, CAPTURE_SPAN 737, sweep starts on words 0, 2 and 4
(the third 100 words long), in a second form six more start words 2 apart from
word 104 (the last sweep 200 words long), ``dig_rst_n`` from word 250, 300, ...
550 for 64, 200, 500 and 1,000 ns, and three sweeps of 1,250 words after a
pause. Counts are the rises of LINE_COUNT, CUT_COUNT and OVERRUN_COUNT.

.. list-table::
   :header-rows: 1

   * - Input (28 of each form)
     - Release 1.7
     - Release 1.8
   * - three starts
     - 3, 2, 0, ``STATUS.OVERRUN`` clear
     - 3, 2, 1, set
   * - three starts and six lost start words
     - 3, 2, 0, clear
     - 3, 2, 7, set

A second probe played the testbench's slow-tail case (sweeps on words 0, 329
and 389, then every 1,000 words, the line of sweep 0 ending on steps of 0.125,
so that sweeps 1 and 2 lose words while a start word waits unread) with a
``dig_rst_n`` of 64 or 500 ns at words 340 to 1,500, 60 inputs. Release 1.7
lost one or both overruns whenever the reset came between words 340 and 740,
and counted sweep 2's held start as cut where its sweep had overrun first. The
mended RTL counted both overruns at every reset time, the held start as an
overrun alone, and every sweep exactly once (lines, cuts and overruns add up to
the sweeps captured). At words 780 to 1,500 both releases gave the same counts.

Release 1.7's probe battery of the maximum rate (256 inputs: a second start g =
1 to 40 words into sweep 8, resets of 64 ns to 2.2 us at 768 to 1,100-word
sweeps, and the lost-start trains) gave release 1.7's counts in every input.

The case in the project's testbench (patch ``tests/release18_tb.patch``, run
``resets``) was written from the interface description apart from the RTL
change. On release 1.7 it fails with OVERRUN_COUNT +0 and the flag clear in all
eight episodes; on release 1.8 all twelve runs pass in the simulator.

layout-1: the dropped words read out one per cycle (commit 393c7ad)
-------------------------------------------------------------------

The first form of the change let core_clk read the dropped words out one per
cycle and delivered the reset's cut when the read-out ended. Synthesis gave
39,032 cells, and the flow met setup at ss (+0.535 ns on core_clk, +0.440 ns on
fab_clk) and hold at ff (+0.049 ns on core_clk, +0.110 ns on dig_clk), with no
overflow, and the flow's hand-off check passed. A review of the change then
showed that the read-out held the cut up to about 30 core_clk cycles after the
release: on a held sweep with 19 words in the buffer a 64 ns reset let line 0
end real and the held start begin its line, and at 768-word sweeps the next
sweep overran (lines +1 and cuts +1 against release 1.7's +2 and +2). A loss after the release but
before the read-out ended also counted twice. The layout was not signed off.

layout-2: the dropped words classified at the release (commit 373ceed)
----------------------------------------------------------------------

The read side takes over the write pointer during the reset as in release 1.7
and classifies the dropped words in the cycle of the release, against a Gray
count of the captures that lost a word. On the review's cases it gives release
1.7's lines and cuts, and on the probes above the same counts as layout-1.
Synthesis gave 40,322 cells (release 1.7: 38,985), and the core area came to
46.18% of the frozen core at the floorplan (46.07% for release 1.7). Routing
ended with no overflow. The flow met setup at ss (+0.342 ns on core_clk, +0.507
ns on fab_clk) and hold at ff (+0.094 ns on core_clk, +0.100 ns on dig_clk),
and the gate arrivals on global routes stood at 1.272 to 1.701 ns.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Cells from synthesis
     - WNS core_clk, flow (ns)
     - Hold, flow at ff (ns)
     - Overflow
   * - layout-1
     - 393c7ad
     - 39,032
     - +0.535
     - +0.049
     - 0
   * - layout-2
     - 373ceed
     - 40,322
     - +0.342
     - +0.094
     - 0
   * - layout-3
     - 2d70388
     - 40,064
     - +0.363
     - +0.109
     - 0

A second review of layout-2's RTL found that a loss could be told while the
write side held for the reset, because the read side's take-over of the write
pointer makes every start word look taken. Nominally the hold comes a dig_clk
cycle earlier, but with the hold's synchronizer flop resolving late (forced in
a probe) the toggle spoiled the line in progress, which lost nothing, and the
release counted the real loss as well: cuts +1 and overruns +4 for three lost
sweeps (Design review, W-4). Layout-2 was not signed off.

layout-3: no loss told in the hold (commit 2d70388)
---------------------------------------------------

The capture tells no loss once the write side holds, and the release counts it.
The case gives overruns +3, and resets at words 0 to 60 of it, with the late
flop forced and without, count exactly the sweeps that lost words. The issue's
probes, the slow-tail probes and release 1.7's battery give layout-2's counts,
and all twelve bench runs pass. Synthesis gave 40,064 cells. Routing ended with
no overflow. The flow met setup at ss (+0.363 ns on core_clk, +0.423 ns on
fab_clk) and hold at ff (+0.109 ns on core_clk, +0.133 ns on dig_clk), and the
gate arrivals on global routes stood at 1.275 to 1.697 ns.
