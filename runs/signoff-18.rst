Sign-off run 18: release 1.7 signed off
=======================================

``make signoff`` ran from a clean checkout of commit fc2b1e9 with
``SIGNOFF_OPTIONS=--record``, from 07:44 to 08:47, 63 minutes, with CI on
another clean clone beside it. The build and the hand-off views took to 07:52
at four threads. The sign-off command ran from 07:52 to 08:37, and the
project's checks followed to 08:47. The layout is layout-3 of the development
runs (record Release 1.7 layout runs), rebuilt byte for byte, as in sign-off
run 17::

    881b59819b9f7667...  oct_processor/results/6_final.def
    9598d09f70748a28...  oct_processor/results/6_final.v
    b206b7e26bb9fca8...  oct_processor/results/6_final.gds (digest)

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
     - Run 18
   * - Setup, worst (func, ss)
     - +0.534 ns, ``u_fft/u_stage3/u_queue/entry[0][16]`` to ``u_fft/u_stage3/write_data[31]``; ``dma_rst_n`` +0.559 ns (``make port-slack``)
   * - Hold, worst (ff)
     - removal +0.100 ns at ``u_apb/apb_prdata[0]`` from the APB reset synchronizer; +0.101 ns on data in ``u_dispersion``
   * - Digitizer ports from the dig_clk pin (setup / hold)
     - +5.691 / +1.385 ns at ss, +7.684 / +0.370 ns at ff (``make port-slack``)
   * - core_clk latest pin, skew (ss)
     - 3.364 ns (``u_fft/u_stage1/read_capture[18]``), 0.331 ns
   * - dig_clk, apb_clk, fab_clk skew (ss)
     - 0.099, 0.039, 0.169 ns
   * - Regional gate clock pins
     - 1.275 to 1.700 ns, nine gate cells (the resampler and magnitude gates as two copies, the FFT gate as four)
   * - Regional enables, clock-gating setup (ss)
     - +6.458 ns (func), +33.618 ns (shift)
   * - fab_clk stage groups
     - 0.023 ns from their mean (west 2.620, east 2.665 ns)
   * - Gated core_clk flops
     - 95.4% (8,688 of 9,103)
   * - Idle power between sweeps
     - 11.164 of 76.9 mW at ss (14.5%), 13.164 of 94.9 mW at tt (13.9%)
   * - Static IR drop
     - 1.06% (19.1 mV, VGND), VPWR 1.05%
   * - Power, the sign-off's power check
     - 185.7 mW
   * - Throughput
     - 81.52 kHz
   * - Cells
     - 38,957 logic cells, 48,552 placed; cell area 619,070 um2
   * - DRC, LVS, antenna, routing
     - 0 violations, clean, 0 nets, 0 opens and shorts
   * - Mutants
     - 30 of 30 caught, control 17 of 20; survivors 95, 100 and 101 (proved, `Mutant proofs <../proofs/README.rst>`_)
   * - Coverage
     - lines 96.9%, branches 94.9%

The rtl check settled 596 of 32,103 compare points, partial products of the
dispersion stage, by random runs of 20,000 cycles, not by proof. The bench's
twelve runs took 64 s together in Verilator, over the sign-off's advice of
40 s. The trunk, hold, model, gated-flop and port figures come from the
project's checks on this database and from ``make port-slack`` on the same
layout built in the project's build folder (final DEF 881b5981).

The release run (``signoff run signoff/oct_processor.toml --release`` with its own
output folder) ran on run 18's checkout and database from 08:49 to 09:44 and
ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: a comparison of the abstract with an earlier release's, since release
1.7 is judged as a new layout.
