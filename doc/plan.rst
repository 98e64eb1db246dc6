Shuffleboard-OCT specification
==============================

``oct_processor`` is the spectral processor of a swept-source OCT engine. It
captures the digitizer's samples of each sweep, k-linearizes them to 1,024
points by Lagrange interpolation, subtracts the background, multiplies by
exp(-j phi(k)) to correct dispersion, transforms each line with a 1,024-point
FFT and averages the log magnitude of the 512 positive-depth bins over 1 to 16
lines per B-scan position. A dispersion estimator steps the quadratic and cubic
phase coefficients toward the sharper image. The block is flat, in sky130hd at
83.3 MHz, with ten SRAM macros. Ports, registers and their behaviour are in
the Shuffleboard-OCT interface document.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Function
   * - Capture
     - ``u_capture``
     - dig_clk write, core_clk read
     - asynchronous FIFO of 32 words (two samples, the sweep start and a gap flag), Gray pointers, two-flop synchronizers
   * - Resampler
     - ``u_resampler``
     - resampler region
     - window of the last 32 raw samples, position accumulator, Lagrange coefficients from the fraction, ``RESAMPLE_TAPS`` multiply-accumulate taps, background subtraction, at most one point per cycle
   * - Dispersion
     - ``u_dispersion``
     - FFT region
     - phase by forward differences, octant lookup, product of the real point with cos and -sin
   * - FFT
     - ``u_fft``
     - FFT region
     - radix-2^4 single-path delay feedback, ten stages, delays of 512 to 64 in SRAM and 32 to 1 in flops, W16 constant rotations, W1024 and W64 table rotations, frame tag queue
   * - Magnitude and averaging
     - ``u_magnitude``
     - magnitude region
     - log2 power of each positive bin, read-modify-write into the filling bank, drain of the other bank onto AXI4-Stream through a two-entry buffer
   * - Estimator
     - ``u_estimator``
     - estimator region
     - sharpness per line, four-line dither groups, coefficient steps
   * - Control
     - ``u_control``
     - core_clk, ungated
     - run state, regional gate enables, register file, table access, line parameters, counters
   * - APB bridge
     - ``u_apb``
     - apb_clk and core_clk
     - posted register writes through an asynchronous FIFO, reads and table writes by handshake
   * - Pass-through
     - ``u_passthrough``
     - fab_clk
     - two flop stages west to east for 74 bits and east to west for the 2-bit credit

The FFT steps once for each valid point and holds its state otherwise, so a
line leaves the FFT while the next one enters. Each frame carries a tag (real
or filler, its dither pattern and its averaging count N) in a queue. The tag is
pushed at the frame's last input, when the resampler knows whether the line is
real, and popped at its last output. The FFT marks an output valid only while
its frame's tag is queued, so the frame in flight at a core reset is never
output. The magnitude stage and the estimator use real frames only, and the
magnitude stage numbers the real lines of a position itself.

Every line that the resampler starts produces exactly one frame. A line cut by
a new sweep start, by ``dig_rst_n`` or by a lost capture word is padded with
zeros to 1,024 points and becomes filler. When you stop acquisition, control
pushes two whole filler frames, which takes the last real frame out and leaves
the FFT's step count at a frame boundary for the next start.

Throughput is one line per 1,024 core_clk cycles at most (81.4 kHz). The
source's 50 kHz sweeps keep the pipeline about 60% busy. The 95.2 MHz grade
(core_clk at 10.5 ns) reaches 93.0 kHz at most, and 50 kHz sweeps keep it about
54% busy (10.752 us of every 20 us). At the maximum rate
the resampler must make a point in every cycle, so it numbers samples across
sweeps: the next sweep's words enter its window while the current line
finishes, and the next line starts in the cycle after point 1,023. Any dead
cycle at a line start would add up from line to line until the capture buffer
overran. The FFT's output position q of a frame leaves 1,054 + q steps after the
frame's first point, so a frame's last 30 positions leave during the frame
after next.

The throughput that the testbench reports can be slightly above the rate at
which its workload offers sweeps. The grade's workload offers a sweep every
672 dig_clk words of 16 ns (10,752 ns a line, 93.006 kHz), and the bench
reports 93.17 kHz. The release's offers one every 768 words (12,288 ns a line,
81.380 kHz), and the bench reports 81.52 kHz. The bench times the positions
that leave before its idle window, from the final beat of the first to that of
the last, not the source's sweeps, which is why its figure can exceed the
offered rate. The bench is kept as it is.

Arithmetic
----------

The reference model in ``model/`` implements this section bit by bit, and the
testbench compares the block's output with it. Here ``>>>`` is an arithmetic
shift right (floor) and sat16 clamps to -32768 to 32767.

Resampler
~~~~~~~~~

With T = ``RESAMPLE_TAPS``, the nodes are m = lo to hi with
lo = -floor((T - 1) / 2) and hi = lo + T - 1. A raw sample becomes
x[r] = sample r - 2048, and x[r] = 0 for r < 0.

Table entry i is a 16-bit step with 4 integer and 12 fraction bits. The
position is P_i = P_(i-1) + entry_i with P_(-1) = 0, the base is
b = P_i >> 12 and the fraction f = P_i & 4095. With d_m = f - 4096 m for each
node, the coefficient of node j is computed as follows:

1. Start with 4096 and, for each node m other than j in ascending order, form
   acc = (acc * d_m) >>> 12.
2. Form h_j = (acc * K_j) >>> 16, with K_j the integer nearest to
   65536 / prod(j - m) over the other nodes (halves away from zero).

The point value is v = (sum over j of x[b + j] * h_j) >>> 8, which has 4
fraction bits, and the point is sat16(v - bg_i) with bg_i the signed background
value. The resampler reads samples up to b + hi.

