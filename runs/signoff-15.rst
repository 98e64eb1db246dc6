Sign-off run 15: release 1.6 signed off
=======================================

``make signoff`` ran from a clean checkout of commit 7afc1f8 with
``SIGNOFF_OPTIONS=--record``, from 02:31 to 03:30, 59 minutes, with CI on
another clean clone beside it for its first 12 minutes. The build and the
hand-off views took to 02:42 at four threads. The sign-off command ran from
02:43 to 03:22, and the project's checks followed to 03:30. The layout is
layout-4 of the development runs (record Release 1.6 layout runs), rebuilt byte
for byte::

    af5a1a25be038109...  oct_processor/results/6_final.def
    9295ec5a3031448c...  oct_processor/results/6_final.v
    d1f276183f7a4d16...  oct_processor/results/6_final.gds (digest)

.. image:: ../doc/layout.png
   :width: 480

Verdict
-------

The sign-off command ended::

    PASS  slack        42 of 42 items passed
    PASS  crossings    10 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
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

``record`` wrote the layout's figures in place of release 1.1's row of
``runs/signoff.csv``, which this commit carries.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
   * - Setup, worst (func, ss)
     - +0.486 ns, ``dma_rst_n`` to ``u_passthrough/dma_out_last``
   * - Hold, worst (ff)
     - +0.068 ns, ``scan_in[7]`` to a scan input of ``u_fft/u_stage5``; removal +0.089 ns
   * - Digitizer ports from the dig_clk pin (setup / hold)
     - +5.371 / +1.555 ns at ss, +7.509 / +0.429 ns at ff (``make port-slack``)
   * - core_clk latest pin, skew (ss)
     - 3.328 ns, 0.354 ns
   * - dig_clk, apb_clk, fab_clk skew (ss)
     - 0.068, 0.019, 0.139 ns
   * - Regional gate clock pins
     - 1.293 to 1.665 ns
   * - Regional enables, clock-gating setup (ss)
     - +7.198 ns (func), +34.358 ns (shift)
   * - fab_clk stage groups
     - 0.031 ns from their mean (west 2.573, east 2.510 ns)
   * - Gated core_clk flops
     - 95.6% (8,689 of 9,086)
   * - Idle power between sweeps
     - 11.064 of 78.9 mW at ss (14.0%), 13.064 of 96.9 mW at tt (13.5%)
   * - Static IR drop
     - 1.10% (19.8 mV, VGND)
   * - Throughput
     - 81.52 kHz
   * - Cells
     - 38,839 logic cells, 48,581 placed; cell area 632,778 um2
   * - DRC, LVS, antenna, routing
     - 0 violations, clean, 0 nets, 0 opens and shorts
   * - Mutants
     - 30 of 30 caught, control 17 of 20; survivors 94, 100 and 101 (proved, `Mutant proofs <../proofs/README.rst>`_)
   * - Coverage
     - lines 96.9%, branches 94.9%

The rtl check settled 591 of 32,019 compare points, partial products of the
dispersion stage, by 64 random runs of 20,000 cycles, not by proof. The bench's
twelve runs took 50 s together in Verilator, over the sign-off's advice of 40 s.

The release run (``signoff run signoff/oct_processor.toml --release`` with its own
output folder) ran on run 15's checkout and database from 03:35 to 04:13 and
ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: a comparison of the abstract with an earlier release's, since release
1.6 is judged as a new layout.
