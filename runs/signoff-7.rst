Sign-off run 7: release 1.2
===========================

``make signoff`` ran from a clean checkout of commit a432de9, with
``SIGNOFF_OPTIONS=--record``: synthesis and every layout stage of release 1.1,
its GDS and hand-off views, the ECO stage on its routed database (ECO 1
record), the ECO's GDS and views, the resynthesis of the patched RTL, and then
the sign-off command and the project's checks on each database. It ran from
07:37 to 09:52 on this machine (2 h 16 min). Both configurations' figures are
in ``runs/signoff.csv``. The rows of ``oct_processor`` were written again
unchanged, so the release 1.1 layout's figures did not move. The README's
release 1.2 figures come from this run. Both layouts are signed off, and
release 1.2 is signed off.

Verdicts of the sign-off command::

    SIGNOFF PASS oct_processor: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    SIGNOFF PASS oct_processor_eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

Steps of ``scripts/signoff.sh``, the sign-off command and seven project checks
on each database (trunk report, hold record, model read-back, gated flops,
four-state reset, scan shift, idle power)::

    16 passed, 0 failed

Release runs of the sign-off command on the same build, each with its own
output folder, with the record that the first run wrote and an empty pending
list:

- ``signoff run signoff/oct_processor.toml --release --out
  build/signoff/release``, from 08:47 to 09:40, while the ECO was judged::

      SIGNOFF PASS oct_processor: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

- ``signoff run signoff/oct_processor_eco.toml --release --out
  build/signoff/release_eco``, from 09:58 to 10:42::

      SIGNOFF PASS oct_processor_eco: 31 passed; not applicable: rebuilt,
      levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, release 1.1 (5d4ccb7)
     - Run 7, release 1.1 rebuilt
     - Run 7, release 1.2 (ECO)
   * - Sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks (frozen included)
   * - Steps of the sign-off script
     - 8 passed
     - 8 passed
     - 8 passed
   * - Setup, worst (func, ss)
     - +1.083 ns
     - +1.083 ns
     - +0.891 ns
   * - Hold, worst (func, ff)
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
   * - core_clk latest pin, skew, ss (trunk report)
     - 3.320 ns, 0.326 ns
     - 3.320 ns, 0.326 ns
     - 3.366 ns, 0.372 ns
   * - dig_clk, apb_clk, fab_clk skew, ss
     - 0.170, 0.016, 0.267 ns
     - 0.170, 0.016, 0.267 ns
     - 0.169, 0.016, 0.267 ns
   * - Antenna, DRC, LVS
     - clean
     - clean
     - clean
   * - IR drop, fed at the strap ends
     - 1.10% (19.7 mV)
     - 1.10% (19.7 mV)
     - 1.10% (19.7 mV)
   * - Power at tt
     - 185.9 mW
     - 185.9 mW
     - 186.1 mW
   * - Idle power, ss and tt
     - 13.5%, 13.0%
     - 13.5%, 13.0%
     - 13.8%, 13.2%
   * - Gated core_clk flops
     - 96.1%
     - 96.1%
     - 95.8%
   * - Placed cells
     - 46,841
     - 46,841
     - 47,157
   * - ECO goals: cells added, moved, nets rerouted
     - 
     - 
     - 316 (at most 320), 0, 562 (at most 600)

The ECO configuration's lines for the frozen start, the equivalence proof and
the goals::

    PASS  frozen       7 of 7 items passed, 703 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 855 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  rtl          7 of 7 items passed, 1753 s
            note: not a full proof: 588 of 31950 compare points rest on 20000 random cycles (u_dispersion.d1_part_low[18], u_dispersion.d1_part_low[21], u_dispersion.d2_part_c3[19] and 585 more)
    PASS  goals        6 of 6 items passed, 0 s

The rtl check of release 1.1 carries the same note (588 of 31,842 points).
The mutant check passed on both configurations and lists the same four
survivors, 94, 97, 98 and 103; the Mutant proofs in ``proofs/`` settle them
under the assumptions that the checking bench asserts.

Trunk report of the ECO database at ss, func mode::

    group          pins   gate earliest   latest     mean     skew
    resampler      1195  1.325    3.050    3.320    3.283    0.270
    fft            1722  1.255    3.221    3.288    3.243    0.068
    fft_1          1156  1.255    3.063    3.277    3.225    0.214
    fft_2          1531  1.312    3.214    3.262    3.236    0.048
    fft_3          1825  1.267    3.208    3.292    3.257    0.084
    magnitude       714  1.228    2.994    3.214    3.194    0.220
    estimator       480  1.300    3.212    3.247    3.227    0.034
    ungated         381      -    3.284    3.366    3.310    0.082
    Group means spread 0.116 ns

    clock          pins earliest   latest     mean     skew
    core_clk       9004    2.994    3.366    3.246    0.372
    dig_clk         901    2.429    2.598    2.578    0.169
    apb_clk         274    0.991    1.007    1.001    0.016
    fab_clk         152    1.495    1.762    1.599    0.267

    Limits at ss_100C_1v60, func mode: PASS
    Limits at ss_100C_1v60, shift mode: PASS

The latest core_clk pin is a new CUT_COUNT register, 0.134 ns inside the limit
and 0.084 ns inside the aim of 3.45 ns. The regional enables keep +6.908 ns of
clock-gating setup slack at worst in the func mode and +34.068 ns in the shift
mode.

Hold by class at ff, func mode, on the ECO database (``make hold-report``;
classes marked * start or end at an SRAM pin)::

    class                              endpoints negative    slack
    input port to register                   501        0    0.071
    scan shift                             10327        0    0.073
    reset removal                           1086        0    0.095
    register to register, fab_clk             77        0    0.110
    register to register, core_clk         14429        0    0.125
    crossing or synchronizer                  30        0    0.162
    register to register, apb_clk            260        0    0.211
    register to register, dig_clk            858        0    0.220
    register to SRAM input *                 516        0    0.226
    register to output port                  146        0    0.243
    clock gate enable                         18        0    0.576
    SRAM read data to register *             472        0    6.210

The other project checks passed on the ECO database: gated flops 95.8% (8,603
of 8,984), four-state reset (ID read back as 0x4F430001), scan shift on all 16
chains against the ECO stage's chain log, idle power at ss and tt, and the
model read-back (no interface more than 0.05 ns optimistic; the resets 1.3 ns
optimistic, not judged).
