Sign-off run 12: four configurations, every check passed
========================================================

``make signoff`` ran from a clean checkout of commit 3e91fd7 (the
pass-through's scan chain crossing the die once in the spare-cell layout),
with ``SIGNOFF_OPTIONS=--record``, from 06:09 to 08:47, 2 h 38 min. The four
builds ran side by side, four threads each, to 06:26. The sign-off command and
the project's checks then ran on two databases at a time: release 1.1 and the
ECO in one lane (sign-off command reports written at 07:23 and 08:24), the
spare-cell layout and the grade in the other (07:37 and 08:36), and the two
footprint comparisons at the end.

Release 1.1, the ECO and the grade came out with the final DEFs, netlists and
GDS digests (write times left out, ``scripts/gds_digest.py``) of sign-off runs
9, 10 and 11. The spare-cell layout came out equal to the development build
spare-6 (``runs/spare.rst``)::

    ba24f80e35d8746e...  oct_processor/results/6_final.def
    eaab54d81e8fe77e...  oct_processor/results/6_final.v
    4b81003d5d5dd3ce...  oct_processor/results/6_final.gds (digest)
    b1b4e56d173595fe...  oct_processor_eco/results/6_final.def
    10c9174eab1b7939...  oct_processor_eco/results/6_final.v
    5312a625981cf071...  oct_processor_eco/results/6_final.gds (digest)
    a9367e162a5812cd...  oct_processor_fast/results/6_final.def
    d1a5d7cbef261158...  oct_processor_fast/results/6_final.v
    d04d5d8b45fc115b...  oct_processor_fast/results/6_final.gds (digest)
    18ca29020d98f663...  oct_processor_spare/results/6_final.def
    0eee8b10284f025f...  oct_processor_spare/results/6_final.v
    2631dede561ded2d...  oct_processor_spare/results/6_final.gds (digest)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command
     - Project checks
   * - ``oct_processor``
     - SIGNOFF PASS, 29 passed
     - 7 of 7 passed
   * - ``oct_processor_eco``
     - SIGNOFF PASS, 30 passed, frozen included
     - 7 of 7 passed
   * - ``oct_processor_spare``
     - SIGNOFF PASS, 29 passed
     - 7 of 7 passed
   * - ``oct_processor_fast``
     - SIGNOFF PASS, 29 passed
     - 7 of 7 passed

Both footprint comparisons passed (343 pins, none with other shapes than
release 1.2's, die 3,242.88 x 2,036.4 um), and the sign-off script ended::

    34 passed, 0 failed

The record rewrote the spare-cell layout's rows of ``runs/signoff.csv`` and
left the other three configurations' rows as they were.

The spare-cell layout
---------------------

Worst paths of the sign-off command::

    setup/func/ss_100C_1v60   +0.557 ns, dma_rst_n to u_passthrough/dma_out_last$_SDFFE_PP0P_/D
    removal/func/ff_n40C_1v95 +0.085 ns, u_capture/u_read_reset/second_stage to u_capture/reset_seen
    hold/func/ff_n40C_1v95    +0.092 ns, dig_data[16] to u_capture/sample_word[16]

Record figures: 48,233 placed cells, 628,972 um2 of cells, 2,886 mm of wire
with no router marker and no DRC violation, 187.3 mW at tt over the workload,
IR drop 1.10% (19.8 mV).

The project checks, in the order of the sign-off script:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - trunk report
     - passed; core_clk 2.930 to 3.341 ns, skew 0.411 ns, gates and copies 1.299 to 1.688 ns, fab_clk groups 0.036 ns from their mean (2.673 ns)
   * - hold record
     - passed
   * - model read-back
     - passed; inputs within 3 ps, DMA outputs up to 0.121 ns pessimistic, resets 0.868 ns optimistic (not judged)
   * - gated flops
     - passed; 8,691 of 9,076 (95.8%), 88 of the 92 spare flops behind a gate
   * - four-state reset
     - passed
   * - scan shift
     - passed; 16 chains, the fab_clk chain crossing the die once
   * - idle power
     - passed; ss 11.164 of 77.9 mW, 14.3%; tt 13.164 of 96.9 mW, 13.6%

::

    idle_power: ss_100C_1v60 full load 77.900 mW
    idle_power: ss_100C_1v60 idle 11.164 mW
    idle_power: ss_100C_1v60 ratio 14.3%, at most 15% allowed

Release run
-----------

The release run of the spare-cell layout, ``signoff run
signoff/oct_processor_spare.toml --release --out build/signoff/release_spare``,
ran in the same checkout from 08:31 to 09:40, beside the grade's judging for
its first quarter of an hour, and read the record that this run had written::

    PASS  drc          3 of 3 items passed, 4074 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS oct_processor_spare: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

With every configuration and project check passing in this run and the release
bars passing, release 1.4 is signed off. Release 1.1, the ECO and the grade
need no new release run, since their final DEFs equal sign-off run 9's, where
each passed its release run.

CI (``.ci/run``, which runs ``make ci``) on a clean clone of 527da32 with an
empty HOME, from 08:47 to 09:07 while the release run shared the machine::

    13 passed, 0 failed
    real	20m27.152s

The same steps in two lanes side by side (the scripts of commit 583a406), on a
clean clone with an empty HOME from 09:08 to 09:19, again beside the release
run::

    13 passed, 0 failed
    real	10m55.243s

and on a clean clone of 8334505, with nothing else on the machine, from 09:40
to 09:51::

    13 passed, 0 failed
    real	10m59.709s
