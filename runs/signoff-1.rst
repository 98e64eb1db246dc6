Sign-off run 1: first whole run on a routed layout
==================================================

The first layout from the RTL to GDS (commit cbb0578, the flow with the
clock trunk, trees, routing and GDS merge) went through one whole run of the
sign-off command in both modes at ss, tt and ff. The flow itself took
11 minutes from the RTL, and the sign-off run 43 minutes, of which DRC took
36.

Verdict::

    SIGNOFF FAIL oct_processor (not signed off): 18 passed; failed: gatesim,
    equiv, rtl, structure, crossings, antenna, power, ir, drc, parasitics,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, bench, coverage, mutants, placement, grid, macros,
corners, slack, clocks, constrained, sdc, exceptions, routing, LVS and goals.
The slack check gave +0.504 ns of setup and +0.035 ns of hold over every mode
and corner, on 6.60 mm2 of die.

Misses and their causes
-----------------------

Netlist names. Six checks stopped before judging anything::

    ERROR: Cannot add cell `\clock_macro_1' because a signal with the same name
    was already created

The clock scripts name each new buffer and its output net alike, and the
netlist reader refuses a cell and a wire of one name. The same nets read as
unextracted in the parasitics check (``clock_macro_12``, ``clock_trunk_root``
and others). The finish stage now renames every net that shares an
instance's name.

Antenna. 22 nets broke the ratio, all from input ports on met4 to far flops
(``dig_sweep_start`` 3888 against 2774). A net driven only by a port has no
driving diffusion. Placement now buffers every port, which also answers the
electrical check's 109 ports without a buffer.

SRAM input slew. 284 pins at ss were over the SRAM views' 0.04 ns, up to
1.40 ns at ``u_dispersion/u_dispersion_table/u_macro/addr1[0]``. No cell
meets 0.04 ns. The SDCs now hold every SRAM input to the views' default of
0.5 ns, so repair buffers the long address nets, and the configuration lists
the address and mask pins as macro pins.

DRC. Two ``npc.2`` markers, the known spacing of ``conb_1`` beside some cells.
Placement now pads ``conb_1`` before its legalization, as the later stages
already did.

Record. ``runs/signoff.csv`` did not exist yet. It is written by a run with
``--record`` once the figures are final.

The project's trunk report failed on the same layout: the latest core_clk
pin arrived at 3.990 ns against 3.5 ns, with the gates at 1.228 to 1.440 ns,
0.384 ns of skew and the region means within 0.171 ns.

Not judged in this run: gate-level simulation of the final netlist, power and
IR drop, because the netlist could not be read.
