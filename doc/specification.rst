Specification
=============

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive. A
pair of heads reads two tracks at once. Each head's samples are equalized to
an EPR4 target, detected by an 8-state Viterbi detector, framed and decoded
from the 8b/10b code, checked block by block and written into ping-pong track
buffers. Finished tracks leave in block order on an 8-bit byte bus. A pilot
demodulator on each head measures the two neighbor-track pilot tones, and the
tracking error goes to the drum servo over a three-wire link.

The chip is built flat on IHP SG13G2 as one level, ``weaverbird``, with ten
SRAM macros in a ring of 58 pads. The core runs at 165 MHz. What is seen at
the pins and registers is given in the interface chapter. This chapter gives
the design behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_core.u_channel_a``, ``u_core.u_channel_b``
     - read_channel
     - core_clk, afe_clk
     - one head, the six units below
   * - ``.u_fifo``
     - sample_fifo
     - afe_clk, core_clk
     - pad capture and an 8-entry asynchronous FIFO
   * - ``.u_equalizer``
     - equalizer
     - gated core_clk
     - FIR filter of ``N_TAPS`` taps to the EPR4 target
   * - ``.u_viterbi``
     - viterbi
     - gated core_clk
     - 8-state EPR4 detector
   * - ``.u_framer``
     - block_framer
     - gated core_clk
     - comma search, code word alignment, 8b/10b decoding
   * - ``.u_writer``
     - block_writer
     - gated and ungated core_clk
     - channel control, header checks, descrambling, buffer writes
   * - ``.u_pilot``
     - pilot_demodulator
     - core_clk
     - decimation, tone correlation, difference and sum
   * - ``u_core.u_buffer_a``, ``u_core.u_buffer_b``
     - track_buffer
     - core_clk
     - four sram_256x32 and one sram_256x16 of one head, half ownership
       and block marks
   * - ``u_core.u_streamer``
     - track_streamer
     - core_clk, div2_clk
     - drains finished halves to the byte bus
   * - ``u_core.u_servo``
     - servo_link
     - core_clk, div4_clk
     - one servo frame per pilot window
   * - ``u_core.u_spi``
     - spi_port
     - spi_clk
     - SPI mode 0 slave
   * - ``u_core.u_registers``
     - register_file
     - core_clk
     - registers, self-test start rule, interrupt
   * - ``u_core.u_mbist``
     - mbist_controller
     - core_clk
     - March C- sequencing for all ten macros
   * - ``u_core.u_clocks``
     - clock_reset
     - all
     - dividers, test clock multiplexers, reset and head-switch
       synchronizers

Clock gates (``clock_gate``, on sg13g2_slgcp_1), clock multiplexers
(``clock_mux``, on sg13g2_mux2_2), synchronizers (``synchronizer``) and the
memories (``sram_256x32``, ``sram_256x16``) sit behind wrapper modules.

Channel pipeline
----------------

Every unit of a channel passes a valid flag with each sample, together with
the read gate and the head-switch marker of that sample, so that the marker
leaves each unit with the sample or bit that it came in with. A unit
advances only on a valid input. Latencies are therefore counted in samples,
and the number of core cycles between two samples does not matter.

Pad capture and FIFO
~~~~~~~~~~~~~~~~~~~~

The sample, the read gate and the marker of each head are written on every
rising edge of ``afe_clk`` straight from the pads into one of eight FIFO
entries of 8 bits, so the capture edge is also the write edge. The write
pointer crosses to ``core_clk`` in Gray code through a two-flop
synchronizer, and the read side pops one entry per core cycle whenever the
FIFO is not empty. The read pointer crosses back the same way, for the
overflow assertion alone, so synthesis removes that crossing. At 80 MHz the
FIFO holds at most three entries, and it can never fill while ``afe_clk`` is
slower than ``core_clk``. The marker bit is set on the entry written on the
first ``afe_clk`` edge after the synchronized rising edge of
``head_switch``. One synchronizer serves both heads, so their markers fall
on the same sample pair.