Dispersion
~~~~~~~~~~

The line coefficients are C2 = DISPERSION_C2 + s2 D and C3 = DISPERSION_C3 +
s3 D, with D = ESTIMATOR_DITHER while the estimator is enabled and 0 otherwise.
The signs follow the pattern p = n mod 4 of line n: (+, +), (-, -), (+, -),
(-, +). With A = C2 * 2^14 and B = C3 * 2^5, the phase is
phi(u) = A u^2 + B u^3 modulo 2^40, u = i - 512, one turn being 2^40. It is
stepped by forward differences from

- phi = 262144 A - 134217728 B
- d1 = -1023 A + 784897 B
- d2 = 2 A - 3066 B
- d3 = 6 B

and after each point phi += d1, d1 += d2, d2 += d3. The angle index is
theta = phi[39:29], 2,048 steps per turn.

The octant lookup is shared with the FFT. With o = theta[10:8], r = theta[7:0]
and r' = 256 - r for odd o (r otherwise), the table entry r' gives (c, s), and
r' = 256 gives (23170, 23170). Then (cos, sin) is (c, s), (s, c), (-s, c),
(-c, s), (-c, -s), (-s, -c), (s, -c) and (c, -s) for o = 0 to 7. Table entry
p holds round(32767 cos(2 pi p / 2048)) and round(32767 sin(2 pi p / 2048)).
The dispersion output is re = (y cos) >>> 15 and im = (y (-sin)) >>> 15.

FFT
~~~

The transform is decimation in frequency, natural order in and bit-reversed
order out. On a working array v[0..1023] with index bits j9 to j0, stage s
(s = 1 to 10, L = 2^(10 - s)) replaces each pair (a, b) = (v[j], v[j + L]),
bit L of j clear, with ((a + b) >>> 1, (a - b) >>> 1) per part. A rotation
follows, with every part saturated by sat16:

.. list-table::
   :header-rows: 1

   * - After stage
     - Rotation
   * - 1
     - -j where j9 and j8 are 1
   * - 2
     - W16^e, e = (2 j7 + j6)(j9 + 2 j8)
   * - 3
     - -j where j7 and j6 are 1
   * - 4
     - W1024^e, e = (j5..j0)(j9 + 2 j8 + 4 j7 + 8 j6), table angle 2e
   * - 5
     - -j where j5 and j4 are 1
   * - 6
     - W16^e, e = (2 j3 + j2)(j5 + 2 j4)
   * - 7
     - -j where j3 and j2 are 1
   * - 8
     - W64^e, e = (2 j1 + j0)(j5 + 2 j4 + 4 j3 + 8 j2), table angle 32e
   * - 9
     - -j where j1 and j0 are 1

-j maps (re, im) to (im, -re). W16^e is exact for e = 0 and 4 and otherwise
uses (wr, wi) = (30274, -12540), (23170, -23170), (12540, -30274),
(-23170, -23170) and (-30274, 12540) for e = 1, 2, 3, 6 and 9. A table twiddle
is (cos, -sin) from the octant lookup. A complex product is
re = (a wr - b wi) >>> 15 and im = (a wi + b wr) >>> 15. Output position q
carries v[q], which is X[bitrev(q)] / 1024.

Magnitude and averaging
~~~~~~~~~~~~~~~~~~~~~~~

Output positions with q[0] = 0 are the positive bins k = bitrev(q). With
P = re^2 + im^2, the log is L = 0 for P = 0 and otherwise
L = 2048 e + (((P << (31 - e)) >> 20) & 2047) with e = floor(log2 P). A bank
word holds the 24-bit sum of L over the N lines of a position, and the output
is min(65535, (sum R_N) >> 16) with R_N = round(65536 / N).

Estimator
~~~~~~~~~

The sharpness of a real line is S = sum of I^2 over its 512 bins (41 bits),
with the intensity I = min(65535, P >> 15). A sum of squared log values would
be largest for a blurred line, because blur raises the many low bins more than
it lowers the few peaks.
Group g holds lines 4g to 4g + 3. When all four are real and started with
ESTIMATOR_ENABLE set,
g2 = (S0 + S2) - (S1 + S3) and g3 = (S0 + S3) - (S1 + S2), and the step of each
coefficient is ESTIMATOR_STEP times the sign of its difference. The step of
group g is applied at the start of line 4(g + 2), with DISPERSION_C2 and
DISPERSION_C3 saturated to 16 bits, if ESTIMATOR_ENABLE is set at that line's
start. A group with a filler line, or with a line that started with the
estimator disabled, gives no step.
The lag of two groups is fixed, so that the coefficient sequence depends only
on the line order: the last line of group g leaves the FFT while line 4g + 4
enters, and its sharpness is known before line 4g + 8 starts even at the
maximum rate.

Memories
--------

All ten memories are the kit's 1rw1r macros behind the ``sram_512x32`` and
``sram_256x32`` wrappers. Every macro input comes straight from a register. The
read data appears after the falling edge and lasts one cycle, so the register
after each macro loads in the cycle after every read whatever the stall, and a
read is issued only when there is room behind it. One address is never written
on port 0 and read on port 1 in the same cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Ports
   * - ``u_resampler/u_resample_table``
     - 512x32
     - 1,024 steps, two per word
     - 0 host, 1 pipeline
   * - ``u_resampler/u_background``
     - 512x32
     - 1,024 background values, two per word
     - 0 host, 1 pipeline
   * - ``u_dispersion/u_dispersion_table``
     - 256x32
     - cos and sin, first octant
     - 0 host, 1 pipeline
   * - ``u_delay512``
     - 512x32
     - FFT stage 1 delay
     - 0 write, 1 read
   * - ``u_delay256``, ``u_delay128``, ``u_delay64``
     - 256x32
     - FFT stage 2 to 4 delays
     - 0 write, 1 read
   * - ``u_fft/u_twiddle``
     - 256x32
     - cos and sin, first octant
     - 0 W1024 or host, 1 W64
   * - ``u_magnitude/u_accumulator0``, ``u_accumulator1``
     - 512x32
     - 24-bit sums
     - filling: 1 read, 0 write; draining: both read

