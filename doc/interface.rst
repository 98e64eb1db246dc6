Shuffleboard-OCT interface
==========================

The block ``oct_processor`` takes two 12-bit digitizer samples per dig_clk
cycle, k-linearizes each sweep to 1,024 points, removes the background,
corrects dispersion, transforms each line with a 1,024-point FFT and streams
the averaged log magnitude of the 512 positive-depth bins on AXI4-Stream. You
configure it and load its four tables over APB. A 64-bit DMA write bus of the
host link passes through it in two fab_clk stages. This document gives what
is seen at the ports and registers, to the detail that you need to drive and
verify the block. The arithmetic of every step is in the Shuffleboard-OCT
specification, section Arithmetic.

Ports
-----

Port delays count from the mean clock arrival at the registers, except those of
the digitizer's ports, which count from dig_clk at its pin. The minimum input
delay of every input is 0.0 ns. Every input is
specified as driven by a ``sky130_fd_sc_hd__buf_4`` and every clock by a
``sky130_fd_sc_hd__clkbuf_8``, and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget (func)
   * - ``core_clk``
     - in
     - 1
     - 12.0 ns
     - south, centre
     -
   * - ``dig_clk``
     - in
     - 1
     - 16.0 ns
     - west
     -
   * - ``apb_clk``
     - in
     - 1
     - 20.0 ns
     - north
     -
   * - ``fab_clk``
     - in
     - 1
     - 10.0 ns
     - west
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - see Resets
   * - ``dig_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - see Resets
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - north
     - see Resets
   * - ``dma_rst_n``
     - in
     - 1
     - fab_clk
     - west
     - input 5.5 ns
   * - ``dig_data[23:0]``
     - in
     - 24
     - dig_clk
     - west
     - input 7.0 ns
   * - ``dig_sweep_start``
     - in
     - 1
     - dig_clk
     - west
     - input 7.0 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - north
     - input 9.0 ns
   * - ``apb_paddr[15:0]``
     - in
     - 16
     - apb_clk
     - north
     - input 9.0 ns
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - apb_clk
     - north
     - input 9.0 ns
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - apb_clk
     - north
     - output 10.0 ns
   * - ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - out
     - 1
     - apb_clk
     - north
     - output 10.0 ns
   * - ``axis_tdata[31:0]``
     - out
     - 32
     - core_clk
     - east
     - output 5.4 ns
   * - ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``
     - out
     - 1
     - core_clk
     - east
     - output 5.4 ns
   * - ``axis_tready``
     - in
     - 1
     - core_clk
     - east
     - input 6.0 ns
   * - ``dma_in_data[63:0]``, ``dma_in_strb[7:0]``
     - in
     - 72
     - fab_clk
     - west
     - input 5.5 ns
   * - ``dma_in_valid``, ``dma_in_last``
     - in
     - 1
     - fab_clk
     - west
     - input 5.5 ns
   * - ``dma_credit_out[1:0]``
     - out
     - 2
     - fab_clk
     - west
     - output 4.5 ns
   * - ``dma_out_data[63:0]``, ``dma_out_strb[7:0]``
     - out
     - 72
     - fab_clk
     - east
     - output 4.5 ns
   * - ``dma_out_valid``, ``dma_out_last``
     - out
     - 1
     - fab_clk
     - east
     - output 4.5 ns
   * - ``dma_credit_in[1:0]``
     - in
     - 2
     - fab_clk
     - east
     - input 5.5 ns
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - shift mode only
   * - ``scan_mode``
     - in
     - 1
     - test
     - south
     - static
   * - ``scan_in[15:0]``
     - in
     - 16
     - each chain's clock
     - south
     - shift mode only
   * - ``scan_out[15:0]``
     - out
     - 16
     - each chain's clock
     - south
     - shift mode only

The parameter ``RESAMPLE_TAPS`` sets the resampler's interpolation order. The
block is built with the value given in the specification, section Sizing.

Digitizer
---------