The FIFO read side stays on the ungated ``core_clk`` and keeps popping while
its channel is disabled or in soft reset. The datapath then sees no valid
sample, and the pilot demodulator sees every sample.

Equalizer
~~~~~~~~~

The equalizer computes ``y[n] = sat8((sum c[k] x[n-k] + 64) >> 7)`` over
``N_TAPS`` taps, with 6-bit samples and signed 10-bit coefficients. Each
coefficient is recoded into five radix-4 Booth digits when it is written, so
that each tap gives five partial products. The partial products of all taps
are reduced in one carry-save tree, and one carry-propagate adder and the
saturating round give the output. The equalizer is three pipeline stages
deep, and ``y[n]`` leaves with the gate and marker of ``x[n]``.

Viterbi detector
~~~~~~~~~~~~~~~~

The detector works on the NRZ symbols ``a`` (+1 for a code bit of 1, -1 for
0) of the target ``1 + D - D^2 - D^3``. Its eight states are the last three
bits, ``(b[n-1], b[n-2], b[n-3])``, and its 16 branches have the ideal
outputs ``16 m`` with ``m = a[n] + a[n-1] - a[n-2] - a[n-3]``. The branch
metric is ``8 m^2 - m y``, which is the squared error ``(y - 16 m)^2`` less
``y^2`` and divided by 32, so it gives the same decisions. The path metrics
are kept modulo a power of two wide enough that the comparison of any two of
them is exact, so no normalization is needed. Two paths into a state differ
by at most 4 x 176 in the halved metric, so 11 bits suffice. Reset and clear
set every path metric and every survivor bit to zero, so the first 31 bits
out are 0 with the gate low and no marker. The add-compare-select
recursion closes in one cycle. Where both paths into a state have the same
metric, the one from the state with ``b[n-3] = 0`` is taken.

Survivors are kept by register exchange, 32 bits deep, for all eight
states. In the cycle after each decision the detector finds the state with
the least path metric, the lower-numbered state on a tie, and emits the
oldest bit of its survivor, which is the bit of the sample 31 samples back,
with that sample's gate and marker. The choice lies outside the recursion
and adds one cycle of latency. On an alternating run the recorded path and
its inverse both give zero output, and a fixed state can follow the inverse
for as long as the run lasts. On a noise-free channel the recorded path
keeps the least metric through the run, and a run of any length is decoded
correctly.

Framer
~~~~~~

The framer shifts the detected bits into a 10-bit window and looks for the
K28.5 comma of either disparity on every bit while the read gate of the bit
is high. A comma starts a new block and aligns the code words: each later
group of ten bits is decoded by the 5b/6b and 3b/4b tables of the data
characters, and a group with any other sub-block is flagged as a code
violation. A comma in the aligned stream starts a new block too. The gate of
a comma is the gate of its last bit, and a bit whose gate is low drops the
alignment, so no byte is decoded outside a track. A marker drops the
alignment before its bit is shifted in, so no code word spans a head switch,
and the bit that carries a marker gives the marker event alone, so a comma
that it completes is not taken. After reset or clear the window holds zeros.
The byte of a code word with a violation has no defined value. The framer
gives at most one event per cycle: a marker, a sync (comma), or a decoded
byte with its violation flag.

Writer
~~~~~~

After a sync the writer takes three bytes as the header. The header is
accepted when the address is below 64, the parity byte equals the XOR of the
address and the auxiliary byte, none of the three code words had a violation,
and the writer holds a half. The block's mark is then cleared (missing), and
the 32 payload bytes are descrambled and written as eight 32-bit words, byte
4w in bits 7:0 of word w. When the last payload byte arrives with no code
violation in the block, the block's mark is set and its auxiliary byte is
written to the table. A block that ends any other way stays marked missing.

A header that fails its address, parity or violation check counts as a bad
block whether or not the writer holds a half, and an accepted block counts as
bad at its first payload violation, even if it is cut short later.