Clocking
--------

core_clk enters at the south centre. A trunk of clock buffers runs north from
the pin through the root channel and then west and east along one line below
the macro islands. It ends at four regional gates (``sky130_fd_sc_hd__sdlclkp_4``
behind the ``clock_gate`` wrapper). The resampler, magnitude and estimator gates
are placed on that line at the edge of their regions. Clock tree synthesis
builds only the nets below the gates and the ungated branch.

The FFT region's gate is built in the layout as four copies of the gate cell,
``u_control/u_gate_fft/u_cell`` and ``u_cell_1`` to ``u_cell_3``. The trunk
stage groups the region's 6,234 clock pins into four by location, places one
copy at the centre of each group and feeds it from the trunk line through its
own ``clkbuf_16`` branch. Every copy takes its GATE input from the one enable
register (``u_control/enable_fft``) and its test enable from ``scan_en``, so all
four give the same gated clock and the RTL keeps one gate for the region. A
single tree below one gate needed six inverter levels and 1.83 ns at ss across
the whole core height, which put the block's latest register at 3.514 ns. Below
each copy the tree spans about a quarter of the region, and three of the four
trees need one inverter level less.

.. list-table::
   :header-rows: 1

   * - Region
     - Gate
     - Contents
   * - resampler
     - ``u_control/u_gate_resampler``
     - resampler and its two SRAMs
   * - dispersion and FFT
     - ``u_control/u_gate_fft``, four copies
     - dispersion, FFT and their six SRAMs
   * - magnitude and averaging
     - ``u_control/u_gate_magnitude``
     - magnitude, accumulators and the AXI4-Stream output
   * - estimator
     - ``u_control/u_gate_estimator``
     - estimator
   * - ungated
     - none
     - control, capture read side, APB bridge core side

Each gate's clock pin must see 1.2 to 1.8 ns from the block pin at ss, and
every flop and SRAM clock pin must see at most 3.5 ns, with 0.6 ns of skew on
core_clk. Every gate and gate copy aims just above 1.2 ns, and where the trunk
reaches one earlier, a delay cell is placed ahead of its clock pin. The group
below each gate or copy then gets its balancing delay below the gate, so that
no gate leaves its window and every group lands at the deepest group's mean
insertion delay (about 3.2 to 3.3 ns).

A regional enable opens in the cycle before its region's first active edge: at
a sweep start (the capture buffer's head word carries one cycle of notice to
control), at a pending host table access to the region, and while a line, a
drain or a flush runs. It closes when the region has finished. Each enable is
a core_clk register in control that reaches its gate's GATE pin through at most
two gate levels, because the gate is clocked about 2 ns ahead of control's
registers and the wire crosses the macro field. A strobe from a gated region to
another region is qualified by the sender's enable, and the receiver's enable
covers every cycle in which such a strobe can be asserted. Synthesis also
infers clock gates for enabled register banks, the pass-through's data stages
included, to keep idle power under 15% of full load. At least 85% of core_clk
flops sit behind a regional gate.

dig_clk feeds the capture write side at the west edge and apb_clk the bridge
at the north edge. The capture FIFO's 32 storage words sit behind their own
clock gate on dig_clk, open only in the cycles that store a word, because the
digitizer keeps running between sweeps and while acquisition is stopped, and
the tree stage balances the other dig_clk flops to that branch. fab_clk runs from the west pin to both stage groups of the
pass-through, and its tree is balanced so that both groups lie within 0.3 ns of
their mean. Skew on these three clocks is limited to 0.8 ns.

Scan replaces every flop and stitches 16 chains by location: 13 on core_clk and
one each on dig_clk, apb_clk and fab_clk. No chain crosses domains and none
ends on a synchronizer's first stage. In the shift mode every clock runs at
40 ns.

Floorplan
---------

The outline is a rectangle of 1.6:1, long east-west, at 46% utilization of
standard cells, taps and macros over the core. The ten macros cover
2,376,000 um2 (five 683.1 x 416.5 um and five 479.8 x 397.5 um). With the
placed cell area A_c (taps included) the core area is
(A_c + 2,376,000 um2) / 0.46, its height is the square root of that area
divided by 1.6, and its width is 1.6 times the height.

The outline is frozen at RTL freeze from this derivation on the netlist that
enters placement, scan swap included: 479,879 um2 of cells, 64,325 um2 of scan
growth and 2,376,255 um2 of macros, less the taps' share of the macro area,
give 6,491,511 um2 at 46%. Rounded to whole sites and rows at 1.6:1 that is
7,006 sites by 741 rows, a core of 3,222.76 x 2,015.52 um at 45.99%, and with
the 10 um margin a die of 3,242.76 x 2,035.52 um (6,600,703 um2). The floorplan
script takes these figures as fixed and still prints its own derivation, and
the floorplan check fails on any other core or die. The 47% that the placed
design reaches after repair and trees is not the starting figure.

The data flow runs west to east along a logic band through the middle of the
die. The macros stand in a north row (R0, port 1 facing north), a south row
(MX, port 1 facing south), each 40 um from the core edge, and two islands in
the upper part of the band. Every macro has pins on all four sides, so every
channel between macros and at the ends of the rows is at least 60 um wide, and
channels get soft placement blockages so that logic doesn't fill their mouths.
Macros are never turned by 90 degrees.

