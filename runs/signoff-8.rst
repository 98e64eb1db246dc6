Sign-off run 8: release 1.3
===========================

``make signoff`` ran from a clean checkout of commit b3543d4, with
``SIGNOFF_OPTIONS=--record``: synthesis and every layout stage of release 1.1,
its GDS and hand-off views, the ECO stage on its routed database, the ECO's
GDS and views, the resynthesis of the patched RTL, the whole build of the
95.2 MHz grade with its views, and then the sign-off command and the project's
checks on each of the three databases. It ran from 13:59 to 17:47 on this
machine (3 h 48 min), with the release runs below and the grade's own record
run sharing the machine from 15:12 on. The final DEF of release 1.1 and of the
ECO are byte-identical to sign-off run 7's, and the grade's to that of run
fast-4. The figures of all three are in ``runs/signoff.csv``. The rows of
``oct_processor`` and ``oct_processor_eco`` were written again unchanged.

Verdicts of the sign-off command::

    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    SIGNOFF PASS oct_processor_eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

    SIGNOFF PASS oct_processor_fast: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

Steps of ``scripts/signoff.sh``, the sign-off command and seven project checks
on each database (trunk report, hold record, model read-back, gated flops,
four-state reset, scan shift, idle power), and the grade's footprint
comparison with release 1.2::

    signoff: failed: fast model
    24 passed, 1 failed

The failed step is the grade's model read-back, and the fault was in the
script, not in the views. ``make signoff`` exported the path of release 1.1's
slow model to every make call below it, so the ECO's and the grade's
read-backs compared their flat designs with release 1.1's model. The ECO's
passed that way, here and in sign-off run 7, because release 1.2's port timing
is nearly release 1.1's. The grade's failed on four interfaces::

    model check: 4 interfaces fail, see build/oct_processor_fast/reports/model_check.rpt

Commit ec6e394 names each build's own model on the read-back's command line.
Both read-backs were then run again in the same checkout, on run 8's build, with
release 1.1's path still set in the environment as make signoff sets it, and
both read their own models and passed::

    handoff-model-check: model build/oct_processor_eco/handoff/oct_processor_ss_100C_1v60.lib
    PASS: no interface is more than 0.05 ns optimistic in the model
    handoff-model-check: model build/oct_processor_fast/handoff/oct_processor_ss_100C_1v60.lib
    PASS: no interface is more than 0.05 ns optimistic in the model

No whole ``make signoff`` has run since the fix, so this run does not stand
as one clean run with every project check passing.

The grade's record was written by a run of its own in the same checkout,
``signoff run signoff/oct_processor_fast.toml --record --out
build/signoff/fast_record``, from 15:12 to 16:06, so that its release run
could start before the script reached the grade::

    SIGNOFF PASS oct_processor_fast: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

The script's own run on the grade wrote the same figures again.

Release runs of the sign-off command on the same build, each with its own
output folder, with the record written in this checkout and an empty pending
list. All three passed:

- ``signoff run signoff/oct_processor.toml --release --out
  build/signoff/release``, from 15:29 to 16:21::

      SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

- ``signoff run signoff/oct_processor_eco.toml --release --out
  build/signoff/release_eco``, from 17:20 to 18:12. A first
  start at 16:48 was stopped at 17:01 by the kernel's out-of-memory killer, with
  three sign-off runs on the machine, before any check had failed, and the run
  was started again alone beside the script::

      SIGNOFF PASS oct_processor_eco: 31 passed; not applicable: rebuilt,
      levels, faults

- ``signoff run signoff/oct_processor_fast.toml --release --out
  build/signoff/release_fast``, from 16:20 to 17:14::

      SIGNOFF PASS oct_processor_fast: 30 passed; not applicable: frozen,
      rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (rebuilt)
     - Release 1.2 (ECO)
     - 95.2 MHz grade
   * - core_clk period
     - 12.0 ns
     - 12.0 ns
     - 10.5 ns
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 30 checks (frozen included)
     - PASS, 29 checks
   * - Setup, worst (all modes and corners)
     - +1.083 ns
     - +0.891 ns
     - +0.455 ns (func, ss, ``u_fft/u_w16_second/im_left[1]`` to ``sum_im[32]``)
   * - Hold, worst
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
   * - core_clk latest pin, skew, ss (trunk report)
     - 3.320 ns, 0.326 ns
     - 3.366 ns, 0.372 ns
     - 3.355 ns, 0.359 ns
   * - Gate pins, ss
     - 1.228 to 1.325 ns
     - 1.228 to 1.325 ns
     - 1.201 to 1.528 ns
   * - dig_clk, apb_clk, fab_clk skew, ss
     - 0.170, 0.016, 0.267 ns
     - 0.169, 0.016, 0.267 ns
     - 0.166, 0.020, 0.222 ns
   * - Antenna, DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop, fed at the strap ends
     - 1.10% (19.7 mV), 5 mW per SRAM
     - 1.10% (19.7 mV), 5 mW per SRAM
     - 1.26% (22.7 mV), 5.8 mW per SRAM
   * - Power at tt
     - 185.9 mW
     - 186.1 mW
     - 210.4 mW
   * - Idle power, ss and tt
     - 13.5%, 13.0%
     - 13.8%, 13.2%
     - 13.8%, 13.0%
   * - Gated core_clk flops
     - 96.1%
     - 95.8%
     - 95.8%
   * - Throughput (bench workload)
     - 81.39 kHz
     - 81.39 kHz
     - 93.17 kHz
   * - Synthesized, placed cells
     - 38,530, 46,841
     - 38,837, 47,157
     - 40,750, 48,823

The grade's checks in the script's run, as the sign-off command printed them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 265 s
    PASS  antenna      1 of 1 items passed, 280 s
    PASS  gatesim      22 of 22 items passed, 736 s
    PASS  equiv        6 of 6 items passed, 764 s
    PASS  electrical   19 of 19 items passed, 902 s
    PASS  power        6 of 6 items passed, 908 s
    PASS  slack        42 of 42 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  ir           2 of 2 items passed, 1059 s
    PASS  clocks       28 of 28 items passed, 1156 s
    PASS  sdc          25 of 25 items passed, 1156 s
    PASS  lvs          11 of 11 items passed, 1581 s
    PASS  rtl          7 of 7 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 2829 s
    PASS  goals        3 of 3 items passed, 0 s

(with size, structure, grid, crossings, placement, coverage, macros,
parasitics, corners, routing, constrained and exceptions passed as well).

The mutant check passed on all three configurations and lists the same four
survivors, 94, 97, 98 and 103 (the grade's RTL is the ECO's); the Mutant
proofs in ``proofs/`` settle them under the assumptions that the checking bench
asserts. The rtl check of the grade leaves 585 of 31,950 compare points to
20,000 random cycles, as the ECO's leaves 588.