``dig_data`` carries two samples per dig_clk cycle, the earlier one in bits
11:0 and the later one in bits 23:12, as 12-bit unsigned values.
``dig_sweep_start`` marks the word whose bits 11:0 are the first sample of a
sweep. Raw sample index r counts from 0 at that sample.

While acquisition runs, a sweep start begins a capture of ``CAPTURE_SPAN``
words, the flagged word included. Words outside a capture are not taken. A
sweep start during a capture ends the capture in progress and begins a new one.
The capture buffer holds 32 words. A word that arrives while it is full is
dropped, the sweep is spoiled and ``STATUS.OVERRUN`` is set, also when the
table does not need the lost word. When the buffer has room again it first
records the losses, in one dig_clk cycle for a capture's lost words and one for
the lost start words, and a start word that arrives in such a cycle is dropped
as well. Every start word lost this way spoils its sweep. A line whose last
point was made before the first lost word arrived stays real. The loss reaches
the resampler within one dig_clk and three core_clk cycles. While the sweep's
start word still waits in the buffer, the loss waits for it, and the resampler
holds the line of each start word that it takes while a loss waits for 12
core_clk cycles, time for the loss to arrive. A line that has started when the
loss reaches the resampler becomes filler, and a sweep whose loss reaches it
first begins no line, so a sweep that lost a word before the resampler took
its start word begins none. When the start word of a later sweep is stored
before that start word is taken, the loss reaches the resampler only in order,
after the words that its sweep stored, and a line that began becomes filler
there. A line whose last point is made within those cycles of the loss may read
either way. The digitizer can't be stalled.

The resampler makes at most one point per core_clk cycle, and a point waits
until its samples have arrived. At the maximum sweep rate (one sweep per 1,024
core_clk cycles) 1.5 samples arrive per cycle, so point i is made in cycle
t_i = max(t_(i-1) + 1, (b_i + hi + 1) / 1.5) of the sweep, t_(-1) = -1, where
P_i is the position of point i in samples, b_i its integer part and hi the
highest tap offset (1 for two taps). A table is supported at that rate when
t_1023 - t_0 is at most 1,023, the peak over i of 1.5 (t_i - t_0) - P_i is at
most 64 samples, the last point's highest sample lies within the sweep's 1,536
samples, and CAPTURE_SPAN covers the samples that the table needs and no more.
``model/rate_rule.py`` applies the rule to a table. At that rate a line has no
cycle to spare: a line that begins late, after a ``dig_rst_n`` for example,
ends as late, and its sweep overruns if the delay outlasts the buffer's room.
A sweep start that reaches the resampler while the line in progress is filler
because its own sweep overran begins no line and spoils its sweep, so the
line after it begins on time. The buffer
holds 64 samples and the resampler's window 30 more, and the rest of that room
is taken by the crossing and the start of each line. A sweep's tail beyond the
span would otherwise wait in the buffer ahead of the next sweep. At
50 kHz a sweep spans about 2,500 samples, and every table whose step stays above
1.5 and whose last point's highest sample lies within those samples is
supported. The 95.2 MHz grade (core_clk at 10.5 ns) takes a sweep of
672 words (1,344 samples) per 1,024 cycles at its maximum rate, so 1.3125
samples arrive per cycle. The same rule holds there with 1.3125 in place of 1.5,
and the last point's highest sample must lie within 1,344 samples.

AXI4-Stream output
------------------

Each position (a B-scan position, averaged over N lines) leaves as 256 beats.
Beat b carries bin 2b in bits 15:0 and bin 2b+1 in bits 31:16 of
``axis_tdata``. ``axis_tuser`` is asserted on beat 0 and ``axis_tlast`` on beat
255. The stream follows the AXI4-Stream rules: ``axis_tdata`` and the flags are
held while ``axis_tvalid`` is asserted and ``axis_tready`` is low. Bin k is
the averaged log2 power of depth bin k (16 bits, 11 fraction bits).

