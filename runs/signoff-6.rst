Sign-off run 6: release run
===========================

``make signoff`` ran from a clean checkout of commit 5d4ccb7, with an empty
HOME and ``SIGNOFF_OPTIONS=--record``: synthesis, every layout stage, the GDS,
the hand-off views, the sign-off command and the project's checks. It took
46 minutes on this machine. Its figures are in ``runs/signoff.csv``, and
the release 1.1 figures in the README come from it. The working build had
given the same figures from the same flow before the commit, and its final
DEF is equal byte for byte to this run's.

Verdict of the sign-off command::

    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Project checks (``scripts/signoff.sh``)::

    8 passed, 0 failed

Release run of the sign-off command on the same build
(``signoff run signoff/oct_processor.toml --release``, its own output
folder)::

    SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

It ran from 02:10 to 02:42, with the record that the first run wrote and an
empty pending list, and its report gives the verdict PASS with the release
bars applied. The design is signed off at release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (c5a6d3e)
     - Run 6 (5d4ccb7)
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - Project checks
     - 7 passed, trunk report failed
     - 8 passed
   * - Setup, worst (func, ss)
     - +1.054 ns
     - +1.083 ns
   * - Hold, worst (func, ff)
     - +0.045 ns
     - +0.078 ns
   * - core_clk latest register, ss (trunk report)
     - 3.514 ns (limit 3.5)
     - 3.320 ns
   * - core_clk skew, gates, group means
     - 0.346 ns, 1.229 to 1.302 ns, 0.028 ns
     - 0.326 ns, 1.228 to 1.325 ns, 0.097 ns
   * - Antenna, DRC, LVS
     - clean
     - clean
   * - IR drop, fed at the strap ends
     - 1.08% (19.5 mV)
     - 1.10% (19.7 mV)
   * - Power at tt
     - 185.1 mW, of which 89.5 mW in the SRAMs
     - 185.9 mW, of which 89.4 mW in the SRAMs
   * - Idle power
     - 12.9% at tt
     - 13.5% at ss (10.26 of 75.90 mW), 13.0% at tt (12.16 of 93.90 mW)
   * - Placed cells
     - 47,091
     - 46,841

Changes since run 5: the FFT region's gate stands as four copies at the
centres of its clock pins, each fed by its own trunk branch
(``runs/clock-6.rst``), the tree builder no longer delays a whole tree for
hold between trees, and the idle power check judges ss as well as tt. The
record check is not applicable in a run that writes the record. In the
working build's run, without ``--record``, it passed against run 5's figures,
since no main figure had moved by 2%. The sign-off command's equivalence check proved the
final netlist, with the three copies, equal to the synthesized one.

Trunk report at ss, func mode::

    group          pins   gate earliest   latest     mean     skew
    resampler      1193  1.325    3.050    3.320    3.283    0.270
    fft            1722  1.255    3.221    3.288    3.243    0.068
    fft_1          1156  1.245    3.041    3.254    3.202    0.214
    fft_2          1531  1.312    3.214    3.262    3.236    0.048
    fft_3          1825  1.267    3.208    3.292    3.257    0.084
    magnitude       714  1.228    2.994    3.214    3.194    0.220
    estimator       480  1.300    3.212    3.247    3.227    0.035
    ungated         347      -    3.275    3.300    3.292    0.025
    Group means spread 0.097 ns

    clock          pins earliest   latest     mean     skew
    core_clk       8968    2.994    3.320    3.242    0.326
    dig_clk         901    2.428    2.598    2.577    0.170
    apb_clk         274    0.988    1.004    0.993    0.016
    fab_clk         152    1.495    1.762    1.598    0.267

    group        enable                                          setup     hold
    resampler    u_control/enable_resampler$_DFF_PN1_            7.507    3.359
    fft          u_control/enable_fft$_DFF_PN1_                  7.080    3.711
    fft_1        u_control/enable_fft$_DFF_PN1_                  7.088    3.757
    fft_2        u_control/enable_fft$_DFF_PN1_                  7.149    3.638
    fft_3        u_control/enable_fft$_DFF_PN1_                  7.082    3.709
    magnitude    u_control/enable_magnitude$_DFF_PN1_            6.919    3.911
    estimator    u_control/enable_estimator$_DFF_PN1_            7.813    3.065

    Limits at ss_100C_1v60, func mode: PASS
    Limits at ss_100C_1v60, shift mode: PASS

In the shift mode the enables have 34.079 ns of setup slack at worst. The
latest core_clk pin, a resampler register, stands 0.180 ns inside the limit
and 0.130 ns inside the aim of 3.45 ns, which keeps 50 ps against the SRAMs'
typical-only views and the extraction.

Hold by class at ff, func mode (``make hold-report``; classes marked * start
or end at an SRAM pin, whose views are typical only, so their margin must be
kept)::

    class                              endpoints negative    slack
    input port to register                   501        0    0.071
    scan shift                             10291        0    0.072
    reset removal                           1050        0    0.095
    register to register, fab_clk             77        0    0.112
    register to register, core_clk         14393        0    0.119
    crossing or synchronizer                  30        0    0.162
    register to register, apb_clk            260        0    0.211
    register to register, dig_clk            858        0    0.220
    register to SRAM input *                 516        0    0.226
    register to output port                  146        0    0.244
    clock gate enable                         18        0    0.576
    SRAM read data to register *             472        0    6.210

The other project checks passed: gated flops 96.1% (8,601 of 8,948),
four-state reset, scan shift on all 16 chains, idle power at ss and tt, and
the model read-back (no interface more than 0.05 ns optimistic; the resets
1.3 ns optimistic, not judged).