At a marker the writer drops the open block, hands its half to the streamer
and takes the other half. When it holds no half at a marker (after reset, an
overflow, a disable or a soft reset) it tries the half after the one that it
last handed over, half 0 after reset. A_ENABLE low or A_SOFT_RESET high (B
for head B) stops the channel: the writer drops the open block, frees its
half, and waits for its requests to drain. The equalizer, detector and
framer are cleared in the first cycle after the stop. The channel reports
idle once nothing is in flight, and its clock gate then closes. While soft
reset is high the gate stays open and the equalizer, detector, framer and
writer are cleared synchronously. The request registers towards the track
buffer and the channel control are on the ungated clock.

Pilot demodulator
~~~~~~~~~~~~~~~~~

The pilot demodulator sees every sample that leaves the FIFO. It counts
windows of 4,096 samples from each marker, sums groups of 16 samples, and
correlates the sums with the cosine and sine of each pilot tone from a
64-entry table indexed by the top six bits of a 16-bit phase. It computes
the four products of a group serially, accumulates them, and at the end of a
window forms each tone's amplitude as the larger of ``|I|`` and ``|Q|`` plus
half the smaller, then the difference and the sum. The arithmetic is given
exactly in the interface chapter. A window is valid when every sample had its
read gate high and the channel ran for all of it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_buffer_a.u_track_0`` to ``_3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - head A, half 0 in ``_0`` and ``_1``, half 1 in ``_2`` and ``_3``
   * - ``u_buffer_b.u_track_0`` to ``_3``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - head B, the same
   * - ``u_buffer_a.u_table``, ``u_buffer_b.u_table``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - auxiliary byte of each block of each half