DMA pass-through
----------------

``dma_in_data``, ``dma_in_strb``, ``dma_in_valid`` and ``dma_in_last`` appear
on the ``dma_out_`` ports exactly two fab_clk cycles later. ``dma_credit_in``
appears on ``dma_credit_out`` exactly two fab_clk cycles later. The data stages
load only when their valid input is asserted, so ``dma_out_data``,
``dma_out_strb`` and ``dma_out_last`` hold their last value while
``dma_out_valid`` is low, except at an edge with ``dma_rst_n`` low. ``dma_rst_n`` is synchronous to fab_clk. While it is
low, both valid stages and both credit stages are cleared at every edge, so a
beat or a credit present while it is low is never passed on. A beat or credit in
the first cycle after ``dma_rst_n`` rises is taken and leaves two cycles later.

Registers
---------

The registers and tables live in core_clk. Addresses are byte addresses and
every access is 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4F430002
     - block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - bit 0 RUN, bit 1 ESTIMATOR_ENABLE
   * - 0x0008
     - STATUS
     - RO
     - 0x4
     - bit 0 RUNNING, bit 1 FLUSHING, bit 2 IDLE, bit 3 OVERRUN (sticky)
   * - 0x000C
     - AVERAGE_COUNT
     - RW
     - 0
     - bits 3:0 N - 1, lines averaged per position (1 to 16)
   * - 0x0010
     - CAPTURE_SPAN
     - RW
     - 0x600
     - bits 11:0 words captured after each sweep start
   * - 0x0014
     - DISPERSION_C2
     - RW
     - 0
     - bits 15:0 quadratic coefficient, signed
   * - 0x0018
     - DISPERSION_C3
     - RW
     - 0
     - bits 15:0 cubic coefficient, signed
   * - 0x001C
     - ESTIMATOR_DITHER
     - RW
     - 0
     - bits 7:0 dither amplitude D
   * - 0x0020
     - ESTIMATOR_STEP
     - RW
     - 0
     - bits 7:0 coefficient step
   * - 0x0024
     - LINE_COUNT
     - RO
     - 0
     - real lines averaged, wraps at 2^32
   * - 0x0028
     - OVERRUN_COUNT
     - RO
     - 0
     - spoiled sweeps (section Digitizer)
   * - 0x002C
     - DROP_COUNT
     - RO
     - 0
     - positions dropped because the drain was late
   * - 0x0030
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 position sent, bit 1 overrun, bit 2 position dropped, bit 3 line cut,
       bit 4 stopped
   * - 0x0034
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x0038
     - SHARPNESS
     - RO
     - 0
     - bits 40:9 of the last real line's sharpness
   * - 0x003C
     - CUT_COUNT
     - RO
     - 0
     - lines cut by a sweep start or ``dig_rst_n``, wraps at 2^32
   * - 0x1000 - 0x17FC
     - RESAMPLE_TABLE
     - RW, idle only
     - none
     - word w holds entry 2w in bits 15:0 and entry 2w + 1 in bits 31:16
   * - 0x2000 - 0x27FC
     - BACKGROUND
     - RW, idle only
     - none
     - word w holds value 2w in bits 15:0 and 2w + 1 in bits 31:16, signed
   * - 0x3000 - 0x33FC
     - DISPERSION_TABLE
     - RW, idle only
     - none
     - entry p holds cos in bits 15:0 and sin in bits 31:16
   * - 0x4000 - 0x43FC
     - TWIDDLE_TABLE
     - RW, idle only
     - none
     - entry p holds cos in bits 15:0 and sin in bits 31:16

Writing 1 to a bit of IRQ_STATUS clears it. ``STATUS.OVERRUN`` and IRQ_STATUS
bit 1 are the same flag. An event in the same cycle as the clearing write wins.
STOP_LINE, FLUSH_PUSH and FLUSH_WAIT read as FLUSHING (section Stop interrupt).
CONTROL.RUN reads 1 exactly while ``STATUS.RUNNING`` is 1. Bits outside a
register's fields read 0 and ignore writes, so bits 31:16 of DISPERSION_C2 and
DISPERSION_C3 read 0 and are not sign-extended.

