Sign-off run 20: release 1.8 passes, one mutant survives
========================================================

``make signoff`` ran from a clean checkout of commit 2d70388 with
``SIGNOFF_OPTIONS=--record``, from 16:41 to 17:42, 61 minutes, with sign-off
run 19 and CI on other clean clones beside it. The layout is layout-3 of the
development runs (record Release 1.8 layout runs), rebuilt byte for byte::

    c2becf7899e42c47...  oct_processor/results/6_final.def
    935aa3a2353f8ef9...  oct_processor/results/6_final.v

The sign-off command ended::

    PASS  mutants      2 of 2 items passed
            note: survivor 106 (control): rtl/capture.v:373: the value after 'if (word < dropped_words) begin' inverted in 'if (word < dropped_words) begin', in the logic of u_capture.dropped_gap_first
    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and all 8 steps of the project's script passed. Besides the three proved
survivors (95, 101 and 102, the mutants that release 1.7's draw numbered 95,
100 and 101), mutant 106 survived: the gap flag of the dropped words read
outside the dropped range, so the gap marker of the last sweep taken is never
found among them. No testbench case had a reset while a held start's loss waited
in the buffer behind its stored words. The case that followed
(``test_reset_after_slow_tail``, commit 962c178) fails on the mutant with
CUT_COUNT +2, and sign-off run 21 judged the release with it. The layout and
its figures are run 21's (record `Sign-off run 21 <signoff-21.rst>`_).
