Sign-off run 9: release 1.3
===========================

``make signoff`` ran from a clean checkout of commit cc886ae, with
``SIGNOFF_OPTIONS=--record``: synthesis and every layout stage of release 1.1,
its GDS and hand-off views, the ECO stage on its routed database, the ECO's
GDS and views, the resynthesis of the patched RTL, the whole build of the
95.2 MHz grade with its views, and then the sign-off command and the project's
checks on each of the three databases. It is the first whole run with the
mended model read-back (commit ec6e394, see ``runs/signoff-8.rst``); the
commits after b3543d4 change records, documents and two Makefile recipes that
no layout stage reads. It ran from 18:41 to 22:19 on this machine
(3 h 37 min); the builds took 31 minutes, to 19:13, and the release runs below
and the grade's own record run shared the machine from then on, never more
than two sign-off runs at a time. The last release run ended at 22:43.

The final DEFs of release 1.1, the ECO and the grade are byte-identical to
sign-off run 8's (SHA-256 ba24f80e..., b1b4e56d... and a9367e16...), and the
record wrote the three configurations' rows of ``runs/signoff.csv`` again
unchanged, so the figures of run 8 stand for this run as well.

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

    signoff: fast footprint passed
    25 passed, 0 failed

Every step passed: the three sign-off commands, the seven project checks on
each database and the grade's footprint comparison. With the release runs
below, this run signs off release 1.3.

Each model read-back read its own build's slow model::

    handoff-model-check: model build/oct_processor/handoff/oct_processor_ss_100C_1v60.lib
    handoff-model-check: model build/oct_processor_eco/handoff/oct_processor_ss_100C_1v60.lib
    handoff-model-check: model build/oct_processor_fast/handoff/oct_processor_ss_100C_1v60.lib

The grade's record was written by a run of its own in the same checkout,
``signoff run signoff/oct_processor_fast.toml --record --out
build/signoff/fast_record``, from 19:13 to 20:14, so that its release run
could start before the script reached the grade::

    SIGNOFF PASS oct_processor_fast: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

Release runs of the sign-off command on the same build, each with its own
output folder, with the record written in this checkout and an empty pending
list. All three passed:

- ``signoff run signoff/oct_processor.toml --release --out
  build/signoff/release``, from 20:14 to 21:04::

      SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

- ``signoff run signoff/oct_processor_fast.toml --release --out
  build/signoff/release_fast``, from 21:04 to 21:53::

      SIGNOFF PASS oct_processor_fast: 30 passed; not applicable: frozen,
      rebuilt, levels, faults

- ``signoff run signoff/oct_processor_eco.toml --release --out
  build/signoff/release_eco``, from 21:53 to 22:43::

      SIGNOFF PASS oct_processor_eco: 31 passed; not applicable: rebuilt,
      levels, faults

The mutant check passed on all three configurations and lists the same four
survivors, 94, 97, 98 and 103, as in run 8. The rtl check leaves compare
points to 20,000 random cycles, not to proof: 588 of 31,842 in release 1.1,
588 of 31,950 in the ECO and 585 of 31,950 in the grade.
