Sign-off run 5: release run
===========================

``make signoff`` ran from a clean checkout of commit c5a6d3e, with an empty
HOME and ``SIGNOFF_OPTIONS=--record``: synthesis, every layout stage, the GDS,
the hand-off views, the sign-off command and the project's checks. It took
43 minutes on this machine, about 10 of them to the GDS and views. Its figures are in
``runs/signoff.csv``, and the release 1.0 figures in the README come from it.

Verdict of the sign-off command::

    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Project checks (``scripts/signoff.sh``)::

    signoff: failed: trunk
    7 passed, 1 failed

The trunk report fails on one limit, so the design is not signed off, and the
sign-off command's ``--release`` run, which needs every project check to
pass, was not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4 (a68d161)
     - Run 5 (c5a6d3e)
   * - Sign-off verdict
     - FAIL on three pending rows with nothing under them
     - PASS, 29 checks
   * - Setup, worst (func, ss)
     - +0.689 ns
     - +1.054 ns
   * - Hold, worst (func, ff)
     - +0.043 ns
     - +0.045 ns
   * - core_clk latest register, ss (trunk report)
     - 3.538 ns
     - 3.514 ns (limit 3.5)
   * - core_clk skew, gates, region means
     - 0.253 ns, 1.236 to 1.306 ns, 0.057 ns
     - 0.346 ns, 1.229 to 1.302 ns, 0.028 ns
   * - Antenna, DRC, LVS
     - clean
     - clean
   * - IR drop, fed at the strap ends
     - 1.08% (run ir-4)
     - 1.08% (19.5 mV)
   * - Power at tt
     - 184.5 mW
     - 185.1 mW, of which 89.5 mW in the SRAMs
   * - Idle power
     - 13.1%
     - 12.9% (11.96 of 92.90 mW)
   * - Placed cells
     - 47,457
     - 47,091

Changes since run 4: each SRAM clock pin hangs on its own inverter chain, the
trees take one setting (``runs/clock-5.rst``), and every SRAM clock pin has a
diode. The diodes came from the run of the same flow on commit 906a9fe, whose
sign-off failed only its antenna check, on one net::

    fail nets: 1 nets break an antenna rule: clock_macro_20_net on met4 at
    u_fft/u_delay64/u_macro/clk0 (ratio 2511.60, at most 400.00)

The layout tool's own check passed that net on the same layout, and OpenROAD's
failed it (``tools/README.rst``). With the diodes the sign-off's antenna check
passed.

Trunk report at ss, func mode::

    region         pins   gate earliest   latest     mean     skew
    resampler      1193  1.293    3.344    3.423    3.389    0.079
    fft            6234  1.229    3.275    3.514    3.402    0.239
    magnitude       714  1.299    3.168    3.428    3.390    0.260
    estimator       480  1.302    3.368    3.406    3.381    0.038
    ungated         347      -    3.400    3.431    3.409    0.031

    clock          pins earliest   latest     mean     skew
    core_clk       8968    3.168    3.514    3.398    0.346  <-- out of range
    dig_clk         901    2.494    2.632    2.615    0.138
    apb_clk         274    1.119    1.160    1.129    0.040
    fab_clk         152    1.350    1.665    1.511    0.315

    region       enable                                          setup     hold
    resampler    u_control/enable_resampler$_DFF_PN1_            7.382    3.480
    fft          u_control/enable_fft$_DFF_PN1_                  7.639    3.288
    magnitude    u_control/enable_magnitude$_DFF_PN1_            6.502    4.159
    estimator    u_control/enable_estimator$_DFF_PN1_            7.706    3.155

    Limits at ss_100C_1v60, func mode: FAIL, 1 out of range: core_clk insertion 3.514 ns
    Limits at ss_100C_1v60, shift mode: PASS

In the shift mode the enables have 33.662 ns of setup slack at worst.

Hold by class at ff, func mode (``make hold-report``; classes marked * start
or end at an SRAM pin, whose views are typical only, so their margin must be
kept)::

    class                              endpoints negative    slack
    reset removal                           1050        0    0.049
    input port to register                   501        0    0.064
    scan shift                             10291        0    0.110
    register to register, fab_clk             77        0    0.126
    register to register, core_clk         14393        0    0.135
    crossing or synchronizer                  30        0    0.146
    register to register, apb_clk            260        0    0.196
    register to SRAM input *                 516        0    0.225
    register to register, dig_clk            858        0    0.246
    register to output port                  146        0    0.248
    clock gate enable                         15        0    0.490
    SRAM read data to register *             472        0    6.245

The other project checks passed: gated flops 96.1% (8,601 of 8,948),
four-state reset, scan shift on all 16 chains, idle power 12.9%, and the model
read-back (no interface more than 0.05 ns optimistic; the resets 1.9 ns
optimistic, not judged).