A half of 2 KB spans two macros: blocks 0 to 31 in the first and 32 to 63 in
the second, at word address ``{block[4:0], word[2:0]}``. The table holds one
word per block and half at address ``{1'b0, half, block[5:0]}``, with the
auxiliary byte in bits 7:0 and bits 15:8 zero. The other 128 words are
touched only by the self-test. Block presence is kept in flip-flops, 64 marks
for each half, so that the table needs no status word.

Each half belongs to one owner at a time: free, the writer, or the streamer.
The writer takes a free half at a head switch and clears its 64 marks. At the
next head switch it hands the half to the streamer, which sends it and frees
it. A disable or soft reset frees the writer's half. Because a half has one
owner, the track macros never see two requesters. The table macro is shared:
the writer's write goes first and the streamer's read repeats in the next
cycle.

The streamer queues the halves as they are handed over and sends them one
after the other. Both heads' markers fall on the same FIFO entry, but each
channel's write pointer crosses to ``core_clk`` through synchronizers of its
own, and the constraints bound that crossing to one core period. The two
channels can therefore take the marked entry up to two core cycles apart, in
either order, and their handovers keep that distance. The streamer queues
head B's half two core cycles after its handover, and head A's first where
both are queued in one cycle, so head A's half of a head switch goes first
wherever the clock edges fall. STREAMER_IDLE stays low while head B's half
waits.

Each macro sits in a wrapper placed at its pin edge. The wrapper registers
every functional and self-test input and captures ``A_DOUT`` into a register
with no logic in front of it, because the macro's clock-to-output time is
5.19 ns at the slow corner. ``A_BM`` and ``A_BIST_BM`` are tied high (whole
words), and ``A_DLY`` is tied high as the macro's datasheet requires. A
request presented to a wrapper in cycle t is taken by the macro at the next
but one clock edge, and its read data is in the wrapper's capture register
from cycle t + 3.

The macro's input hold time at the expected slews is about 1.0 ns at the slow
corner and 0.4 ns at the fast one, so the macro clock pins are clocked ahead
of the wrapper registers: by at least 0.75 ns at the slow corner and 0.35 ns
at the fast corner. The offset helps the read path, and the macro's setup
times (negative for address and data, 0.32 ns for the enables) leave room for
it. The macro clock pins are driven from a branch that leaves the
``core_clk`` tree at its pad, with one repeater for each head and one buffer
for each strip, and the wrapper registers are clocked through a delay chain
on their leaf nets. Delay at the root of the tree would give the same offset,
but it lengthens the insertion of every register and breaks the hold of the
test-mode port paths, whose tester timing is fixed. The offset is measured as
a hold check sees it, from the latest edge at the macro clock pin to the
earliest edge at any register that drives the macro's inputs or captures its
read data, derates included.

No test multiplexer sits in a functional address, write data or read data
path. The self-test reaches a macro only through its ``A_BIST_`` pins, with
``A_BIST_EN`` selecting them. In test mode the wrapper holds ``A_MEN`` and
``A_BIST_MEN`` low, and one scan flip-flop per wrapper observes the XOR of
the macro's registered inputs, so that the logic around every macro stays
scan-testable.

Memory self-test
----------------

The controller runs March C- on all ten macros at once: up (w0); up (r0,
w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). That is ten
accesses per word, 2,560 for the 256 words, once with a solid background and
once with a checkerboard, 5,120 in all. It broadcasts the operation, the
address, the background kind and its inversion through one register stage
per track buffer, and each wrapper forms its write data and expected word
from them. A wrapper compares its captured read data with the expected word
three cycles after the read and keeps a sticky fail flag.

``A_BIST_EN`` changes only with the macro idle: each wrapper passes the
self-test enable to ``A_BIST_EN`` through two register stages and holds
``A_MEN`` and ``A_BIST_MEN`` low at the macro edges just before and just
after ``A_BIST_EN`` changes, so ``A_BIST_EN`` lags the controller by three
cycles.
The controller raises the self-test enable, waits four cycles, runs the two
passes without a gap, waits for the last compare, drops the enable, frees
every half and clears every block mark. The whole test takes 5,120 cycles and
a fill and drain of a few tens more, well under 12,000. The start rule is
given in the interface chapter. The self-test clock branch to the
``A_BIST_CLK`` pins is gated off outside a test.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - core_clk
     - pad, north
     - 165 MHz
     - everything not listed below
   * - afe_clk
     - pad, west
     - up to 80 MHz
     - pad capture and FIFO write side
   * - spi_clk
     - pad, north
     - up to 10 MHz
     - SPI shift register, bit count, request registers
   * - div2_clk
     - core_clk / 2
     - 82.5 MHz
     - byte bus output and ``fmt_ready`` capture registers
   * - fmt_clk
     - div2_clk at the ``fmt_clk`` port
     - 82.5 MHz
     - forwarded clock of the byte bus
   * - div4_clk
     - core_clk / 4
     - 41.25 MHz
     - servo output registers
   * - servo_clk
     - div4_clk at the ``servo_clk`` port
     - 41.25 MHz
     - forwarded clock of the servo link

The dividers are registers on ``core_clk``, reset by the core reset, so the
phase of ``div2_clk`` and ``div4_clk`` is known to the core logic. Data
passes between ``core_clk`` and the divided clocks as synchronous paths.

Each crossing between unrelated clocks has one scheme:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - samples, afe_clk to core_clk
     - FIFO, Gray pointers through two-flop synchronizers
   * - ``head_switch`` into afe_clk
     - two-flop synchronizer, then a rising-edge detector
   * - SPI request, spi_clk to core_clk
     - toggle through a two-flop synchronizer; the command and data are held
       in spi_clk registers until the next frame completes
   * - SPI read data, core_clk to spi_clk
     - held in a core_clk register from the access until the next request;
       the frame leaves eight ``spi_clk`` cycles between the access and the
       first data bit
   * - ``rst_n``
     - asserted asynchronously, released through a two-flop synchronizer in
       core_clk and in afe_clk

The chip is made in two grades from one layout, 165 MHz and 137.5 MHz, which
differ only in the core clock and the clocks divided from it. The
frequencies above are those of the 165 MHz grade. At 137.5 MHz,
``div2_clk`` and ``fmt_clk`` run at 68.75 MHz and ``div4_clk`` and
``servo_clk`` at 34.375 MHz. The constraints are the same files for both
grades and take the core period from ``CORE_PERIOD``: 6.0605 ns for 165 MHz
and 7.2725 ns for 137.5 MHz. Each is a fraction of a picosecond under its
frequency so that the divided clocks, twice and four times it, stay within
12.121 and 24.242 ns, or 14.546 and 29.091 ns.

Each crossing and each asynchronous input is bounded to one core_clk period
in the constraints, with hold not checked. The hops from the four scan input pads to the
first flop of each chain carry no data in func and bist, where ``scan_en``
is 0, and the scan flops' Liberty gives their scan data checks no condition
on the scan enable. The three hops into a first flop on core_clk are
bounded by one afe_clk period (12.5 ns) instead, and the hop into the
falling-edge ``spi_miso`` register, on spi_clk in these modes, is timed
between the two clocks. In shift, where the capture register of
``fmt_ready`` takes its scan data, the path from that pin is cut.

``spi_cs_n`` high resets only the SPI bit count and shift register,
asynchronously. Its fall leads the first rising ``spi_clk`` edge by half a
period and is timed as a recovery check. The request toggle and the held
command and data take ``rst_n`` alone, released while ``spi_cs_n`` is high.

Clock gating
------------

Banks of registers that hold their value on most cycles are clocked through
an integrated clock gate (``sg13g2_slgcp_1``) at the root of a sub-tree of
their own. A gate's test enable is ``scan_en``, so every flop shifts in test
mode and the gate's enable logic is exercised in capture. Each gate serves at
least eight flops. A gated register sees no clock edge unless its gate is
open, so the enable of every gate includes each synchronous load and clear of
its bank. Where every flop under a gate loads on exactly the gate's enable,
the flops have no enable multiplexer. Flops with conditions of their own
(block marks, sticky bits, counters, coefficient taps) keep their own hold
logic, and their gate opens on any event of the group. The macro enables of
both ports (A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN) and the
two A_BIST_EN stages stay on the ungated clock, because each must return to
its idle value in the cycle after an access.

The counts below are per instance. The two read channels, the two track
buffers, the eight track wrappers and the two table wrappers each have their
own set, 78 gates over 3,844 flops in all. The clock unit's
self-test gate, which clocks the macros' self-test port, is not counted.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gate
     - Flops
     - Enable, with the events that open it
   * - channel datapath
     - ``u_channel_clock_gate``
     - 358
     - channel running (existing gate; the other gates of the equalizer and
       Viterbi detector sit below it)
   * - equalizer sample delay line
     - ``u_delay_line_clock_gate``
     - 84
     - a valid sample, a pipeline clear
   * - Viterbi branch metrics
     - ``u_metric_clock_gate``
     - 25
     - a valid sample
   * - Viterbi gate and marker history
     - ``u_history_clock_gate``
     - 62
     - a valid sample, a pipeline clear
   * - Viterbi path metrics and survivors
     - ``u_path_clock_gate``
     - 320
     - a valid metric stage, a pipeline clear
   * - pilot sample count and group sum
     - ``u_decimator_clock_gate``
     - 23
     - a FIFO sample
   * - pilot group values
     - ``u_group_clock_gate``
     - 13
     - the last sample of a group of 16 (dump)
   * - pilot step schedule
     - ``u_schedule_clock_gate``
     - 8
     - a dump, any step of the schedule running
   * - pilot demodulation steps 1 to 5 and 7
     - ``u_step_N_clock_gate``
     - 16, 25, 41, 25, 50, 25
     - that step of the schedule
   * - pilot multiplier operands
     - ``u_multiplier_clock_gate``
     - 26
     - a dump, steps 1 to 4
   * - pilot magnitude
     - ``u_magnitude_clock_gate``
     - 48
     - steps 4 and 6
   * - pilot result
     - ``u_result_clock_gate``
     - 33
     - step 8 of the last group of a window
   * - register file control, sticky STATUS bits, IRQ_ENABLE
     - ``u_control_clock_gate``
     - 18
     - a register write, a pilot frame start, the end of a self-test, an
       overflow of either head
   * - block counters of a head
     - ``u_a_counters_clock_gate``, ``u_b_counters_clock_gate``
     - 48 each
     - that head's soft reset, a good block, a bad block, a code violation
   * - tap coefficients of a head
     - ``u_a_coefficients_clock_gate``, ``u_b_coefficients_clock_gate``
     - 140 each
     - a write to that head's coefficient range
   * - pilot increments
     - ``u_pilot_increment_1_clock_gate``, ``u_pilot_increment_2_clock_gate``
     - 16 each
     - a write to that register
   * - register read data
     - ``u_read_data_clock_gate``
     - 16
     - a register read
   * - block marks of a half
     - ``u_half_0_marks_clock_gate``, ``u_half_1_marks_clock_gate``
     - 64 each
     - a mark write to that half, a head switch (which covers a take of the
       half), the end of a self-test
   * - track buffer self-test stages
     - ``u_self_test_clock_gate``
     - 13
     - the self-test enable or its registered copy, the checker flag
   * - wrapper address and write data
     - ``u_request_clock_gate``
     - 40 (track), 24 (table)
     - a functional request
   * - wrapper self-test address and pattern
     - ``u_bist_request_clock_gate``
     - 10
     - a self-test write or read
   * - wrapper read data
     - ``u_capture_clock_gate``
     - 32 (track), 16 (table)
     - the edge after the macro performed a read on either port

Because the wrapper read data register loads only after a read, it holds the
last word read rather than following the macro output, and it reads 0 from
reset until the first read. Every consumer uses it only in the cycle after a
read. The self-test address and pattern registers keep the last access's
values after a test.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - as above
   * - bist
     - 0
     - 0
     - as func, with the self-test running
   * - shift
     - 1
     - 1
     - core_clk at 25 MHz drives every flop
   * - capture
     - 1
     - 0
     - core_clk at the grade's frequency drives every flop

In shift mode the tester drives every input a quarter of the 40 ns period
after the rising edge at its pin and holds it 1.5 ns, and strobes every
output a quarter of the period before the next rising edge. During capture
the tester holds every input and masks every output, so only paths between
flops are timed at the grade's core period.

In test mode the clock multiplexers select ``core_clk`` for the afe_clk,
spi_clk, div2_clk and div4_clk domains, the channel and self-test clock
gates are held open by ``test_mode``, the register clock gates are held open
in shift by ``scan_en`` and follow their enables in capture, and the reset
synchronizers are bypassed, so every flop is on one clock and no
lockup latch is needed. The falling-edge ``spi_miso`` register starts a
chain. Four chains are stitched by location from west to east with lengths
within 5% of each other. Their inputs are ``afe_a_sample[1:0]`` and
``afe_b_sample[1:0]``, and their last flops are the ``fmt_data[3:0]`` output
registers, so the scan outputs share those pads with no multiplexer after
the register. No chain ends on the first stage of a synchronizer. A chain
that starts with the falling-edge ``spi_miso`` register needs one shift cycle
fewer than its number of flops, because that register takes the scan input at
the falling edge of the cycle in which the tester drives it.

Floorplan
---------

The die is square. Its side is set by the west and east pad rows or by 53%
core utilization, whichever is larger. A row of 19 pads of 80 um, with a
filler of 1 um on each side of the sg13g2_IOPadIOVdd pad, is 1,522 um long.
The corners (180 um), the bond pads (70 um) and the seal ring (70 um) add 320
um at each end, so the pad rows give a die of 2,162 um. At 53% utilization
the cells at their scan size (about 0.41 mm2) and the macros (0.452 mm2)
would need only 2,014 um, so the pad rows govern. The core starts 50 um
inside the pads, which leaves room for the supply ring, and is 1,421.76 x
1,417.50 um.

Pads are listed from the south-west corner, the west and east rows from south
to north and the north and south rows from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in order
   * - West
     - afe_b_gate, afe_b_sample[0] to [5], vdd, vss, iovdd, iovss,
       afe_a_sample[0] to [5], afe_a_gate, afe_clk
   * - East
     - servo_data, servo_frame, servo_clk, fmt_ready, fmt_block_start,
       fmt_valid, fmt_data[0], fmt_data[1], vdd, vss, iovdd, iovss,
       fmt_data[2] to [7], fmt_clk
   * - North
     - core_clk, rst_n, spi_clk, vdd, vss, iovdd, iovss, spi_cs_n, spi_mosi,
       spi_miso, irq
   * - South
     - head_switch, test_mode, vdd, vss, iovdd, iovss, scan_en, bist_done,
       bist_fail

The sg13g2_IOPadIOVdd pad breaks the kit's contact rule against any pad that
abuts it, and sg13g2_IOPadVdd beside another supply pad breaks a via rule,
so the 1 um fillers stand beside every I/O supply pad.

Head A uses the north half of the core and head B the south half, as mirror
images. Each head's five macros form two strips placed back to back 7.56 um
apart. The outer strip holds track half 0 (``u_track_0``, ``u_track_1``),
faces the core edge, and keeps its wrappers in a channel of 90.72 um (24
rows) along the pad ring. The inner strip holds track half 1 and the table
(``u_track_2``, ``u_track_3``, ``u_table``) and faces the centre. Macros in a
strip stand 19.2 um apart so that vertical wires pass between them, and both
strips are placed against the east side of the core, where the streamer and
the servo link sit at their pads. The band between the two inner strips,
745.8 um tall, holds each channel from west to east, with the FIFOs at the
west pads.

Spare cells
~~~~~~~~~~~

The layout holds 71 groups of spare cells, so that a small logic change can
be made in the metal layers alone. A group holds one scan flop with reset
(sg13g2_sdfrbpq_1) for a new register, two 2-input multiplexers for a select
and a register enable, one each of NAND2, NOR2, XOR2 and AOI21 for the logic
around them, an inverter, a buffer, a hold delay cell (sg13g2_dlygate4sd3_1)
for a new short path and an antenna diode for a long new wire. Each of its
22 inputs has a tie cell of its own (16 tie-low, 6 tie-high), so that no tie
net passes through one spare input on its way to another and any spare can
be taken alone. The flop's data, scan data, scan enable and reset pins are
tied low, so it is held in reset from power-up, its output never toggles
and the simulator sees no unknown state. Its clock pin is on the ungated
core clock, so the tree builder balances it on the nearest leaf, and it is
on no scan chain. Outputs and the diode are left open. The cells are named ``spare_G_KIND_I`` (group, kind, index).

Every logic cell must lie within 150 um of a group along a Manhattan path
around the strips, whose macros block Metal1 to Metal4 and whose halos and
gaps hold no rows. In the logic band and the open area west of the strips,
the groups stand on a diamond lattice with rows 135 um apart and a group
every 270 um along a row, each row shifted by 135 um, so that every point is
within 135 um of the lattice. The other 15 um take the spread of a group's
cells and its offset from the lattice point. A group of 33 cells needs about
340 um2 of free sites, which the rows beside the datapath offer only within
45 um of some lattice points, so its cells are packed in rows 30 um wide at
the nearest place with room, and ``make spare-reach`` measures the routed
distance on the layout.

A wrapper channel is 85.7 um deep inside the halo, so a group at half its
depth reaches 135 - 43 = 92 um along the channel, and the 862 um from the
outer strip's west end to the core's east edge takes five groups. A lattice
point on a strip moves to the strip's nearer edge, and groups are added
where the lattice leaves a row farther than 140 um from a group, at the core
edges and at the channel mouths. This gives 10 groups in the channels, 52 on
the lattice and 9 in its holes. Counted as the logic cells are, without
buffers, delay cells, ties and the diode, a group holds eight logic cells,
and the 71 groups hold 568, 2.2% of the 25,821. All 994 spare cells take
13,800 um2, 0.7% of the core.

Power grid
----------

The core ring and the main grid are on TopMetal1 (vertical) and TopMetal2
(horizontal), and the cell rails on Metal1 reach TopMetal1 through via
stacks. Over each strip, Metal5 straps join the macros' Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) to TopMetal1 and leave tracks between
them for east-west signals. Signals use Metal1 to Metal5. Each core supply
pad feeds the ring through a strap of its own. Static IR drop is held to 3%
of the supply on each rail, fed from the pads alone. The chip is one level,
so the whole budget belongs to it.

Budgets
-------

Servo latency
~~~~~~~~~~~~~

The bound is 26 core cycles from the ``afe_clk`` edge that captures a
window's last sample to the first frame bit at the ``servo_frame`` pin. No
stage may be added to carry this path across the die, so each step is
counted.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - write pointer through the two-flop synchronizer, then the pop
     - up to 4
   * - group sum, four products and accumulation, amplitudes, difference
       and sum
     - 9
   * - pairing of the two heads, frame latch, wait for the next ``div4_clk``
       edge and the frame register
     - up to 6
   * - output pad and clock tree
     - about 1
   * - total
     - up to 20

The testbench measures 15.3 cycles at most over its workload at 165 MHz,
which leaves ten cycles to the bound, and 16.9 cycles at 137.5 MHz. The
worst case depends on where the ``afe_clk`` edges of the workload fall in
the ``div4_clk`` cycle, which differs between the two clocks.

Self-test length
~~~~~~~~~~~~~~~~

March C- makes ten accesses per word, 2,560 over the 256 words, once for each
of the two backgrounds. With the four-cycle waits on either side of the
enable, the drain of the last compare and the release of the halves, the test
takes 5,137 cycles from the start pulse to ``bist_done``, and 5,139 or 5,140
from the last rising ``spi_clk`` edge of the accepted SPI write, against the
bound of 12,000.

Byte bus and ready
~~~~~~~~~~~~~~~~~~

The bus is edge-aligned: data and ``fmt_clk`` leave on the same ``div2_clk``
edge and the formatter samples on the next, so the data path has a whole byte
period less 5.8 ns from the launching register to the pin, 6.3 ns in the
165 MHz grade and 8.7 ns in the 137.5 MHz grade. The
formatter's hold is met by the data reaching the pins after the clock, which
the constraints state as a minimum output delay of 0. ``fmt_ready`` is valid
6.5 ns after the ``fmt_clk`` edge at its pin, and its capture register
samples it on the next ``div2_clk`` edge, a byte period of 12.121 ns after
the launching one. In the routed layout at the slow corner ``fmt_clk``
reaches its pin 7.66 ns after the ``core_clk`` edge at its own pin (the core
clock tree to the divider, the divider, the test multiplexer, the
``div2_clk`` tree and the 30 mA pad into 10 pF), while the byte bus
registers would be clocked 3.36 ns after it. Ready therefore reaches its
capture register 15.41 ns after the launching edge, and the next edge would
come at 15.48 ns. Less 0.22 ns of uncertainty and 0.34 ns of setup time,
with 0.35 ns of credit for the clock path that launch and capture share,
that misses by about 0.13 ns.

The byte bus registers, the ready capture register among them, are
therefore clocked late as one group through a delay cell
(sg13g2_dlygate4sd2_1, about 0.36 ns at the slow corner) ahead of a root
buffer of their own, apart from the ``fmt_clk`` pad on the same divided
clock. The capture then keeps 0.23 ns of setup at the slow corner and 1.63
ns of hold at the fast corner, and the bus outputs keep 2.7 ns of setup. A
delay on the capture register alone would set it apart from the other ten
port registers of the clock by more than the 0.5 ns that sign-off allows
them (1.2 ns in shift). In shift the capture register takes its scan data, so the
constraints cut the path from ``fmt_ready``, which would otherwise be padded
for hold against the late clock at the cost of its functional setup.

The late capture clock leaves the staging logic too little of its core
cycle, so ready passes through a ``core_clk`` register, ``ready_core``,
before the streamer stages a byte one core cycle ahead of the output
register. This register adds one byte to those that follow a drop of
ready.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail, 36 mV at 1.2 V, and the chip is
one level, so the whole budget belongs to it. Each core supply pad feeds the
TopMetal1 and TopMetal2 ring and grid through a strap of its own, and the
drop is computed from the four core supply pads of each rail at the workload's
power.
