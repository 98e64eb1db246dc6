Sign-off run 3: third whole run
===============================

The layout of commit 2bc2bc4 (crossings listed, antenna repair after the other
repairs, the scan enable tree repaired, the capture storage behind its own
clock gate, the trees of the FFT-mean balancing) went through a whole run of
the sign-off command with ``--record``, which renewed ``runs/signoff.csv``.
The flow took 10 minutes from the RTL and the run 46 minutes.

Verdict::

    SIGNOFF FAIL oct_processor (not signed off): 26 passed; failed: antenna,
    drc, clocks

.. list-table::
   :header-rows: 1

   * - Check
     - Run 2 (9662fe5)
     - Run 3 (2bc2bc4)
   * - structure, crossings, electrical
     - fail
     - pass
   * - slack
     - +0.579 ns setup, +0.072 ns hold
     - +0.930 ns setup, +0.048 ns hold
   * - antenna
     - 18 nets
     - 25 nets
   * - drc
     - 1 npc.2
     - 2 npc.2
   * - clocks
     - pass
     - dig_clk port registers 1.307 ns from the mean at ss (at most 0.5)
   * - ir
     - pass
     - 0.13% (2.3 mV)
   * - power
     - 184.4 mW
     - 185.5 mW, of which 89.5 mW in the SRAMs

Causes
------

Clocks. The capture storage's new clock gate put its 832 flops 1.4 ns after
the other dig_clk flops, and the tree stage balanced only core_clk and
fab_clk. The tree stage now balances dig_clk's early leaves too (commit
"Balance the dig_clk leaves behind the capture storage gate"): on the next
layout, which has had no whole run, dig_clk's pins spread from 2.291 to
2.523 ns.

Antenna. Moving the repair after the other repairs did not help: the layout
tool's own antenna check passes all 25 nets that OpenROAD's check in the
sign-off finds, the worst ``scan_in[15]`` at ``rebuffer6867/A`` with a ratio of
5762 against 2774. Its repair therefore leaves them. The next step is an ECO
stage that repairs against the sign-off's checker.

DRC. Two ``npc.2`` markers between kit cells in abutting rows, with no
``conb_1`` near.

The project's checks on the same layout: trunk report FAIL (core_clk
insertion 3.645 ns, limit 3.5; dig_clk skew 1.480 ns, limit 0.8), gated flops
96.1%, four-state reset run passed, scan shift passed on all 16 chains, idle
power 12.6% of full load (11.9 of 93.9 mW at tt).
