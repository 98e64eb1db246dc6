Sign-off run 10: four configurations
=====================================

``make signoff`` ran from a clean checkout of commit 4855452, with
``SIGNOFF_OPTIONS=--record``: the four builds side by side (release 1.1, the
ECO stage on its routed database with the resynthesis of the patched RTL, the
95.2 MHz grade and the spare-cell layout), then the sign-off command and the
project's checks on two databases at a time. It started at 01:24. The builds
took 16 minutes, to 01:40, with the four layout runs at four threads each.

Release 1.1, the ECO and the grade came out with the final DEFs, netlists and
GDS digests (write times left out) of sign-off run 9 and of rebuild-1
(``runs/spare.rst``). The spare-cell layout came out equal to spare-4 (final
DEF 4bdf9069..., netlist 9b3e72ff...).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off command
     - Project checks
   * - ``oct_processor``
     - SIGNOFF PASS, 29 passed (01:41 to 02:45)
     - 7 of 7 passed
   * - ``oct_processor_spare``
     - SIGNOFF FAIL, 27 passed, routing and drc failed (01:41 to 02:56)
     - 7 of 7 passed
   * - ``oct_processor_eco``
     - SIGNOFF PASS, 30 passed, frozen included (02:55 to 03:54)
     - 7 of 7 passed
   * - ``oct_processor_fast``
     - stopped at 03:17, after its lock, design, size and structure checks had passed
     - not run

The spare-cell layout failed on one contact::

    FAIL  routing      5 of 6 items passed, 1909 s
            fail rules/Cut_Spacing/mcon: 1 in .../routing/violations.txt: spare_73_low at 2752.410 1010.480 um
    FAIL  drc          3 of 4 items passed, 4559 s
            fail rule/ct.2: 1 of 'ct.2 : min. mcon spacing : 0.19um' at (2752.41, 1010.48) in oct_processor

Both inputs of the spare ``spare_73_7_xor2_2`` were tied to its module's low
net, and the router put their two mcon contacts closer than 0.19 um, a
same-net spacing that the router's own checker passes (``finish: 0 wiring
faults, 0 router markers``). Every other check passed, among them lvs, rtl,
equiv, structure, clocks, slack, electrical and antenna with the spares in
place, so the spare flops need no entry in the configuration. Commit a57ba02
ties the inputs of each spare gate to the low and the high net in turn, and
sign-off run 11 judges the layout built from it (``runs/signoff-11.rst``).

The script ended at 04:03 with 25 steps passed and one failed (the spare-cell
layout's sign-off command), with both footprint comparisons among the passes.
The grade's judging was stopped at 03:17 so that the rebuilt spare-cell
layout's runs could have the memory. Its final DEF is byte-identical to run 9's, in which it
passed with every project check, so its verdict stands from run 9.

The project checks on the spare-cell layout of this run, before the fix::

    Limits at ss_100C_1v60, func mode: PASS
    gate_share: 8686 of 9071 flops gated, 95.8% (at least 85% required)
    idle_power: ss_100C_1v60 full load 76.900 mW
    idle_power: ss_100C_1v60 idle 11.364 mW
    idle_power: ss_100C_1v60 ratio 14.8%, at most 15% allowed
    idle_power: tt_025C_1v80 full load 95.900 mW
    idle_power: tt_025C_1v80 idle 13.464 mW
    idle_power: tt_025C_1v80 ratio 14.0%, at most 15% allowed

Memory, sampled every 15 s for the whole machine: the four builds took at most
7.4 GB, and two sign-off runs side by side at most 38.0 GB, about 19 GB each in
their first hour. With a CI run on the same machine as well the total reached
48.3 GB of 48.3 GB at 02:07, so a third sign-off run can't share the machine,
and the CI measurement was stopped and run again later.