::

  north (y 1543-1960): RT 60-743 | SC 843-1323 | APB pins 1323-1623 | D256 1623-2103 | ACC0 2447-3130
  islands (y 1000-1398): D64 1400-1880 | TW 1980-2460
  band: capture, resampler | dispersion | FFT | magnitude, estimator, AXIS; trunk line near y 620
  south (y 40-457): BG 60-743 | D512 843-1526 | root: trunk, control 1526-1826 | D128 1826-2306 | ACC1 2447-3130

RT is the resampling table, BG the background, SC the dispersion table, D the
delay lines and TW the twiddles, with x and y in um for a core near
3,190 x 1,995 um. The pass-through runs in the lower band, its first stage at
the west pins and its second at the east pins. Pins stand on met3 on the west
and east edges and on met2 on the north and south edges. Signals use met1 to
met4. The power grid has met1 rails, met4 straps outside the macros and met5
straps over the whole die, with supply pins on met5 at the west and east edges.
It is sized for half of the 3% drop limit in met4 and met5, taking 5 mW for
each SRAM.

Timing
------

At ss a full adder or a 4-input mux takes about 1.2 ns, so about eight such
levels fit in the 12 ns cycle after uncertainty and OCV. Every multiplier wider
than 8 by 8 has two pipeline stages, every adder wider than 24 bits ends in a
register, and a path from an SRAM read ends at the register beside the macro.

The 95.2 MHz grade runs core_clk at 10.5 ns. Its setup uncertainty is 3% of
that period (0.315 ns), and every crossing is bounded at 10.5 ns, the shorter
period of the two clocks of each crossing, since each crossing has core_clk on
one side. The port budgets stay in ns as specified. About seven of the 1.2 ns
levels fit in its cycle, and the grade's layout meets it with the same RTL: its
worst core_clk register path is in the FFT's W16 rotation, at +0.455 ns.

Spare-cell layout (release 1.4)
-------------------------------

