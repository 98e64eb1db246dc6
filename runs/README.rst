Runs
====

Every run that decided something is listed here, newest last, with a record of
its own. Timing is at ss 100C 1.60 V. Before clock tree synthesis the clocks are
ideal. Area is the standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells (placed, no taps)
     - Record
   * - size-t4
     - 6fd55cf
     - placement
     - +0.507
     - 0
     - +0.100
     - not routed
     - not routed
     - 47,013
     - size.rst
   * - size-t3
     - 6fd55cf, RESAMPLE_TAPS = 3
     - placement
     - +0.424
     - 0
     - +0.394
     - not routed
     - not routed
     - 43,768
     - size.rst
   * - size-t2
     - 6fd55cf, RESAMPLE_TAPS = 2
     - placement
     - +0.616
     - 0
     - +0.161
     - not routed
     - not routed
     - 42,518
     - size.rst
   * - placed-1
     - 4f87f86
     - placement
     - +0.520
     - 0
     - +0.286
     - not routed
     - not routed
     - 45,692
     - bench.rst
   * - signoff-1
     - cbb0578
     - GDS, whole sign-off run
     - +0.504 (all modes and corners)
     - 0
     - +0.035
     - 0
     - 0 router, 2 npc.2 in KLayout
     - 588,250 um2 of cells
     - signoff-1.rst
   * - signoff-2
     - 9662fe5
     - GDS, whole sign-off run
     - +0.579 (all modes and corners)
     - 0
     - +0.072
     - 0
     - 0 router, 1 npc.2 in KLayout
     - 604,609 um2 of cells
     - signoff-2.rst
   * - signoff-3
     - 2bc2bc4
     - GDS, whole sign-off run
     - +0.930 (all modes and corners)
     - 0
     - +0.048
     - 0
     - 0 router, 2 npc.2 in KLayout
     - 608,750 um2 of cells, 46,912 cells
     - signoff-3.rst
   * - signoff-4
     - a68d161
     - GDS, whole sign-off run
     - +0.689 (all modes and corners)
     - 0
     - +0.043
     - 0
     - 0 router, 0 in KLayout
     - 607,689 um2 of cells, 47,457 cells
     - signoff-4.rst
   * - ir-4
     - a68d161, strap-end sources
     - power and IR drop only
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - same layout as signoff-4
     - signoff-4.rst
   * - flow-5
     - cts.tcl of eb4e238 with clkinv_16 and clkbuf_16 at 36 sinks, run 4's placement
     - GDS, trunk report
     - +0.445
     - 0
     - +0.115
     - 0
     - 0 router
     - not counted
     - clock-5.rst
   * - clock-5
     - eb4e238, run 4's placement
     - GDS, trunk report (core_clk latest 3.516 ns)
     - +0.930
     - 0
     - +0.111
     - 0
     - 0 router
     - not counted
     - clock-5.rst
   * - signoff-5 (release 1.0)
     - c5a6d3e, clean checkout
     - GDS, whole sign-off run, SIGNOFF PASS
     - +1.054 (all modes and corners)
     - 0
     - +0.045
     - 0
     - 0 router, 0 in KLayout
     - 607,863 um2 of cells, 47,091 cells
     - signoff-5.rst
   * - clock-6a
     - c26cde8 with the FFT gate moved to the centre of its pins, run 5's placement
     - tree stage (FFT latest 3.709 ns on global routes)
     - +0.438 (tree stage)
     - 0
     - +0.072 (tree stage)
     - not routed
     - not routed
     - not counted
     - clock-6.rst
   * - clock-6b
     - 10c0d24 without the tree option of dbc31be, run 5's placement
     - tree stage (core_clk latest 3.332 ns on global routes)
     - +0.475 (tree stage)
     - 0
     - +0.082 (tree stage)
     - not routed
     - not routed
     - not counted
     - clock-6.rst
   * - clock-6c
     - 10c0d24, run 5's placement
     - GDS, trunk report (core_clk latest 3.320 ns)
     - +0.925
     - 0
     - +0.095
     - 0
     - 0 router
     - not counted
     - clock-6.rst
   * - signoff-6 (release 1.1)
     - 5d4ccb7, clean checkout
     - GDS, whole sign-off run, SIGNOFF PASS, every project check passed
     - +1.083 (all modes and corners)
     - 0
     - +0.078
     - 0
     - 0 router, 0 in KLayout
     - 616,003 um2 of cells, 46,841 cells
     - signoff-6.rst
   * - eco-1a
     - 8685953, main build
     - ECO stage on the routed release 1.1 database; sign-off checks of the ECO configuration but not bench (``--only``)
     - met (slack check passed)
     - 0
     - met
     - 0 router
     - 0 router, 0 in KLayout
     - 301 cells added; goals failed on 781 nets rerouted (at most 600)
     - eco-1.rst
   * - eco-1
     - a432de9, main build
     - ECO stage with the new cells clear of released met1 wires; sign-off frozen, goals, slack, clocks, routing and antenna checks (``--only``)
     - +0.891
     - 0
     - +0.078
     - 0 router
     - 0 router
     - 316 cells added, 562 nets rerouted, 0 moved
     - eco-1.rst
   * - signoff-7 (release 1.2)
     - a432de9, clean checkout
     - GDS of release 1.1 and of its ECO, whole sign-off runs of both configurations, SIGNOFF PASS on each, every project check passed
     - +0.891 (ECO), +1.083 (release 1.1)
     - 0
     - +0.078
     - 0
     - 0 router, 0 in KLayout
     - 618,630 um2 of cells, 47,157 cells (ECO)
     - signoff-7.rst
   * - fast-1
     - 114f599 with the grade's constraints, main build
     - GDS of the 95.2 MHz grade, whole sign-off run (failed antenna, clocks, power and ir)
     - +0.530 (10.5 ns)
     - 0
     - +0.100
     - 0
     - 0 router, 0 in KLayout
     - 40,750 synthesized
     - fast.rst
   * - fast-2
     - 1a28a4a without ``sharpen_balance``, main build
     - GDS; sign-off antenna and clocks checks (``--only``)
     - +0.423 (10.5 ns)
     - 0
     - +0.101
     - 0
     - 0 router
     - not counted
     - fast.rst
   * - fast-3
     - 5582b2b, main build
     - GDS; sign-off antenna, clocks, power, ir, slack, electrical and routing checks (``--only``)
     - +0.311 (10.5 ns)
     - 0
     - +0.101
     - 0
     - 0 router
     - not counted
     - fast.rst
   * - fast-4
     - b3543d4, main build
     - GDS, whole sign-off run (29 passed, record aside), every project check passed
     - +0.455 (all modes and corners)
     - 0
     - +0.078
     - 0
     - 0 router, 0 in KLayout
     - 612,760 um2 of cells, 48,823 cells
     - fast.rst
   * - signoff-8 (release 1.3)
     - b3543d4, clean checkout
     - GDS of release 1.1, its ECO and the 95.2 MHz grade, whole sign-off runs of the three configurations, SIGNOFF PASS on each; 24 of 25 script steps passed (the grade's model read-back read release 1.1's model, mended in ec6e394 and passed again)
     - +0.455 (grade, 10.5 ns), +0.891 (ECO), +1.083 (release 1.1)
     - 0
     - +0.078
     - 0
     - 0 router, 0 in KLayout
     - 612,756 um2 of cells, 48,823 cells (grade)
     - signoff-8.rst
   * - signoff-9 (release 1.3)
     - cc886ae, clean checkout
     - GDS of release 1.1, its ECO and the 95.2 MHz grade, byte-identical to run 8's; whole sign-off runs of the three configurations, SIGNOFF PASS on each; 25 of 25 script steps passed, each model read-back on its own model; three release runs passed
     - +0.455 (grade, 10.5 ns), +0.891 (ECO), +1.083 (release 1.1)
     - 0
     - +0.078
     - 0
     - 0 router, 0 in KLayout
     - 612,756 um2 of cells, 48,823 cells (grade)
     - signoff-9.rst
   * - spare-1
     - 53565a5 to 7545426
     - placement of the spare-cell layout: pass-through groups within 64.3 and 32.5 um of their edges, the clear's repeater chain, four tries of the spare grid (the last, 87 modules, passed the floorplan check)
     - +0.489 (placement, ideal clocks)
     - 0
     - +0.106
     - 41 congested edges (estimate)
     - not routed
     - 47,322 cells
     - spare.rst
   * - spare-2
     - 7545426
     - route stage: decap by filler placement stopped on a five-site gap (DPL-0002)
     - not routed
     - not routed
     - not routed
     - 0 (global)
     - not routed
     - not counted
     - spare.rst
   * - spare-3
     - f241e8e
     - GDS and views, 270,178 decap cells; the trunk report failed on a spare flop in the magnitude region at 3.509 ns
     - +0.388 (flow's own timing)
     - 0
     - +0.109
     - 0
     - 0 router
     - not counted
     - spare.rst
   * - spare-4
     - 4855452
     - GDS and views, the magnitude gate as two copies; trunk report passed with the latest core_clk pin at 3.287 ns; final DEF byte-identical to the spare layout of signoff-10
     - +0.354 (flow's own timing)
     - 0
     - +0.078 (dig_clk, ff)
     - 0
     - 0 router
     - not counted
     - spare.rst
   * - spare-6
     - 3e91fd7
     - GDS and views, the fab_clk scan chain crossing the die once; idle power at ss 14.3% (11.164 of 77.9 mW), latest core_clk pin 3.341 ns
     - +0.738 (flow's own timing)
     - 0
     - +0.097 (core_clk, ff)
     - 0
     - 0 router
     - not counted
     - spare.rst
   * - rebuild-1
     - 407effe, clean checkout
     - GDS of release 1.1, its ECO and the 95.2 MHz grade with the spare-cell layout's settings in place and off: final DEFs, netlists and GDS (write times left out) equal to signoff-9's
     - as signoff-9
     - 0
     - as signoff-9
     - 0
     - as signoff-9
     - as signoff-9
     - spare.rst
   * - signoff-10
     - 4855452, clean checkout
     - GDS of all four configurations, release 1.1, the ECO and the grade byte-identical to run 9's; SIGNOFF PASS on release 1.1 and the ECO with every project check, SIGNOFF FAIL on the spare-cell layout (one mcon spacing between two inputs of a spare xor2), the grade's judging stopped
     - +0.891 (ECO), +1.083 (release 1.1), +0.516 (spare-4)
     - 0
     - +0.078
     - 0
     - 1 ct.2 in KLayout (spare-4), 0 on the others
     - 617,772 um2 of cells (spare-4)
     - signoff-10.rst
   * - signoff-11 (spare-5)
     - a57ba02, clean checkout
     - GDS of all four configurations, release 1.1, the ECO and the grade byte-identical to run 9's; spare-cell layout judged alone: SIGNOFF PASS, 6 of 7 project checks (idle power at ss 15.04% against 15%), footprint comparison passed; release run SIGNOFF PASS, 30 passed
     - +0.513 (all modes and corners)
     - 0
     - +0.092
     - 0
     - 0 router, 0 in KLayout
     - 620,518 um2 of cells, 48,712 cells
     - signoff-11.rst
   * - signoff-12 (spare-6)
     - 3e91fd7, clean checkout
     - GDS of all four configurations, release 1.1, the ECO and the grade byte-identical to run 9's, the spare-cell layout to spare-6's; SIGNOFF PASS on all four, 7 of 7 project checks on each, both footprint comparisons passed (34 of 34 steps)
     - +0.557 (spare-cell layout, all modes and corners)
     - 0
     - +0.085 (spare-cell layout)
     - 0
     - 0 router, 0 in KLayout
     - 628,972 um2 of cells, 48,233 cells (spare-cell layout)
     - signoff-12.rst
   * - eco2 (development build)
     - 74eddde
     - ECO 2 in metal only on the spare-cell layout's routed database: 24 spares rewired, 53 nets changed, 0 cells added, moved, removed or resized; sign-off command 30 passed, ``record`` failed for want of a recorded row; 7 of 7 project checks, footprint and changed-mask report passed
     - +0.227
     - 0
     - +0.085
     - 0
     - 0 router, 0 in KLayout
     - 628,972 um2 of cells, 48,233 cells
     - eco-2.rst
   * - signoff-13
     - f6fd8dc, clean checkout
     - GDS of all five configurations, four byte-identical to run 12's and ECO 2 to its development build; SIGNOFF PASS on release 1.1, the grade, the spare-cell layout and ECO 2 with every project check, the ECO's command killed for want of memory (43 of 44 steps) and SIGNOFF PASS, 30 passed, when run again alone; ECO 2's release run SIGNOFF PASS, 31 passed
     - +0.227 (ECO 2), +0.557 (spare-cell layout)
     - 0
     - +0.085
     - 0
     - 0 router, 0 in KLayout
     - 628,972 um2 of cells, 48,233 cells (ECO 2)
     - signoff-13.rst
   * - layout-1
     - 05a7d74
     - release 1.6's first layout and hand-off views; sign-off command 27 passed, crossings, sdc and record failed; idle power 18.8% at ss, model read-back failed on digitizer hold
     - +0.611 (flow), +0.441 (sign-off)
     - 0
     - +0.101
     - 0
     - 0 router
     - 38,618 from synthesis
     - release16.rst
   * - layout-2
     - 634c6dd
     - hand-off views; idle power 14.2% at ss, 13.5% at tt
     - +0.314 (flow)
     - 0
     - +0.104 (flow)
     - 0
     - 0 router
     - not read
     - release16.rst
   * - layout-3
     - e5ccfd3
     - hand-off views; sign-off slack, electrical and clocks passed
     - +0.200 (flow), +0.258 (sign-off)
     - 0
     - +0.090
     - 0
     - 0 router
     - not read
     - release16.rst
   * - signoff-14
     - aaba9d6, clean checkout
     - layout-3 rebuilt byte for byte; stopped in the DRC check after the design check failed on 20 bench runs
     - as layout-3
     - 0
     - as layout-3
     - 0
     - not judged
     - as layout-3
     - release16.rst
   * - layout-4
     - 1a13719
     - layout and hand-off views; idle power 14.0% at ss, 13.5% at tt; rebuilt byte for byte in run 15
     - +0.642 (flow)
     - 0
     - +0.067 (flow)
     - 0
     - 0 router
     - as run 15
     - release16.rst
   * - signoff-15
     - 7afc1f8, clean checkout
     - release 1.6: SIGNOFF PASS, 29 passed, record written; 8 of 8 project checks; release run SIGNOFF PASS, 30 passed, record 20 of 20
     - +0.486 (sign-off, func ss)
     - 0
     - +0.068
     - 0
     - 0 router, 0 in KLayout
     - 632,778 um2 of cells, 48,581 cells
     - signoff-15.rst
   * - layout-1 (1.7)
     - 08cdc6e
     - release 1.7's first layout and hand-off views; trunk report failed, latest core_clk pin 3.573 ns at ss; idle power 14.3% at ss, 13.7% at tt
     - +0.327 (flow)
     - 0
     - +0.106 (flow)
     - 0
     - 0 router
     - 38,911 from synthesis
     - release17.rst
   * - layout-2 (1.7)
     - dba5f88
     - the resampler gate as two copies; latest core_clk pin 3.347 ns; rebuilt byte for byte in run 16
     - +0.530 (flow)
     - 0
     - +0.110 (flow)
     - 0
     - 0 router
     - as run 16
     - release17.rst
   * - signoff-16
     - dba5f88, clean checkout
     - release 1.7: SIGNOFF PASS, 29 passed, record written; 8 of 8 project checks; release run SIGNOFF PASS, 30 passed, record 20 of 20
     - +0.500 (sign-off, func ss)
     - 0
     - +0.089
     - 0
     - 0 router, 0 in KLayout
     - 622,956 um2 of cells, 48,562 cells
     - signoff-16.rst
   * - layout-3 (1.7)
     - 91b0196
     - the line held while the capture owes a loss; latest core_clk pin 3.364 ns; rebuilt byte for byte in runs 17 and 18
     - +0.400 (flow)
     - 0
     - +0.100 (flow)
     - 0
     - 0 router
     - 38,985 from synthesis
     - release17.rst
   * - signoff-17
     - 11df23f, clean checkout
     - SIGNOFF PASS, 29 passed; 8 of 8 project checks; mutant 99 survived, a case for it followed
     - +0.534 (sign-off, func ss)
     - 0
     - +0.100
     - 0
     - 0 router, 0 in KLayout
     - 619,070 um2 of cells, 48,552 cells
     - signoff-17.rst
   * - signoff-18
     - fc2b1e9, clean checkout
     - release 1.7: SIGNOFF PASS, 29 passed, record written; 8 of 8 project checks; survivors 95, 100 and 101; release run SIGNOFF PASS, 30 passed, record 20 of 20
     - +0.534 (sign-off, func ss)
     - 0
     - +0.100
     - 0
     - 0 router, 0 in KLayout
     - 619,070 um2 of cells, 48,552 cells
     - signoff-18.rst
   * - layout-1 (1.8)
     - 393c7ad
     - the dropped words read out one per cycle; the reset's cut held up to about 30 cycles (review W-1), not signed off
     - +0.535 (flow)
     - 0
     - +0.049 (flow)
     - 0
     - 0 router
     - 39,032 from synthesis
     - release18.rst
   * - layout-2 (1.8)
     - 373ceed
     - the dropped words classified at the release; rebuilt byte for byte in run 19
     - +0.342 (flow)
     - 0
     - +0.094 (flow)
     - 0
     - 0 router
     - 40,322 from synthesis
     - release18.rst
   * - layout-3 (1.8)
     - 2d70388
     - no loss told in the hold; rebuilt byte for byte in runs 20 and 21
     - +0.363 (flow)
     - 0
     - +0.109 (flow)
     - 0
     - 0 router
     - 40,064 from synthesis
     - release18.rst
   * - signoff-19
     - 851d19b, clean checkout
     - layout-2: SIGNOFF FAIL, antenna (1 net); trunk report failed, latest core_clk pin 3.623 ns; 6 of 8 project checks
     - +0.511 (sign-off, func ss)
     - 0
     - +0.099
     - 0
     - 0 router, 0 in KLayout
     - 49,955 cells
     - signoff-19.rst
   * - signoff-20
     - 2d70388, clean checkout
     - layout-3: SIGNOFF PASS, 29 passed; 8 of 8 project checks; mutant 106 survived, a case for it followed
     - +0.398 (sign-off, func ss)
     - 0
     - +0.061
     - 0
     - 0 router, 0 in KLayout
     - 625,940 um2 of cells, 49,273 cells
     - signoff-20.rst
   * - signoff-21
     - 962c178, clean checkout
     - release 1.8: SIGNOFF PASS, 29 passed, record written; 8 of 8 project checks; survivors 95, 101 and 102 (proved); release run SIGNOFF PASS, 30 passed, record 20 of 20
     - +0.398 (sign-off, func ss)
     - 0
     - +0.061
     - 0
     - 0 router, 0 in KLayout
     - 625,940 um2 of cells, 49,273 cells
     - signoff-21.rst
