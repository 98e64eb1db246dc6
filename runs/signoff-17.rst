Sign-off run 17: release 1.7 with the line hold
===============================================

``make signoff`` ran from a clean checkout of commit 11df23f with
``SIGNOFF_OPTIONS=--record``, from 06:41 to 07:40, beside the release run of
sign-off run 16. The build and the hand-off views took to 06:52, the sign-off
command ran to 07:33 and the project's checks followed. The layout is layout-3
of the development runs (record Release 1.7 layout runs), rebuilt byte for
byte::

    881b59819b9f7667...  oct_processor/results/6_final.def
    9598d09f70748a28...  oct_processor/results/6_final.v
    b206b7e26bb9fca8...  oct_processor/results/6_final.gds (digest)

The sign-off command ended::

    PASS  crossings    10 of 10 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and all 8 steps of the script passed. Its mutant check left a fourth
survivor, 99 (``capture.v`` line 183, the gap marker never written): with the
line hold, the out-of-band loss notice told the core side in every case of the
bench. Commit 9a17989 adds a case that the marker alone decides, and sign-off
run 18 judges the bench with it. This run's record row was not kept; run 18's
stands in ``runs/signoff.csv``.

Figures, the same layout as run 18's: setup +0.534 ns (func, ss), hold
+0.100 ns (removal, ff), IR drop 1.06%, mutants 30 of 30 and control 16 of 20,
coverage lines 96.9% and branches 94.9%.
