Sign-off run 19: release 1.8's second layout fails
==================================================

``make signoff`` ran from a clean checkout of commit 851d19b with
``SIGNOFF_OPTIONS=--record``, from 15:53 to 17:07. The layout is layout-2 of
the development runs (record Release 1.8 layout runs), rebuilt byte for byte
(final DEF 986a3200). The sign-off command ended::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: clock_macro_19_net on met4 at u_fft/u_delay64/u_macro/clk0 (ratio 2276.67, at most 400.00)
    SIGNOFF FAIL oct_processor (not signed off): 28 passed; failed: antenna

and the project's trunk report failed::

    core_clk       9153    3.328    3.623    3.505    0.295  <-- out of range
    Limits at ss_100C_1v60, func mode: FAIL, 1 out of range: core_clk insertion 3.623 ns

The other six project checks passed. The clock tree of this placement balanced
every group to a mean of about 3.5 ns, with the resampler gate at 1.705 ns over
a tree of 1,094 pins, and the net from a clock buffer to the FFT's 64-word
delay macro ran on met4 far enough to break the antenna ratio, which the
router's repair did not see. Setup stood at +0.511 ns and hold at +0.099 ns.
The mutant check passed with survivors 95, 101, 102 and 106, the last in the
new classification of the dropped words.

The run was not repeated: a review of its RTL had meanwhile found the loss
that could be told in the hold (Design review, W-4), and layout-3 replaced
this layout. Layout-3's trunk report and antenna check passed in the build
folder before its sign-off run (latest core_clk pin 3.412 ns; antenna 1 of 1).
