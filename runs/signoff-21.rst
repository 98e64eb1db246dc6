Sign-off run 21: release 1.8 signed off
=======================================

``make signoff`` ran from a clean checkout of commit 962c178 with
``SIGNOFF_OPTIONS=--record``, from 18:40 to 19:57, 77 minutes, with CI on
another clean clone beside it. The layout is layout-3 of the development runs
(record Release 1.8 layout runs), rebuilt byte for byte, as in sign-off run
20; commit 962c178 adds a testbench case only::

    c2becf7899e42c47...  oct_processor/results/6_final.def
    935aa3a2353f8ef9...  oct_processor/results/6_final.v
    a4963313d2fb57df...  oct_processor/results/6_final.gds (digest)

.. image:: ../doc/layout.png
   :width: 480

Verdict
-------

The sign-off command ended::

    PASS  mutants      2 of 2 items passed
            note: survivor 95 (control): rtl/fft_read_queue.v:33: 'count != 3'd0' stuck at 1, in the logic of u_fft.u_fetch1024.u_queue.pop
            note: survivor 101 (control): rtl/magnitude.v:136: u_magnitude.line_start inverted as the condition of 'if (line_start) begin', in the logic of u_magnitude.line_pattern
            note: survivor 102 (control): rtl/dispersion.v:46: 'merged_valid & merged_first' inverted as the condition of 'if (merged_valid & merged_first) begin', in the logic of u_dispersion.pattern
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the script::

    signoff: layout command passed
    signoff: layout trunk passed
    signoff: layout hold passed
    signoff: layout model passed
    signoff: layout gated_flops passed
    signoff: layout reset passed
    signoff: layout scan passed
    signoff: layout idle_power passed
    8 passed, 0 failed

Mutant 106, which survived run 20, is caught. ``record`` wrote the layout's
figures in place of run 18's row of ``runs/signoff.csv``, which this commit
carries.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
   * - Setup, worst (func, ss)
     - +0.398 ns, ``dma_rst_n`` to ``u_passthrough/dma_out_last``; ``make port-slack`` +0.423 ns
   * - Hold, worst (ff)
     - +0.061 ns at ``u_fft/u_stage1/read_select_n`` from ``scan_in[5]`` (func mode); removal +0.107 ns at ``u_apb/u_irq_sync/second_stage`` from the APB reset synchronizer
   * - Digitizer ports from the dig_clk pin (setup / hold)
     - +5.414 / +1.612 ns at ss, +7.589 / +0.418 ns at ff (``make port-slack``)
   * - core_clk latest pin, skew (ss)
     - 3.412 ns (``u_fft/u_delay256/u_macro/clk1``), 0.457 ns
   * - dig_clk, apb_clk, fab_clk skew (ss)
     - 0.209, 0.038, 0.187 ns
   * - Regional gate clock pins
     - 1.280 to 1.700 ns, nine gate cells
   * - Regional enables, clock-gating setup (ss)
     - +6.357 ns (func), +33.517 ns (shift)
   * - fab_clk stage groups
     - 0.030 ns from their mean (west 2.637, east 2.696 ns)
   * - Gated core_clk flops
     - 95.1% (8,687 of 9,133)
   * - Idle power between sweeps
     - 11.264 of 76.9 mW at ss (14.6%), 13.364 of 95.9 mW at tt (13.9%)
   * - Static IR drop
     - 1.06% (19.0 mV)
   * - Power, the sign-off's power check
     - 185.0 mW
   * - Throughput
     - 81.52 kHz
   * - Cells
     - 40,054 synthesized (39,840 logic cells), 49,273 placed; cell area 625,940 um2
   * - DRC, LVS, antenna, routing
     - 0 violations, clean, 0 nets, 0 opens and shorts
   * - Mutants
     - 30 of 30 caught, control 17 of 20; survivors 95, 101 and 102 (proved, `Mutant proofs <../proofs/README.rst>`_)
   * - Coverage
     - lines 97.1%, branches 95.2%

Against release 1.7 (run 18) the setup margin fell from +0.534 to +0.398 ns,
on the DMA reset path, which is the pass-through's and moves with the
placement; the latest core_clk pin rose from 3.364 to 3.412 ns, under the
3.45 ns target; the idle power rose by 0.1 mW. The capture's classification of
the dropped words and the two loss counts add about 1,080 synthesized cells.

The rtl check settled 594 of 32,229 compare points, partial products of the
dispersion stage, by random runs of 20,000 cycles, not by proof. The bench's
twelve runs took 63 s together in Verilator, over the sign-off's advice of
40 s. The trunk, hold, model, gated-flop and port figures come from the
project's checks on this database and from ``make port-slack`` on the same
layout built in the project's build folder (final DEF c2becf78).

The release run (``signoff run signoff/oct_processor.toml --release`` with its
own output folder) ran on run 21's checkout and database from 19:57 to 20:38
and ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: a comparison of the abstract with an earlier release's, since release
1.8 is judged as a new layout.
