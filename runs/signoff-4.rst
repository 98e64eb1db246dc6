Sign-off run 4: antenna, npc.2 and dig_clk closed
=================================================

The layout of commit a68d161 (frozen outline, the diode abstract without its
gate area, held port nets, and2_0 padded, dig_clk leaves balanced) went through
a whole run of the sign-off command with ``--record``. The flow took 7 minutes
from the floorplan and the run 27 minutes on 8 cores.

Verdict::

    SIGNOFF FAIL oct_processor (not signed off): 26 passed; failed: antenna,
    drc, clocks

Each of the three failed only on its pending row, which had nothing left to
fail under (``nothing fails under the pending row ...: remove the row``). The
rows were removed, so the same layout has no open item in the sign-off
command's checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 3 (2bc2bc4)
     - Run 4 (a68d161)
   * - antenna
     - 25 nets
     - 0 nets
   * - drc
     - 2 npc.2
     - 0
   * - clocks
     - dig_clk port registers 1.307 ns from the mean
     - pass, port registers within 0.172 ns, skew 0.325 ns
   * - slack
     - +0.930 ns setup, +0.048 ns hold
     - +0.689 ns setup, +0.043 ns hold (ff, func)
   * - ir
     - 0.13% (2.3 mV), every met5 pin shape a source
     - 0.13% (2.3 mV); 1.08% (19.4 mV) fed at the strap ends (run ir-4)
   * - power
     - 185.5 mW
     - 184.5 mW, of which 89.5 mW in the SRAMs
   * - placed cells
     - 46,912
     - 47,457

Causes and fixes
----------------

Antenna. The flow read the kit's cell LEF, in which ``diode_2`` has a gate area
of 0.4347 um2 besides its diffusion. The antenna check adds that gate area to
every net that a diode protects, so it passed nets that the sign-off, which
reads the platform's abstract without it, failed. On run 3's final DEF the
layout tool's check and OpenROAD's both found 0 nets with the kit LEF and 25
with a copy that drops the diode's gate area. The flow now reads that copy, and
its own repair cleared every net: 0 nets over the ratio after detailed
routing. The worst net of run 3, ``scan_in[15]``, had lost its port buffer to
timing repair, whose new buffer stood 570 um from the pin. Port nets are now
held after ``buffer_ports``, and ``scan_en`` and ``scan_mode`` get their
buffers beside the pins.

DRC. Both markers of run 3 were between abutting cells in one row: the NPC of
``and2_0`` has a notch at its side edge that comes 0.16 um from the NPC of an
abutting ``o21ai_0`` and ``a21boi_0``. ``scripts/npc_abutment.py`` abuts every
pair of masters that the layout places, in both orientations, and finds 44
pairs that break npc.2. Every one holds ``and2_0`` or ``conb_1``, so both keep
one free site on each side at every legalization. The DRC deck found no marker
on the new layout.

Clocks. The tree stage's dig_clk balancing of commit 31b006c holds the
capture storage's flops with the rest: dig_clk skew 0.155 ns at ss in the
trunk report, against 1.480 ns in run 3.

IR. The sign-off took every met5 pin shape as a source, and the pins run the
whole strap, so its 0.13% left out the drop along met5. ``power.sources`` now
feeds each full-length strap at its two ends, 1 um inside the west and east
die edges. A run of ``--only power,ir`` on the same layout (ir-4) gave 1.08%
(19.4 mV), against the grid's hand estimate of about 22 mV at this power.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Trunk report
     - FAIL: core_clk insertion 3.538 ns at ss (limit 3.5), latest pin
       ``u_fft/u_stage2/read_capture[10]``; skew 0.253 ns, gates 1.236 to
       1.306 ns, region means within 0.057 ns, dig_clk skew 0.155 ns
   * - Gated flops
     - 96.1% (8,601 of 8,948)
   * - Four-state reset
     - PASS
   * - Scan shift
     - PASS on all 16 chains
   * - Idle power
     - 13.1% (12.06 of 91.90 mW at tt)
   * - Hold record
     - no class negative; worst at ff reset removal 0.049 ns, input port 0.062
       ns, core_clk registers 0.109 ns, register to SRAM input 0.210 ns
   * - Model read-back
     - PASS, no interface more than 0.05 ns optimistic

Excerpt of the trunk report at ss, func mode::

    region         pins   gate earliest   latest     mean     skew
    resampler      1193  1.293    3.302    3.478    3.364    0.176
    fft            6234  1.236    3.342    3.538    3.397    0.196
    magnitude       714  1.302    3.285    3.519    3.348    0.234
    estimator       480  1.306    3.372    3.414    3.389    0.042
    ungated         347      -    3.395    3.427    3.404    0.032

    region       enable                                          setup     hold
    resampler    u_control/enable_resampler$_DFF_PN1_            6.978    3.819
    fft          u_control/enable_fft$_DFF_PN1_                  7.640    3.287
    magnitude    u_control/enable_magnitude$_DFF_PN1_            7.261    3.617
    estimator    u_control/enable_estimator$_DFF_PN1_            7.708    3.156

The mutant check passed with four survivors in control logic (94, 97, 98 and
103 of its draw), which are listed in the README.