The counters count from ``core_rst_n`` and are not cleared by RUN, ``dig_rst_n``
or ``apb_rst_n``. OVERRUN_COUNT counts spoiled sweeps: those that lost a word,
their start word included, to a full capture buffer, and those whose start the
resampler refuses behind an overrun (section Digitizer). A lost start word is
counted within four core_clk cycles of the dig_clk edge that drops it. A sweep
that lost a later word is counted once its loss reaches the resampler (section
Digitizer), or when the release of a ``dig_rst_n`` reaches core_clk (section
Resets) if that comes first. A sweep whose line a stop never starts may or may
not be counted, and no sweep is counted twice. CUT_COUNT and IRQ_STATUS bit 3 count the lines that a
sweep start or ``dig_rst_n`` made filler, as the section Line cuts gives.
LINE_COUNT counts every real line that was accumulated, lines of a position
that was later dropped or discarded included. ``apb_irq`` is asserted while any
bit of IRQ_STATUS is set together with its IRQ_ENABLE bit. The tables are SRAM
and keep their contents through every reset. Their contents after power-up are
undefined.

Host access
-----------

Register writes (addresses below 0x1000) are posted. The transfer completes in
its first access cycle unless the four-entry posted buffer is full, in which
case wait states are inserted. Posted writes are applied in core_clk in the
order written. A posted write to a read-only or unmapped register address is
ignored.

Reads and table writes are not posted. Such a transfer is sent to core_clk only
after every earlier posted write has been applied, and it completes when
core_clk has answered, so a read always returns what an earlier write left.
A table read or write while ``STATUS.IDLE`` is 0 ends with ``apb_pslverr`` and
changes nothing. This holds for a table write in the transfer right after the
write that sets RUN, because that write is applied first. A read of an unmapped
address returns 0 with ``apb_pslverr``.
A table write to an unmapped table address ends with ``apb_pslverr``.

Acquisition
-----------

Writing CONTROL with RUN set while ``STATUS.IDLE`` is 1 starts acquisition. The
line number n restarts at 0 and the estimator's state and pending step are
cleared. Each line that the resampler starts is line n, and n then steps by
one; a sweep that begins no line takes no number. Writing RUN while FLUSHING is
ignored.

Writing RUN = 0 stops acquisition. No new line starts after the one in progress:
a sweep start that was already waiting begins none, and capture words that
arrive once that line is done are dropped. A line that starts in the cycle in
which the RUN = 0 write is applied is the line in progress.
When the resampler has finished that line, two whole filler frames of 1,024
zero points are pushed through the dispersion and the FFT, so the last real
line leaves the FFT and the FFT's step count is again at a frame boundary. The
block then waits for the drain in progress and enters IDLE. A position that has
fewer than N lines at the stop is discarded.

Stop interrupt
--------------

IRQ_STATUS bit 4 (STOPPED) tells the host that a stop has
finished, so that it need not poll ``STATUS.IDLE`` before it reloads a table.
The control state machine steps from RUNNING to STOP_LINE at the RUN = 0 write,
stays there until the resampler has finished the line in progress, spends
2,048 cycles in FLUSH_PUSH pushing the two filler frames, and then at least 16
cycles in FLUSH_WAIT: it counts on until the flush counter's low four bits read
15 (settled) and then waits until the magnitude stage and the FFT's real-output
queue are empty (drained). STOPPED is set in the core_clk cycle in which the
state goes from FLUSH_WAIT to IDLE, which is the first cycle in which
``STATUS.IDLE`` reads 1.

