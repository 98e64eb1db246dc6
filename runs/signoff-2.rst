Sign-off run 2: second whole run
================================

The layout of commit 9662fe5 (ports buffered, the design held to a 1.0 ns
slew, nets renamed where they shared an instance's name, the clock trees of
9662fe5) went through a whole run of the sign-off command with ``--record``,
which wrote ``runs/signoff.csv``. The flow took 9 minutes from the RTL and the
run 46 minutes.

Verdict::

    SIGNOFF FAIL oct_processor (not signed off): 24 passed; failed:
    structure, crossings, antenna, drc, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 1 (cbb0578)
     - Run 2 (9662fe5)
   * - rtl, equiv, gatesim, power, ir
     - could not read the netlist
     - pass (ir: static, fed over the met5 pins)
   * - parasitics
     - 18 nets without parasitics
     - pass
   * - slack
     - +0.504 ns setup, +0.035 ns hold
     - +0.579 ns setup, +0.072 ns hold
   * - antenna
     - 22 nets
     - 18 nets, at most 11% over
   * - electrical
     - 284 SRAM pins over 0.04 ns, 109 ports without a buffer
     - 1,018 pins over 1.0 ns, nearly all on the scan enable tree
   * - structure
     - not run
     - 3 unread inputs
   * - crossings
     - not run
     - no crossing listed
   * - drc
     - 2 npc.2
     - 1 npc.2
   * - power
     - not run
     - 184.4 mW in the full-load window, SRAMs at 5 mW each included

Causes and fixes
----------------

Electrical. Both modes hold ``scan_en`` constant by case analysis, so repair
never looked at its buffer tree, whose slew reached 4.5 ns at ss. The route
stage now lifts the case analysis of the two test inputs for the design
repair alone (the commit that frees scan_en and scan_mode for repair).

Antenna. The repair on the global routes ran before the design and timing
repairs, whose buffers brought new nets. It now runs last (b91672d).

Structure and crossings. The unread inputs are the two byte-address bits and
PENABLE, which the bridge does not need, and every crossing now has its
scheme and reason in the configuration (b91672d).

DRC. One ``npc.2`` marker at (1886.54, 502.10), between kit cells of
``u_fft`` in two abutting rows, with no ``conb_1`` near.

The project's checks on the same layout: the trunk report failed at
3.716 ns of insertion (limit 3.5), the gated-flop share was 96.1%, the scan
shift passed on all 16 chains once the chain trace counted ``bufinv`` cells as
inverting, and the idle power came to 16.2% of full load (limit 15%), which
led to the clock gate on the capture FIFO's storage (2bc2bc4).
