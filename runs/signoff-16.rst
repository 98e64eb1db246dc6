Sign-off run 16: release 1.7 signed off
=======================================

``make signoff`` ran from a clean checkout of commit dba5f88 with
``SIGNOFF_OPTIONS=--record``, from 05:34 to 06:33, 59 minutes, with CI on
another clean clone beside it. The build and the hand-off views took to 05:43
at four threads. The sign-off command ran from 05:43 to 06:24, and the
project's checks followed to 06:33. The layout is layout-2 of the development
runs (record Release 1.7 layout runs), rebuilt byte for byte::

    f968f6583be7fc79...  oct_processor/results/6_final.def
    2f646a665b04d321...  oct_processor/results/6_final.v
    5c6f120fbac252c4...  oct_processor/results/6_final.gds (digest)

.. image:: ../doc/layout.png
   :width: 480

Verdict
-------

The sign-off command ended::

    PASS  crossings    10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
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

``record`` wrote the layout's figures in place of run 15's row of
``runs/signoff.csv``, which this commit carries.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
   * - Setup, worst (func, ss)
     - +0.500 ns, ``dma_rst_n`` to ``u_passthrough/dma_out_last``; the worst register path +0.650 ns (``u_fft/u_rotate3`` to ``u_fft/u_stage4``)
   * - Hold, worst (ff)
     - removal +0.089 ns at ``u_apb/apb_irq`` from the APB reset synchronizer; +0.110 ns on data, ``scan_in[9]`` to a scan input of ``u_fft/u_stage3``
   * - Digitizer ports from the dig_clk pin (setup / hold)
     - +5.519 / +1.496 ns at ss, +7.633 / +0.388 ns at ff (``make port-slack``)
   * - core_clk latest pin, skew (ss)
     - 3.347 ns (``u_fft/u_stage4/read_capture[30]``), 0.324 ns
   * - dig_clk, apb_clk, fab_clk skew (ss)
     - 0.050, 0.028, 0.156 ns
   * - Regional gate clock pins
     - 1.268 to 1.676 ns, nine gate cells (the resampler and magnitude gates as two copies, the FFT gate as four)
   * - Regional enables, clock-gating setup (ss)
     - +6.783 ns (func), +33.943 ns (shift)
   * - fab_clk stage groups
     - 0.029 ns from their mean (west 2.522, east 2.465 ns)
   * - Gated core_clk flops
     - 95.4% (8,683 of 9,097)
   * - Idle power between sweeps
     - 11.164 of 76.9 mW at ss (14.5%), 13.164 of 94.9 mW at tt (13.9%)
   * - Static IR drop
     - 1.07% (19.3 mV, VGND), VPWR 1.05%
   * - Power, the sign-off's power check
     - 185.4 mW
   * - Throughput
     - 81.52 kHz
   * - Cells
     - 38,883 logic cells, 48,562 placed; cell area 622,956 um2
   * - DRC, LVS, antenna, routing
     - 0 violations, clean, 0 nets, 0 opens and shorts
   * - Mutants
     - 30 of 30 caught, control 17 of 20; survivors 95, 100 and 101 (proved, `Mutant proofs <../proofs/README.rst>`_)
   * - Coverage
     - lines 96.9%, branches 94.9%

The rtl check settled 593 of 32,085 compare points, partial products of the
dispersion stage, by random runs of 20,000 cycles, not by proof. The bench's
twelve runs took 64 s together in Verilator, over the sign-off's advice of
40 s.

The release run (``signoff run signoff/oct_processor.toml --release`` with its own
output folder) ran on run 16's checkout and database from 06:35 to 07:19 and
ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: a comparison of the abstract with an earlier release's, since release
1.7 is judged as a new layout.