* The bound from the RUN = 0 write being applied in core_clk to STOPPED is the
  rest of the line in progress (at most one sweep period and the resampler's
  latency: about 1,700 core cycles at 50 kHz), plus one cycle, 2,048 cycles of
  FLUSH_PUSH and 16 cycles of FLUSH_WAIT, about 3,800 core cycles in all, plus
  the drain: the time that the DMA sink takes to accept the last position. A
  stop with no line in progress skips the line.
* An event in the same cycle as a clearing write wins, as for bits 0 to 3.
  Writing 1 to bit 4 clears it; writing 0 leaves it.
* ``core_rst_n`` clears STOPPED and IRQ_ENABLE bit 4. ``apb_rst_n`` and
  ``dig_rst_n`` change neither: a stop under way when either is asserted still
  sets STOPPED when its flush ends.
* Leaving reset into IDLE does not set STOPPED, and nor does a RUN = 0 write
  while IDLE. A RUN write while FLUSHING is ignored (section Acquisition), so
  a stop sets STOPPED once, at the end of its flush.
* IRQ_ENABLE bit 4 (RW) enables STOPPED into ``apb_irq``, which is asserted
  while any bit of IRQ_STATUS is set together with its IRQ_ENABLE bit, through
  the same register and synchronizer as bits 0 to 3.

CAPTURE_SPAN is read in dig_clk without a synchronizer, so you must write it
only while ``STATUS.IDLE`` is 1. It must cover the highest sample that the
table's last point needs, (b + hi) / 2 + 1 words rounded down for point 1,023. A line that needs more waits for the
next sweep start, which makes it filler, and a stop during such a line does not
finish. CAPTURE_SPAN = 0 captures nothing. Table words for the dispersion and
twiddle tables must lie within -32767 to 32767.

The block samples AVERAGE_COUNT, DISPERSION_C2, DISPERSION_C3,
ESTIMATOR_DITHER and ESTIMATOR_STEP at every line start. A line carries its N
with it, and a position is averaged over the N of its first real line. A
write of AVERAGE_COUNT in the middle of a position therefore applies from the
next position that starts after the write.

The estimator, when ESTIMATOR_ENABLE is set, dithers the coefficients line by
line and steps DISPERSION_C2 and DISPERSION_C3 toward the sharper image at the
start of every fourth line, as the specification's section Arithmetic gives.
Group g holds lines 4g to 4g + 3. It gives a step only when each of its four
lines started with ESTIMATOR_ENABLE set, and the step lands at the start of line
4(g + 2) only if ESTIMATOR_ENABLE is still set then. Line 4(g + 2) already uses
the stepped coefficients, and the step is the ESTIMATOR_STEP sampled at that
line's start. A line that starts with ESTIMATOR_ENABLE clear is not dithered.
A host write of either coefficient in the same cycle as a step wins. The value
that you read back is the register after the step.

A line is filler when its sweep was cut by another sweep start or a
``dig_rst_n``, or lost a word to a full capture buffer, before its last point
was made. The rest of a cut line is padded with zero points at
one point per cycle, because the FFT needs every frame whole. Samples of the
next sweep wait in the capture buffer meanwhile, so when the padding outlasts
the buffer's room (about 40 points at 50 kHz, fewer at the maximum rate) the
next sweep overruns and begins no line. A sweep that an overrun or a
``dig_rst_n`` reaches before its line starts begins no line. Filler lines are never averaged, counted or passed to
the estimator. Averaging counts only real lines. When the filling bank
completes a position while the other bank is still draining, the completed
position is dropped, DROP_COUNT and IRQ_STATUS bit 2 are updated, and the next
real line starts a new position.

Line cuts
---------

Each line that became filler because the next sweep start
or a ``dig_rst_n`` came before its last point was made adds 1 to CUT_COUNT and
sets IRQ_STATUS bit 3. A line is counted once, by the first event that made it
filler:

* A sweep start cuts the line in progress once the line's next point needs a
  sample of the new sweep. This includes a line whose table needs more than
  CAPTURE_SPAN covers, which waits for the next sweep start.