Configuration ``oct_processor_spare`` is the release 1.2 function, laid out
anew with core_clk at 12.0 ns so that a later fix can be made in metal only.
It is built from the frozen RTL with the CUT_COUNT patch, as the ECO build and
the grade use it, and the RTL and the testbench are not changed. The layout is
pin- and outline-compatible with release 1.2. The ports, pin placement,
outline (a die of 3,242.76 x 2,035.52 um), macro placement and orientation,
power grid and trunk structure are those of release 1.2, and the same scripts
find them by query. Its limits are release 1.2's
(``signoff/oct_processor_spare.limits.toml``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Spare-cell layout
   * - spare cells
     - none
     - about 65 modules on a grid of about 250 um, created after global placement, gates tied and held, flops clocked and on scan chains
   * - pass-through stages
     - where placement put them (data stage one at x 550 to 931 um, stage two at x 895 to 1,319 um)
     - fixed beside their pins, within 150 um of the west or east die edge, before global placement
   * - fab_clk tree
     - both groups within 0.3 ns of their mean (1.58 and 1.62 ns)
     - the same rule with the groups about 3.1 mm apart, the west group padded to the east group's latency
   * - clear of the east group
     - left to the repair's buffers
     - a fixed chain of ``buf_12`` repeaters at about 600 um
   * - fill and decap
     - fill cells only, no decap
     - decap cells in the route stage before detailed routing, plain fill after routing
   * - gate aims
     - gates placed by query with no margin (lowest gate 1.228 ns)
     - 1.275 to 1.315 ns on global routes, latest pin at most 3.45 ns
   * - period, uncertainty, crossings, port budgets and every other target
     - as specified
     - the same

Spare cells
~~~~~~~~~~~

Every other cell of the layout serves the function. The spares serve none
until they are needed. They are there so that you can make a later fix in
metal only, by rewiring spare cells rather than placing new ones.

The mix and spacing follow from what such a fix takes. ECO 1 used 36 registers
and about 280 gates, mostly and, or, xor and mux cells for a 32-bit counter and
its read-back. A metal-only fix is usually much smaller, a few tens of cells
near one unit. A module therefore holds one or two cells of each common kind,
and modules are spread evenly, so that every unit has a few nearby. Each module
contains the nine spare cells below and one tie cell (all
``sky130_fd_sc_hd__``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Function
   * - ``inv_2``
     - 2
     - inverter
   * - ``nand2_2``
     - 1
     - 2-input NAND
   * - ``nor2_2``
     - 1
     - 2-input NOR
   * - ``a21oi_2``
     - 1
     - and-or-invert
   * - ``mux2_2``
     - 1
     - 2-to-1 mux
   * - ``xor2_2``
     - 1
     - 2-input XOR
   * - ``buf_4``
     - 1
     - buffer
   * - ``sdfrtp_1``
     - 1
     - scan flop with reset
   * - ``conb_1``
     - 1
     - tie cell of the module

The core outside the macros is about 4.12 mm2 (6,495,537 um2 of core less
2,376,255 um2 of macros), and a module on every 250 x 250 um square of it gives
about 65 modules, about 1.5% of the placed cells. A square grid of that pitch
keeps every point within 250 um of Manhattan wire of a grid point, so a short
rewire reaches a spare of each kind from any register.

The grid divides the core into 13 columns by 8 rows, cells of
247.9 x 251.9 um, and puts a module at the centre of each. A point inside a
macro keep-out (the macro, its 6 um halo and 20 um of room) moves to the
nearest edge of the keep-out if that edge is within an eighth of a pitch, and
is dropped otherwise. That leaves 54 modules over the rows. The registers in
the channels between macros and along the rows' ends then lie farther than
250 um from any module, so modules are added, each at the uncovered register
with the most uncovered registers within 240 um, until every core_clk register
is within 240 um of a module (10 um is left for later placement moves). The
spares are laid once global placement, timing-driven pass included, is done.
Repair and legalization move some registers after that, so the same cover runs
again after repair and after legalization, measuring each kind of spare where
its cell stands. The floorplan check holds every core_clk register within
250 um of a spare of each kind. The build places 92 modules with 828
spare cells and 92 tie cells, more than the grid's 65, because the
reach binds in the channels.

Each cell is fixed on free row sites near its module's point, with one free site
on either side, which keeps the padding that the placement settings give tie
cells (npc.2). The inputs of a spare gate are on the low and the high output of
its module's tie cell in turn, its output is left open, and it is marked
dont_touch, with its tie nets. Two neighbouring pins of one gate on one net
take contacts that the router places closer than the DRC deck's mcon spacing
(ct.2) allows, as both inputs of one xor2 did in sign-off run 10.

The spare flop has D on the tie cell's low output and RESET_B on its high
output. Its clock pin is joined to the clock net of the region that it stands
in, taken from the nearest core_clk register. That net is the regional gate's
output, or core_clk itself in the ungated branch, and the flop is joined to it
before the trunk and tree stages, so that the tree balances it as a sink. It
joins the scan chain of the same register, right ahead of it, and takes its
scan enable from that register's ``scan_en`` buffer, so every chain stays on
one clock and in location order. A spare flop is not marked dont_touch,
because that stops the tree builder. Spare flops behind a regional gate count
among the gated core_clk flops, and the gated-share check names them. A
metal-only ECO rewires only a spare flop's D, Q and reset.

The hand-off views include the spare list, with the instance, cell, location,
region and clock net of every spare.

Pass-through at its pins
~~~~~~~~~~~~~~~~~~~~~~~~

Each pass-through stage is fixed beside the pins it serves before global
placement. Its members are found from the port list.

.. list-table::
   :header-rows: 1

   * - Group
     - Placement
     - Members
   * - west
     - within 150 um of the west die edge
     - data stage one (registers that a ``dma_in_`` port reaches) and credit stage two (registers that reach a ``dma_credit_out`` port)
   * - east
     - within 150 um of the east die edge
     - data stage two (registers that reach a ``dma_out_`` port) and credit stage one (registers that a ``dma_credit_in`` port reaches)

A clock gate that clocks one group alone joins that group. The gates between
``dma_rst_n`` and a group's registers are placed beside those registers. The
stage-to-stage paths cross the band in one fab_clk cycle (10 ns less 0.3 ns of
uncertainty).

Both groups' 152 registers form one fab_clk scan chain. It walks the east group
upwards in bands of 40 um, crosses the die once and walks the west group
downwards. The crossing goes from credit stage one, whose output already runs to
the west group, to the credit stage two register beside that output's load, so
that it adds little wire that switches in the functional mode. A chain turned
in bands across both groups would cross the die at every band and hang about
3.3 mm of wire on data outputs that switch with the DMA traffic in both power
windows (design review, S-10).

fab_clk enters at the west pin, so the tree stage pads the west group up to the
east group's latency and checks that both groups lie within 0.3 ns of their
mean. The mean arrival and the fixed-latency figures of this layout are
2.673 ns at ss and 1.033 ns at ff (release 1.2:
1.599 and 0.597 ns), with the west group at 2.637 ns and the east group at
2.709 ns at ss.

``dma_rst_n`` enters at the west pin (y 800.9 um) and must clear the east
group (data stage two's valid and last, and credit stage one) at the next
fab_clk edge, as DR-8 of the design review requires. From the mean clock
arrival it has 10.0 - 5.5 - 0.3 = 4.2 ns for about 3.2 mm of wire, the port
buffer, the clear's gate and setup. Release 1.2's DMA outputs ran at about
1.4 ns/mm with the repair's buffers, which would miss this budget by about
1.5 ns. The clear's loads in the east half therefore move to the end of a
chain of five ``buf_12`` repeaters, fixed at an even pitch of 536 um at the
pin's height and held through repair (dont_touch), before timing-driven
placement. An inverter of the clear that feeds both groups gets a copy at the
east end for its east loads, so that no gate in the middle carries the clear
across the band. Every placed run reports the slack of ``dma_rst_n``, which is
+0.540 ns at ss (setup) and +0.323 ns at ff (hold) on the final layout. Had the route missed the budget, the east
group would have moved west until it met it, and this section would state the
distance.

Decap and fill
~~~~~~~~~~~~~~

Decap cells (``decap_12``, ``decap_8``, ``decap_6``, ``decap_4`` and
``decap_3``) fill every gap that takes one. They are placed in the route stage,
after the last step that adds cells and before detailed routing, because decap
added after routing breaks spacing to wires. Plain fill cells follow routing.
The layout holds 269,293 decap cells over 3.25 mm2.

Clock targets
~~~~~~~~~~~~~

Each gate's clock pin has a target window of 1.25 to 1.75 ns inside its limit
of 1.2 to 1.8 ns, and the latest core_clk flop or SRAM clock pin a target of
3.45 ns inside its limit of 3.5 ns. Release 1.2's lowest gate stood at
1.228 ns and the grade's at 1.201 ns, so the trunk stage aims every gate at
1.255 to 1.295 ns on global routes, and a gate whose own trunk wire puts it
higher keeps its place.

The spare flops widen the magnitude region. With one gate at the region's west
edge, its tree reached from x 1,908 to 3,137 um and stood 2.16 ns below the
gate, and a spare flop at the region's far end saw 3.509 ns at ss, over the
limit. The magnitude gate therefore stands as two copies in this layout, as the
FFT region's gate stands as four, each at the centre of its share of the
region's clock pins and driven by the same enable. The trunk itself, its root,
runs and junctions, is release 1.2's.

The latest pin stays close to its target from one placement to the next. On
the final layout it is an FFT register below the ``fft_1`` copy, at 3.341 ns.
The layout of sign-off run 11 put a register below the same copy at 3.460 ns,
10 ps over the target and 40 ps inside the limit, and the layout of run 10 put
the latest pin at 3.287 ns: the tree below ``fft_1`` came out up to 0.19 ns
deeper on one placement than on another.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Limit
     - Target
     - Measured at ss
   * - each regional gate and gate copy
     - 1.2 to 1.8 ns
     - 1.25 to 1.75 ns
     - 1.299 to 1.688 ns
   * - latest core_clk flop or SRAM clock pin
     - at most 3.5 ns
     - at most 3.45 ns
     - 3.341 ns

Idle power
~~~~~~~~~~

Idle power has little room at ss. Release 1.2 draws 10.5 mW idle against
75.9 mW at full load, which leaves about 1.0 mW of power that shows in both windows before the share
reaches 15%. The longer fab_clk tree takes an estimated 0.3 to 0.4 mW of it. A
decap cell leaks about 0.004 nW at ss, and the spare gates' inputs are tied, so
neither moves the share. The idle window keeps the DMA traffic, so the
pass-through's long nets, the fab_clk tree, padded to span both groups, and the
core_clk trunk with its eight gate branches draw in both windows.

The layout of sign-off run 11 missed the limit at ss by 0.04 points: its
standard cells drew 11.564 mW idle against 76.9 mW at full load (15.0%, 15.04%
before rounding). Against release 1.2, its pass-through nets' repair buffers
drew 0.57 mW more while idle, the fab_clk tree 0.31 mW and the trunk 0.11 mW.
Eight outputs of data stage two carried the scan chain across the die, about
3.3 mm each, beside the 3.2 mm that each data bit has to cross. With the chain
crossing once (section Pass-through at its pins), the final layout draws
11.164 mW idle against 77.9 mW at ss (14.3%) and 13.164 against 96.9 mW at tt
(13.6%).

Metal-only ECO 2 (release 1.5)
------------------------------

Configuration ``oct_processor_eco2`` adds the STOPPED interrupt and a new block
identifier to the spare-cell layout, in metal only, on its routed database. The
host driver stops acquisition before it reloads a table, and STOPPED tells it
when the stop has finished, in place of a poll of ``STATUS.IDLE``. Its limits
are the spare-cell layout's (``signoff/oct_processor_eco2.limits.toml``).

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.2 to 1.4
     - Release 1.5
   * - IRQ_STATUS (0x0030) bit 4, STOPPED, RW1C
     - reads 0
     - set in the cycle in which the control state goes from FLUSH_WAIT to IDLE; an event wins over a clearing write in the same cycle; cleared by ``core_rst_n``; not set when reset leaves into IDLE, nor by a RUN = 0 write while IDLE
   * - IRQ_ENABLE (0x0034) bit 4
     - reads 0, writes ignored
     - enables STOPPED into ``apb_irq``
   * - ID (0x0000)
     - 0x4F430001
     - 0x4F430002
   * - everything else
     - as specified
     - unchanged

The stop takes the rest of the line in progress in STOP_LINE (at most one sweep
period and the resampler's latency, about 1,700 core cycles at 50 kHz), one
cycle, 2,048 cycles in FLUSH_PUSH and at least 16 in FLUSH_WAIT, which then
waits for the drain: about 3,800 core cycles from the RUN = 0 write, plus the
time that the DMA sink takes to accept the last position. The interface
description gives the rule, and the testbench's time-out follows it.

The change needs two registers, the set term from the state decode, the clear
and write-enable logic, bit 4 of the read data for 0x0030 and 0x0034, one more
term into ``irq_level`` and the ID change on read-data bits 0 and 1. In the
release 1.4 netlist these come to 2 spare flops and 22 spare gates, 4 of them
buf_4 repeaters (the run record of ECO 2 gives the nets, the gates by kind and
the spares). Cells are never added, moved, removed or resized. Only the changed
nets are routed, with every other net, the clock wiring and met5 held, and a
changed net keeps the wire that it still needs.

Layout of release 1.6
---------------------

Configuration ``oct_processor`` is the release 1.5 function with four faults
mended, laid out anew with the spare-cell layout's settings and spare modules
under the specification's limits (``signoff/oct_processor.limits.toml``). The
register map and the identifier 0x4F430002 are release 1.5's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - a capture word lost to a full buffer
     - marked on the next word stored, which could be the next sweep's or the next run's start word
     - the capture stores none of the sweep's later words and ends it with a gap marker as soon as there is room; core_clk hears of the loss at once through a toggle; a lost start word leaves a start marker
   * - RUN = 0 with sweep starts waiting
     - the resampler began their lines after the line in progress
     - no waiting start begins a line
   * - a group's estimator step
     - kept whatever ESTIMATOR_ENABLE was at its lines
     - kept only when each of the group's lines started with ESTIMATOR_ENABLE set
   * - resets at the clock crossings
     - a reset cleared both sides of a crossing at once, and registers under other resets read the crossing's outputs
     - each side is reset from its own port and sees the other side's reset only as a synchronized level
   * - capture storage clock
     - open while acquisition is armed
     - open only in the cycles that store a word
   * - magnitude and estimator regions between sweeps
     - open while the magnitude stage's last line waits for the FFT
     - closed once the stage's pipeline, drain and pulses are done
   * - digitizer port budget
     - from the mean dig_clk arrival
     - from dig_clk at its pin

A loss is reported once for its sweep. The write side toggles the loss only
after it has seen, through the read pointer's synchronizer, that the read side
took the capture's start word, and never in the cycle that stores the next
capture's start word, which drops a loss not yet told and leaves it to the gap
marker. The next start word therefore can't be taken within the toggle's own
latency: it is stored one dig_clk word later at the earliest and then needs two
core_clk cycles to cross, while the toggle crosses in at most three. The read side applies the loss to the sweep of the last start
word taken, counts each spoiled sweep once (OVERRUN_COUNT and ``STATUS.OVERRUN``
come from the capture) and tells the resampler, which cuts the line in progress
or marks the held start as spoiled. A gap marker that arrives later in order
finds its sweep already counted.

The crossings' Gray pointers and toggles have no reset. While one side of a
crossing sees the other side in reset, it takes that side's pointers and
toggles as its own, which empties the crossing. The capture's read side clears
its pointer whenever it is in reset, and the bridge's core side clears its
pointer and toggles while both of the bridge's sides are in reset, as at
power-up. While the capture's write side sees the core in reset it also holds
its own logic, so a capture in progress ends and no marker or loss is left
from it. A side in reset stops moving its
pointers within three of its own cycles, on a synchronized level of its own reset,
while the far side keeps taking them over for as long as it sees that reset,
so it always ends on their last value. The APB side, whose state machine resets
at once, keeps its write pointer in Gray code alone and writes the free posted
entry in every cycle, so a push that meets its reset leaves either the old
pointer or the next one with a whole entry behind it. The answer registers in
control have no reset, so an answer never changes while apb_clk samples it. The
core side takes ``dig_rst_n`` itself through a synchronizer, so that a line in
progress is still cut two core_clk cycles after the release, and the two sides
of the APB bridge take each other's reset synchronizer outputs.

Between sweeps the last line waits in the FFT until the next sweep's line
pushes it out, so the magnitude stage's open line no longer counts as busy:
bins come only in cycles in which the FFT region is open, and the magnitude
region is open whenever that one is. Nor do the accumulator selects count. A
sum's write is issued by the pipeline's last stage, which keeps the region open
for the edge that the macro takes it on. If the region then closes, the macro
inputs hold that write, and the first edge after the region opens again repeats
it with the same address and data.

The digitizer's input delays count from dig_clk at its pin, so the block's own
dig_clk insertion is no longer taken out of the digitizer's 7.0 ns. Hold at the
capture's sample register then needs at least the insertion at ff, and the hold
repair pads those inputs (integration notes, section Digitizer port).

Release 1.7
-----------

Release 1.7 is the release 1.6 function with two faults of the capture and the
resampler mended, laid out anew with the same settings, spare modules and
limits. The register map and the identifier
are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - a held sweep start whose sweep is spoiled (overrun, start marker, or a ``dig_rst_n`` first)
     - began a filler line of 1,024 points
     - begins no line; it is dropped in the cycle in which its line would have started and counted as before
   * - a sweep start that reaches the resampler while the line in progress pads out its own sweep's overrun
     - held, and began its line late
     - refused: its sweep is spoiled and counted in OVERRUN_COUNT
   * - a start word taken while its capture owes a loss (the start word waited behind a held start when the capture lost a word)
     - its line began at once and became filler when the loss arrived
     - the line waits 12 core_clk cycles while the capture's untold loss, a level through a synchronizer, is high, so the spoiled sweep begins no line; a lost start word no longer drops the untold loss of the capture before it
   * - start words lost while the capture buffer stays full
     - counted by a 3-bit count of waiting markers that stopped at seven
     - each start marker carries the number of lost start words that it stands for (12 bits), and OVERRUN_COUNT adds that number

At the maximum rate the line period equals the sweep period, so the delay of a
line that begins late carries into every later line: a filler frame takes as
long as a real one. Only a sweep that begins no line takes the delay out. A
spoiled held start is the first such sweep, and the refused start is the
second, for a delay that is too short to overrun a held sweep but long enough
to overrun the line once it runs. A line that overran began late, because a
table under the maximum-rate rule fits the buffer when its line begins on
time, so the next sweep would begin as late and overrun as well. At lower rates
a line ends before the next sweep start arrives and nothing is refused.

A capture tells core_clk of its loss only once the read side has taken its
start word, so that the toggle refers to the last start word taken. Taken with
no line in progress, the start word began its line at once, some nine core_clk
cycles before the loss arrived. The capture therefore also hands core_clk its
untold loss as a level. Its worst path from the take to the spoiled flag at the
resampler is two dig_clk synchronizer stages and a cycle to tell the loss, then
two core_clk stages and a cycle to apply it, about 112 ns at 16 and 12 ns, so
12 cycles (144 ns) cover it. The level may belong to a later capture whose start
word is still unread; the wait is then spent for nothing, and it is bounded, so
no start word can wait on a start word behind it.

The resampler region's gate stands as two copies in this layout. Its 1,215
clock pins, the dispersion's and the region's spare flops among them, reach
from y 22 to 2,024 um, and with one gate on the trunk at y 636 um the tree of
the first release 1.7 placement stood 2.2 ns below the gate; every group was
balanced to it and the latest core_clk pin came to 3.573 ns at ss. With two
copies, each at the centre of its share of the pins, the groups have 229 and
986 pins on that placement. On the final placement (sign-off run 18) the
copies hold 1,038 and 183 pins, the latest pin stands at 3.364 ns at ss and the
nine gate cells at 1.275 to 1.700 ns.

Release 1.8
-----------

Configuration ``oct_processor`` is now release 1.8: the release 1.7 function
with the capture's loss records kept through ``dig_rst_n``, laid out anew with
the same settings, spare modules and limits. The register map and the
identifier are unchanged.

A sweep is spoiled from the moment it loses a word or its start word, so a
``dig_rst_n`` that comes later drops the buffer's words but not the count of
that sweep. The write side counts both kinds of loss in Gray code, in registers
that only ``core_rst_n`` clears, as it clears the counters:

* Lost start words are counted in four bits, which core_clk takes through a
  synchronizer and adds to OVERRUN_COUNT as they move. At most one start word is
  lost per dig_clk cycle and core_clk samples the count in every cycle, so four
  bits can't wrap between samples. A start marker still ends a sweep's stored
  words for the resampler, but carries no number.
* Captures that lose a word are counted in five bits. core_clk counts the gap
  markers that it reads, so at any time the difference is the number of gap
  markers still in the buffer or waiting to be stored, at most 17.

While the read side sees the write side in reset it takes over the write
pointer, as in release 1.7, but keeps the pointer at which the dropped words
begin. In the cycle that sees the release it counts every gap marker not read,
from the difference of the two counts, and looks at the start and gap flags of
the dropped words at once. The gap marker of the sweep whose start word the
resampler took last is the dropped one ahead of every dropped start word, or
the only one left when no start word was dropped. It is subtracted when that
sweep already counts (a loss told, or a refused start), and in the same cycle
the sweep is marked spoiled, one cycle before the reset reaches the resampler.
A line or a held start whose sweep lost a word before the reset is then
already filler when the reset comes and is counted in OVERRUN_COUNT alone. The
other dropped gap markers belong to sweeps whose start words were dropped with
them, which the resampler never saw.

The flags are read in the cycle of the release because the write side stores
its last word two dig_clk cycles (32 ns) after ``dig_rst_n`` falls, stores no
marker and tells no loss once it holds, and stores again only four dig_clk
cycles (64 ns) after the release. The last word's pointer and the counts cross
in two core_clk cycles (24 ns), and core_clk sees the release of a reset of at
least 64 ns no sooner than one core_clk cycle after it, so every dropped word
has crossed and still stands in the storage. A synchronizer flop that resolves
a cycle late on each side takes that margin away, as it does for release 1.7's
take-over of the write pointer. No loss is told in the hold, because the read
side's take-over makes every start word look taken, and a toggle that is still
on its way at the release finds its sweep already counted, because that
sweep's gap marker is among those not read.

Sizing
------

The block is built with ``RESAMPLE_TAPS`` = 2, the floor of its legal range of
2 to 6, which makes the resampler a linear interpolator. Of the tap counts 2, 3
and 4, each taken through placement, 2 came nearest the estimate of about
39,000 placed cells. The function is otherwise as specified, and no logic was
added or removed to move the count.

The layout of commit 5d4ccb7, which went through the release run (sign-off
run 6), places 46,841 cells. Synthesis gives 38,530 cells, of which repair
removes or rebuilds 563, and the layout steps add 8,874. The count is that of
the sign-off's placement check: every cell in the rows that has a signal pin, so
diodes and tie cells count, while the 53,426 taps, the 427,914 fill cells and
the ten macros do not. The layout has no decap cells. ``scripts/cell_classes.py``
gives the table below from that layout's final DEF and synthesized netlist, and
sorts each cell by the name that its step gives it.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Share
     - Driven by
   * - Synthesized logic
     - 37,961
     - 81.0%
     - the RTL function at two taps, by unit below
   * - Timing repair
     - 5,697
     - 12.2%
     - rebuffering in timing-driven placement and setup repair (5,158), logic cones rebuilt by the setup repair after the trees (539)
   * - SRAM input and read-data buffers
     - 873
     - 1.9%
     - repair buffers on the nets of SRAM signal pins (448 inputs, 425 read data), which run from the logic band to the macro rows
   * - Clock trees
     - 827
     - 1.8%
     - tree inverters (676), balancing cells (75), SRAM clock chain inverters (53), core_clk trunk (16) and the seven gate cells (four regional gates, three of them copies of the FFT gate)
   * - Antenna repair
     - 475
     - 1.0%
     - diodes (224, and 20 on the SRAM clock pins), repeaters (150) and loads with an open output (81)
   * - Scan
     - 286
     - 0.6%
     - the scan_en buffer tree of 32 loads a buffer, and no lockups, because no chain crosses a clock
   * - Port buffers
     - 288
     - 0.6%
     - one buffer on each signal port (124 inputs, 162 outputs, and scan_en and scan_mode beside their pins)
   * - Design repair
     - 275
     - 0.6%
     - the 1.0 ns slew limit
   * - Hold buffers
     - 85
     - 0.2%
     - hold repair after the trees and on the global routes
   * - Tie cells
     - 74
     - 0.2%
     - two from synthesis and 72 that placement splits off where one tie holds too many pins or too much wire
   * - Placed cells
     - 46,841
     - 100%
     -

The synthesized logic that stands in the layout is, by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_fft``
     - 19,215
   * - ``u_dispersion``
     - 4,048
   * - ``u_magnitude``
     - 3,861
   * - ``u_resampler``
     - 3,602
   * - ``u_capture``
     - 2,645
   * - ``u_estimator``
     - 2,046
   * - ``u_control``
     - 1,569
   * - ``u_apb``
     - 785
   * - ``u_passthrough``
     - 171
   * - top level and reset synchronizers
     - 19

The estimate of about 39,000 was close to what synthesis gives, but it left out
the layout, which brings the count up by 8,311. Timing repair and the SRAM
buffers account for 6,570 of the 8,874 cells added.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - standard cells
     - about 46,800 placed, 38,530 of them from synthesis (see Sizing)
   * - core_clk insertion
     - gate pins 1.2 to 1.8 ns, leaves at most 3.5 ns, skew 0.6 ns
   * - other clocks
     - skew 0.8 ns, fab_clk stage groups within 0.3 ns of their mean
   * - flops behind a regional gate
     - at least 85% of core_clk flops
   * - idle power
     - standard cells at most 15% of full load, the same DMA traffic in both windows
   * - static IR drop
     - at most 3% of each rail, 5 mW per SRAM
   * - throughput
     - one line per 1,024 core_clk cycles, 81.4 kHz
