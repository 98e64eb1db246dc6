Sign-off run 11: the spare-cell layout after the tie fix
=========================================================

A clean checkout of commit a57ba02 built the four layouts side by side, as
``make signoff`` does (``make -j4 handoff eco-synth eco-handoff fast-handoff
spare-handoff``, 03:07 to 03:29). Release 1.1, the ECO and the grade came out
with the final DEFs, netlists and GDS digests of sign-off runs 9 and 10::

    ba24f80e35d8746e...  oct_processor/results/6_final.def
    eaab54d81e8fe77e...  oct_processor/results/6_final.v
    4b81003d5d5dd3ce...  oct_processor/results/6_final.gds (digest)
    b1b4e56d173595fe...  oct_processor_eco/results/6_final.def
    10c9174eab1b7939...  oct_processor_eco/results/6_final.v
    5312a625981cf071...  oct_processor_eco/results/6_final.gds (digest)
    a9367e162a5812cd...  oct_processor_fast/results/6_final.def
    d1a5d7cbef261158...  oct_processor_fast/results/6_final.v
    d04d5d8b45fc115b...  oct_processor_fast/results/6_final.gds (digest)
    ce4665f6ad80b117...  oct_processor_spare/results/6_final.def
    f0863f878d914724...  oct_processor_spare/results/6_final.v
    b5860f8b57ffef18...  oct_processor_spare/results/6_final.gds (digest)

Only the spare-cell layout was judged in this checkout, with the sign-off
script's own steps for it (the sign-off command with the record written, the
seven project checks and the footprint comparison), because a whole ``make
signoff`` of four configurations, two at a time, and the release run after it
do not fit in the time that was left after run 10. Release 1.1 passed in run
10, and the ECO and the grade stand on runs 9 and 10 with byte-identical
databases (``runs/signoff-10.rst``).

The sign-off command with the record written, from 03:31 to 04:35, and the
project checks after it, to 04:43::

    SIGNOFF PASS oct_processor_spare: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    setup/func/ss_100C_1v60   0.51286 ns, dma_rst_n to u_passthrough/dma_out_last$_SDFFE_PP0P_/D
    removal/func/ff_n40C_1v95 0.091794 ns, u_apb/u_apb_crossing_reset/second_stage to u_apb/u_acknowledge_sync/first_stage
    hold/func/ff_n40C_1v95    0.099886 ns, u_fft/u_stage4/write_select_n to u_fft/u_delay64/u_macro/csb0

The routing and drc checks that failed in run 10 passed. The record wrote the
spare-cell layout's 18 rows of ``runs/signoff.csv``.

The project checks, in the order of the sign-off script:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - trunk report
     - passed; core_clk 3.143 to 3.460 ns, skew 0.317 ns, gates 1.275 to 1.686 ns
   * - hold record
     - passed
   * - model read-back
     - passed; inputs within 3 ps, DMA outputs 0.248 ns pessimistic, resets 0.792 ns optimistic (not judged)
   * - gated flops
     - passed; 8,686 of 9,071 (95.8%), 83 of the 87 spare flops behind a gate
   * - four-state reset
     - passed
   * - scan shift
     - passed; 16 chains, the longest 901 flops, the stitch log's lengths with the spares
   * - idle power
     - **failed at ss**: 11.564 of 76.9 mW, 15.0% (15.04%), over 15%; tt 13.564 of 95.9 mW, 14.1%
   * - footprint comparison
     - passed; 343 pins, none with other shapes than release 1.2's

::

    idle_power: ss_100C_1v60 full load 76.900 mW
    idle_power: ss_100C_1v60 idle 11.564 mW
    idle_power: ss_100C_1v60 ratio 15.0%, at most 15% allowed
    idle_power: tt_025C_1v80 ratio 14.1%, at most 15% allowed

The layout of run 10 drew 11.364 mW idle at ss (14.8%) with the same full-load
power, so 0.2 mW separates two placements of one netlist, about the room that
the share has. The spare-cell layout is therefore not signed off. The power
that shows in both windows (the fab_clk tree across both pass-through groups
and the core_clk trunk with eight gate branches) is where the next attempt
must take it out.

The release run, ``signoff run signoff/oct_processor_spare.toml --release --out
build/signoff/release_spare``, ran in the same checkout from 04:05 to 05:09,
beside the record run for its first half hour, and read the record that run
had written::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oct_processor_spare: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The sign-off command's release bars pass, but the idle power check does not,
so release 1.4 is not signed off.

CI (``.ci/run``, which runs ``make ci``) on a clean clone of a57ba02 with an
empty HOME, from 04:49 to 05:07 while the release run shared the machine::

    13 passed, 0 failed
    real	18m36.319s
