95.2 MHz grade: the first layouts
=================================

The grade is the release 1.2 function (the frozen RTL with the ECO patch)
synthesized and laid out anew for core_clk at 10.5 ns, with the release
flow, the grade's constraints (``constraints/oct_processor_fast.*.sdc``) and,
from run fast-2 on, the grade's layout settings (``fast/settings.tcl``). Every
run here is ``make fast-gds``, in its own build folder, on 4 threads. Timing is
at ss 100C 1.60 V with the kit's maximum RC rules unless a line says otherwise.

Before: release 1.1 at 10.5 ns
------------------------------

The routed database of release 1.1, timed against the grade's constraints
(``make unit-slack`` with the release's database), has 307 failing
register-to-register endpoints on core_clk, as the plan's probe found:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst (ns)
     - Failing
     - Worst path
   * - u_fft
     - -0.530
     - 206
     - ``u_rotate7/out_im[0]`` to ``u_stage8/out_im[15]`` (W16 rotation)
   * - u_resampler
     - -0.477
     - 38
     - ``u_coefficients/node[0].high_part[2]`` to ``node[0].coefficient[13]``
   * - u_dispersion
     - -0.236
     - 18
     - ``delay_first[2]`` to ``d1[39]``
   * - u_magnitude
     - -0.217
     - 22
     - ``u_drain/scale[2]`` to ``u_drain/even_product[35]``
   * - u_estimator
     - -0.213
     - 16
     - ``group_sum1[1]`` to ``sum_inner[40]``
   * - u_control
     - -0.177
     - 7
     - ``line_pattern[0]`` to ``line_c3[15]``
   * - u_capture
     - +0.168
     - 0
     - ``u_resampler/sample_count[1]`` to ``read_binary[2]``

Run fast-1: the release flow at 10.5 ns
---------------------------------------

Synthesis aimed at 10.5 ns gave 40,750 cells (the ECO's resynthesis at 12 ns
gave 38,837), 5% more, most of it in the FFT (20,357 cells). Placement reached
+0.621 ns of core_clk setup slack with ideal clocks (release 1.1 at 12 ns:
+0.752 ns) and 37 congested gcell edges on the first global route (release
1.1: 32). The tree stage left +0.405 ns on global routes, and the routed
layout +0.530 ns at ss and +0.100 ns of hold at ff, with no overflow and no
wiring fault.

No unit needs a register. Every core_clk register path of fast-1 has at least
+0.5 ns, and the worst of each unit is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 at 10.5 ns (ns)
     - fast-1 (ns)
     - Worst path of fast-1
   * - u_fft
     - -0.530
     - +0.530
     - ``u_w1024/data_re[7]`` to ``u_w1024/re_product[27]``
   * - u_magnitude
     - -0.217
     - +0.717
     - ``drain_bank`` to ``u_drain/odd_product[31]``
   * - u_dispersion
     - -0.236
     - +0.737
     - ``d2_part_c2[1]`` to ``d2_start[15]``
   * - u_resampler
     - -0.477
     - +0.832
     - ``sample_count[0]`` to ``sample_count[12]``
   * - u_control
     - -0.177
     - +0.845
     - ``estimator_enable`` to ``line_c2[15]``
   * - u_estimator
     - -0.213
     - +0.891
     - ``group_sum1[1]`` to ``sum_odd[40]``

The 0.5 ns that the probe lacked came back from synthesis, placement and
repair aimed at the grade's period, so the RTL is not patched for the grade.

The trunk report of fast-1 passed at ss: core_clk latest pin 3.362 ns (aim
3.45 ns), skew 0.323 ns, gate pins 1.202 to 1.535 ns, enable slack +4.936 ns at
worst. A whole sign-off run of fast-1 failed on three checks:

* antenna: ``clock_macro_25_net`` into ``u_fft/u_delay64/u_macro/clk0`` at a
  side-area ratio of 4377.60 against 2773.88 with the pin's diode. The pin lies
  on the macro's south edge, and the chain's last inverter, which the tree
  stage places on the line from the pin towards the tree, landed on the macro
  and was moved to the nearest edge, the north one. The wire ran 600 um round
  the macro, 160 um of it on met4. The layout tool's own antenna check passed
  it, as it had passed the net of release 1.1 that the pin diodes answer.
* clocks: 44 fab_clk register pins with up to 229 ps of slew at tt (at most
  150 ps). Three pass-through leaves had registers up to 600 um apart, and the
  clkbuf_8 that the tree stage puts ahead of a leaf to balance fab_clk drove
  each whole leaf (0.12 pF, 0.21 ns at tt).
* power and ir: the configuration named the power workload by the folder path
  of its cases, while the sign-off names the run by the folder's last part
  (``test=workload,cases=cases_fast``), so neither check could run.

Runs fast-2 to fast-4: the fixes
--------------------------------

Each fix is a setting of ``fast/settings.tcl`` that defaults off in
``flow/settings.tcl``, so release 1.1 and the ECO rebuild byte for byte (their
final DEF, netlist and GDS were compared after the change).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - fast-2
     - ``macro_pin_side``: an SRAM clock chain's last inverter that lands on its own macro goes to the pin's edge
     - sign-off antenna check passed; setup +0.423 ns, hold +0.101 ns
   * - fast-3
     - ``sharpen_balance``: dig_clk and fab_clk balancing buffers whose edge passes 0.24 ns at ss on global routes become clkbuf_16 (3 of them)
     - sign-off clocks check passed (28 of 28), power and ir passed; setup +0.311 ns, hold +0.101 ns. The electrical check failed on 4 pins of a chain of ``o21ai_0`` cells in the FFT at 1.058 ns of slew at ss (at most 1.0 ns), which the finish stage's own report also listed
   * - fast-4
     - ``route_repair_options`` and ``route_repair_after_timing``: the design repair on global routes keeps 10% of the slew limit in hand and runs again after timing repair
     - see below

Run fast-4
----------

The design repair on global routes with 10% of the slew limit in hand left no
slew, capacitance or fanout violator in the finish stage's report. The tree
stage made the same three balancing buffers larger as in fast-3. The routed
layout has +0.297 ns of setup at ss and +0.100 ns of hold at ff in the flow's
own timing, with no overflow, wiring fault or antenna net.

A whole sign-off run of fast-4 (its configuration pointed at the run's
folder) passed every check but record, which needs the row that a run with
``--record`` writes: 29 passed, DRC, LVS and antenna clean, setup +0.455 ns
(func, ss, ``u_fft/u_w16_second/im_left[1]`` to ``sum_im[32]``), hold
+0.078 ns, 210.4 mW at tt, IR drop 1.26%. Every project check passed on it
too:

* trunk report at ss, both modes: PASS. core_clk 2.996 to 3.355 ns, skew
  0.359 ns, gate pins 1.201 (``fft_2``) to 1.528 ns, enable slack +4.789 ns at
  worst in the func mode;
* hold record at ff, func mode: reset removal +0.084 ns, scan shift
  +0.100 ns, crossings and input ports +0.111 ns, core_clk registers
  +0.146 ns;
* model read-back: PASS, no interface more than 0.05 ns optimistic;
* gated flops 95.8%, four-state reset at 10.5 ns, scan shift on all 16 chains;
* idle power 13.8% at ss and 13.0% at tt from the workload at 10.5 ns with the
  grade's cases;
* the project's equivalence run (``make fast-do GOALS=equivalence``) proved the
  synthesized and placed netlists equal to the patched RTL (108 s and 91 s).

Sign-off run 8 rebuilt the grade from a clean checkout of b3543d4, and its
final DEF is byte-identical to fast-4's, as are release 1.1's and the ECO's to
sign-off run 7's. Sign-off run 9 (cc886ae) rebuilt all three byte-identical
again.

.. image:: fast.png
   :width: 480

``runs/fast.png`` is the final layout of fast-4, drawn by ``make
fast-picture`` at 5 um a pixel.

Nothing failed or went unchecked in these runs beyond what is listed.
