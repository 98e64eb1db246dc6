Release 1.6 layout runs
=======================

Release 1.6 is the release 1.5 function with four faults mended, laid out anew as
``oct_processor`` with the spare-cell layout's settings (Shuffleboard-OCT
specification, section Layout of release 1.6). Each layout below was built
from RTL to the hand-off views by ``make handoff`` in its own build folder, four
threads for the layout tool, in 11 to 12 minutes. The timing figures of the
flow come from its finish stage (its own extraction), the others from the
runs named.

layout-1: the mended RTL (commit 05a7d74)
-----------------------------------------

The first layout took the RTL of commits e556fb1 and f4bc8a6, the digitizer's
delays from the dig_clk pin and the spare-cell layout's settings. Placement
first stopped in the spare stage: global placement had left a core_clk register
over the 512-word delay line's macro, and the module added to cover it found no
free site within reach. The cover now takes such a register at the halo's edge,
where legalization puts it (commit 05a7d74). Placement then gave 38,618 cells
from synthesis and 88 spare modules, and routing ended with no overflow, no
wiring fault and no antenna violation.

The flow met timing at ss (+0.611 ns on core_clk) and hold at ff (+0.111 ns),
the digitizer's hold at ff included (+0.140 ns on dig_clk), after the hold
repair padded the inputs. The trunk report, the gated-flop share (95.6%), the
scan shift and the four-state run passed. Three project checks and two
sign-off checks failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on layout-1
     - Cause
     - Fix
   * - idle power (``make check-power``)
     - 14.660 mW idle against 77.9 mW at ss (18.8%), 17.560 against 96.9 mW at tt (18.1%)
     - between sweeps the last line waits in the FFT, and the magnitude stage held its open line as busy, so the magnitude and estimator regions ran through the gap
     - commit 634c6dd: an open line needs no clock (layout-2)
   * - model read-back (``make handoff-model-check``)
     - digitizer input hold 2.247 ns optimistic
     - the read-back moved every delay by the reference register's arrival, also the pin-referred digitizer's
     - commit 2d99c52: only delays from ``at_mean_arrival`` are moved; digitizer setup and hold then agree within 1 ps
   * - sign-off ``crossings``
     - 3 crossings unlisted, and an entry naming two ports that match nothing
     - the reset synchronizer outputs that the other side takes as levels had no entry
     - commit d450151 (the check then passed, 10 of 10, on layout-1)
   * - sign-off ``sdc``
     - shift mode: digitizer inputs at [-2.383, 4.617] ns against the mean arrival (limit 0 and 5.4)
     - the shift mode's budgets count from the mean arrival for every port
     - commit e5ccfd3: the shift mode takes the digitizer from the mean arrival again

The idle window's standard-cell power by unit, at ss, read back from the
routed layout with the window's activity (a probe outside the project's
checks), showed where the idle power went::

    u_magnitude     11.366 mW  (its two accumulator macros included)
    flow buffers     2.327 mW
    u_estimator      1.579 mW
    u_control        1.144 mW
    u_passthrough    0.704 mW
    u_apb            0.543 mW
    u_capture        0.341 mW

The sign-off command on layout-1 (output folder outside the project, 01:10 to
about 01:55) passed 27 checks, mutants and coverage included, and failed
crossings, sdc and record. Its setup slack was +0.441 ns at ss and its hold
slack +0.101 ns; ``record`` compared these with release 1.1's recorded row.

layout-2: the magnitude region closes between bins (commit 634c6dd)
-------------------------------------------------------------------

With the open line no longer counted as busy, the regions close between
sweeps. All twelve testbench runs passed again in the simulator.

.. list-table::
   :header-rows: 1

   * - Corner
     - layout-1 idle / full load
     - layout-2 idle / full load
   * - ss_100C_1v60
     - 14.660 / 77.9 mW, 18.8%
     - 11.064 / 77.9 mW, 14.2%
   * - tt_025C_1v80
     - 17.560 / 96.9 mW, 18.1%
     - 12.964 / 95.9 mW, 13.5%

layout-3: the design review's mends (commit e5ccfd3)
----------------------------------------------------

The design review of the change (Design review, findings N-1 to N-14) led to
three RTL mends in the capture crossing (commit c0c0b1d). The layout of commit
e5ccfd3 met timing in the flow at +0.200 ns at ss, on a path of the dispersion's
multiplier (``u_dispersion/factor_minus_sine[4]`` to ``output_im[13]``), and
the sign-off command's slack, electrical and clocks checks passed on it
(``--only slack,electrical,clocks``, 02:00 to 02:08): setup +0.258 ns (func,
ss) on the same path, hold +0.090 ns (removal, ff) and +0.105 ns on data.
Sign-off run 14 rebuilt this layout byte for byte (final DEF 43e9276e, netlist
49c181e7).

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - WNS core_clk, flow (ns)
     - Hold, flow at ff (ns)
     - Overflow
     - Wiring faults
   * - layout-1
     - 05a7d74
     - +0.611
     - +0.111
     - 0
     - 0
   * - layout-2
     - 634c6dd
     - +0.314
     - +0.104
     - 0
     - 0
   * - layout-3
     - e5ccfd3
     - +0.200
     - +0.114
     - 0
     - 0

Sign-off run 14, a clean checkout of commit aaba9d6 started at 01:44, built
this layout byte for byte (final DEF 43e9276e, netlist 49c181e7) and was
stopped at 02:25 in its DRC check: its sign-off command had failed the design
check, because design.json still listed 20 testbench runs where at most 12 are
allowed (the eight cases now run inside four existing runs, commit 4bc542d),
and the magnitude change below followed.

layout-4: the accumulator selects out of the busy term (commit 1a13719)
-----------------------------------------------------------------------

With the open line gone from the magnitude busy term, the bank 1 select term
kept the region open for one cycle after a sum's write, and the mutant proof of
that term failed by induction: the term is now needed at the stage's own busy
output, though not at the block's. The write needs no term of its own, so the
select terms went (commit 1a13719), and with them the proof, whose mutant no
longer exists. Sign-off run 15 built this layout from a clean checkout of
commit 7afc1f8, which adds only a testbench case (record `Sign-off run 15`_).

Not run on these development layouts: the release run and the hand-off's
footprint comparison.

Maximum-rate rule against the test tables
-----------------------------------------

``model/rate_rule.py`` applied the restated rule (Shuffleboard-OCT interface,
section Digitizer) to the tables that the testbench plays at the maximum rate,
with RESAMPLE_TAPS = 2. The workload and average16 cases peak at 63.8 samples
at point 612 with t_1023 - t_0 = 1,023 and pass, and the grade's cases
(``tests/cases_fast``) pass at 1.3125 samples a cycle with a peak of 64.0. The
overrun case breaks the rule on purpose (238.5 samples). Of the new cases, the
table of 128 steps of 1.0 and then 1.5 passes with 62.5 samples and the ramp of
steps 1.42 to 1.52 with 31.3; the others are played at 50 kHz, where they need
more than a maximum-rate sweep holds. The table of 400 steps of 2.0 and 624 of
1.176, which the old rule took, fails with t_1023 - t_0 = 1,156 and a backlog
of 200 samples, and the script exits 1 on it with ``--expect-pass``.

.. _Sign-off run 15: signoff-15.rst
