Bench: first runs of the whole block
====================================

The first runs of the top-level testbench on the integrated RTL (commit
97c9dcd and the fixes that followed) failed in every data run, while each unit
had passed its own unit testbench. Each cause below was found with probes on the
FFT input and output against the reference model, and fixed at its cause.

FFT counters never reset
------------------------

The FFT input matched the model for the first line, and its output differed
in 1,023 of 1,024 positions::

    resampler mismatches 0
    dispersion mismatches 0
    fft mismatches 1023

The FFT's step counters reset to minus each stage's latency. The FFT region's
clock is gated during reset, and a two-state simulation that starts with the
reset already low sees no reset edge, so the counters kept their start value
of zero and every stage began one step off. The counters now hold their value
XOR their start value and reset to zero (6d090cf), and later the region
enables reset to 1 so that every gated region is clocked while the reset is
low (f20d201).

Dead cycles between lines
-------------------------

At one sweep per 1,024 cycles the average16 run reported::

    OVERRUN_COUNT is 28, expected 0
    0 positions arrived, expected 17

Each line started two cycles later than the one before (the sweep-start word
was taken only after the last point, then the window was cleared and the first
position loaded), and after four lines the capture buffer overflowed. The
resampler now numbers samples across sweeps and starts the next line in the
cycle after point 1,023 (commit "Start each resampler line with no dead
cycle"). The stated table limit at the maximum rate was lowered from 80 to
64 samples, because the crossing and the line start take the rest of the
94 samples of room (9867e04).

Stop that never finished
------------------------

After the two filler frames of a stop, the second filler frame stays open in
the FFT, and the magnitude stage counted it as busy, so STATUS stayed at
FLUSHING. Only a real open line now counts (e484d1b).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After (f20d201)
   * - workload
     - 0 of 4 positions, 16 overruns
     - pass, 81.39 kHz
   * - sweep50k
     - position 1 wrong
     - pass
   * - average16
     - 0 of 17 positions
     - pass
   * - estimator
     - every beat wrong
     - pass
   * - resets, stop
     - fail
     - pass
   * - overrun, apb, passthrough
     - pass
     - pass

All ten runs then passed through the sign-off command's bench check, from
random start states (seeds 1, 5 and 9) as well. The mutant check caught 26 of
30 mutants and 15 of 20 in control logic, and coverage reached 97.0% of lines
and 94.6% of branches. The survivors are listed in the README.

Not checked here: gate-level simulation and the netlist workload.