* A ``dig_rst_n`` cuts the line in progress when its release reaches core_clk,
  at most two core_clk cycles after it. A line whose last point is made before then
  stays real. If the resampler already holds the
  start word of the next sweep, that sweep begins no line and is counted as
  well, so one reset can count two. The second count comes when the cut line's
  padding ends.
* A line whose sweep overran is counted in OVERRUN_COUNT only, also when a
  sweep start or a ``dig_rst_n`` comes later during its padding. This holds for
  a held start whose sweep lost a word before the reset came, also when the loss
  was still recorded only in the capture buffer. A held start whose sweep had lost
  no word when the reset came is counted as cut.
* When the padding of a cut line makes the next sweep overrun, the cut line
  counts in CUT_COUNT and the next sweep in OVERRUN_COUNT.
* A sweep start that arrives after RUN = 0 while the capture span is still
  running ends the capture as an overrun does. The line in progress reads as
  an overrun if it still needs a sample of that word or later, stays real if
  its last point was made before the word arrived, and may read either way
  otherwise. OVERRUN_COUNT and IRQ_STATUS bit 1 count the new sweep, whose line
  the stop never starts, and CUT_COUNT counts nothing.
* The two filler frames that a stop pushes belong to no sweep and are never
  counted.

The count and bit 3 are updated one core_clk cycle after the resampler makes
the line filler. ``core_rst_n`` clears both, with IRQ_ENABLE bit 3.

Resets
------

Each asynchronous reset is asserted at once in the logic of its own clock and
released through two flops of that clock. Every other clock sees it only as a
level through a two-flop synchronizer of its own, within three of its cycles.
Each crossing between clocks is emptied as a whole: while one side is in reset,
the other side takes over the crossing's pointers, so a reset of one side also
clears the other side of the same crossing. The counters and registers on the
other side keep their values.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Outcome
   * - ``core_rst_n``
     - 80 ns
     - every core_clk register, both sides of the capture buffer and of the APB bridge
     - Registers return to their reset values and RUN is 0. Once apb_clk has seen the reset, within three apb_clk cycles, and until it sees the release, every APB access ends with ``apb_pslverr`` at once, a read or table write already waiting included. An access whose answer is already on the bus when ``core_rst_n`` is asserted completes with that answer, and one that ends before apb_clk has seen the reset may end with OKAY. apb_clk sees the release up to two core_clk and three apb_clk cycles after it. Posted writes not yet applied are lost. The capture takes no sample. ``axis_tvalid`` is 0. The FFT frame in flight is never output.
   * - ``dig_rst_n``
     - 64 ns
     - the capture buffer, both sides
     - The capture in progress ends and the words in the buffer are dropped. A sweep that lost words or its start word before the reset is counted in OVERRUN_COUNT and sets ``STATUS.OVERRUN`` all the same, at the latest when the release reaches core_clk. The line in progress becomes filler when the release reaches core_clk, and is counted in CUT_COUNT (section Line cuts). Words in the first three dig_clk cycles after release are not taken and a sweep start in the fourth is. Acquisition goes on at the next sweep start that the resampler does not refuse (section Digitizer).
   * - ``apb_rst_n``
     - 80 ns
     - the APB state machine, both sides of the APB bridge
     - An access in progress is abandoned and posted writes that had not reached core_clk are lost. ``apb_pready`` stays low until the state machine leaves reset, two apb_clk cycles after release. An access that starts in the first cycle after release waits and then completes.
   * - ``dma_rst_n``
     - one fab_clk edge
     - both valid stages and both credit stages
     - See DMA pass-through.

Resets asserted together behave as the union of their effects.

Test
----

In the shift mode ``scan_en`` is 1 and opens every clock gate through its test
enable, and ``scan_mode`` is 1 and holds every asynchronous reset inactive.
Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 12 are
on core_clk, 13 on dig_clk, 14 on apb_clk and 15 on fab_clk. In the functional
mode both are 0 and ``scan_out`` carries no function.
