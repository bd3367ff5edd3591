Interface
=========

Weaverbird-RDC is seen from outside through 42 signal pads, one SPI register
port and three board interfaces: the sample inputs from the analog front end,
the byte bus to the formatter and the servo link to the drum controller. This
chapter gives what a testbench or a board designer needs, and nothing about
the inside that cannot be observed at the pins or through the registers.

Times are given against the pins. A core cycle is one period of ``core_clk``
(6.0606 ns at 165 MHz). The part runs at any ``core_clk`` up to 165 MHz
and not slower than ``afe_clk``. The grade of releases 1.0 to 2.1 is
137.5 MHz.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Direction
     - Pad cell
     - Function
   * - ``afe_clk``
     - west
     - in
     - sg13g2_IOPadIn
     - bit clock from the front end, up to 80 MHz, free running, high and
       low for at least 4 ns each
   * - ``afe_a_sample[5:0]``, ``afe_b_sample[5:0]``
     - west
     - in
     - sg13g2_IOPadIn
     - samples of head A and head B, two's complement, captured on the
       rising edge of ``afe_clk``; in test mode bits 1:0 of each are scan
       inputs
   * - ``afe_a_gate``, ``afe_b_gate``
     - west
     - in
     - sg13g2_IOPadIn
     - read gate of each head, captured with its samples
   * - ``fmt_clk``
     - east
     - out
     - sg13g2_IOPadOut30mA
     - byte clock, ``core_clk`` divided by 2 (82.5 MHz)
   * - ``fmt_data[7:0]``
     - east
     - out
     - sg13g2_IOPadOut30mA
     - byte bus; in test mode bits 3:0 are the scan outputs
   * - ``fmt_valid``
     - east
     - out
     - sg13g2_IOPadOut30mA
     - a byte is on ``fmt_data``
   * - ``fmt_block_start``
     - east
     - out
     - sg13g2_IOPadOut30mA
     - the byte is the first of a block
   * - ``fmt_ready``
     - east
     - in
     - sg13g2_IOPadIn
     - the formatter can take bytes
   * - ``servo_clk``
     - east
     - out
     - sg13g2_IOPadOut30mA
     - servo clock, ``core_clk`` divided by 4 (41.25 MHz)
   * - ``servo_frame``, ``servo_data``
     - east
     - out
     - sg13g2_IOPadOut30mA
     - servo frame enable and serial data
   * - ``core_clk``
     - north
     - in
     - sg13g2_IOPadIn
     - core clock, up to 165 MHz
   * - ``rst_n``
     - north
     - in
     - sg13g2_IOPadIn
     - chip reset, active low, asynchronous
   * - ``spi_clk``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - sg13g2_IOPadIn
     - SPI register port, mode 0, up to 10 MHz
   * - ``spi_miso``
     - north
     - out
     - sg13g2_IOPadOut16mA
     - SPI read data
   * - ``irq``
     - north
     - out
     - sg13g2_IOPadOut16mA
     - interrupt, level, active high (active low with IRQ_LOW set)
   * - ``head_switch``
     - south
     - in
     - sg13g2_IOPadIn
     - head-switch pulse, asynchronous, at least two ``afe_clk`` periods
       high
   * - ``test_mode``, ``scan_en``
     - south
     - in
     - sg13g2_IOPadIn
     - test controls, held low in normal operation
   * - ``bist_done``, ``bist_fail``
     - south
     - out
     - sg13g2_IOPadOut16mA
     - memory self-test finished, and its result

Each edge also carries one core supply pair (sg13g2_IOPadVdd,
sg13g2_IOPadVss) and one I/O supply pair (sg13g2_IOPadIOVdd,
sg13g2_IOPadIOVss). The pad order along each edge is given in the
specification's floorplan.

Board timing
------------

Every output drives 10 pF. Budgets are measured at the pins against the
named clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``afe_*_sample*``, ``afe_*_gate``
     - ``afe_clk`` rising
     - input valid 5.6 ns after the edge at the latest, held 1.5 ns
   * - ``fmt_data``, ``fmt_valid``, ``fmt_block_start``
     - ``fmt_clk`` rising
     - output valid 5.8 ns before the next rising edge, changing only
       after the launching edge
   * - ``fmt_ready``
     - ``fmt_clk`` rising
     - input valid 6.5 ns after the edge at the latest
   * - ``servo_frame``, ``servo_data``
     - ``servo_clk`` rising
     - output valid 12 ns before the next rising edge, changing only after
       the launching edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_clk`` falling
     - input valid 40 ns after the edge at the latest
   * - ``spi_miso``
     - ``spi_clk`` rising
     - output valid 40 ns before the edge, launched on the falling edge
       before it

``irq``, ``bist_done`` and ``bist_fail`` are static outputs. ``head_switch``,
``rst_n``, ``test_mode`` and ``scan_en`` have no board budget.

Sample inputs
-------------

A sample of each head and both read gates are captured on every rising edge
of ``afe_clk``. ``afe_clk`` must run without a stop while ``rst_n`` is high,
between tracks too, at any frequency up to 80 MHz. Each channel takes one
sample per core cycle, so no sample is ever lost at 80 MHz.

Samples carry the recording described under `Recording format`_. A read gate
that is low marks its samples as outside a track. The channel still
equalizes and detects them, but it finds no sync word in them, and a pilot
window that contains one of them is reported invalid.

``head_switch`` marks the change from one track to the next. Its rising edge
is synchronized into the ``afe_clk`` domain, and the sample pair captured on
the first ``afe_clk`` edge after the synchronized edge is the first sample of
the new track, for both heads. The synchronizer takes two or three ``afe_clk``
edges, so the board must raise ``head_switch`` at least three ``afe_clk``
periods before the first sample of the new track, and no later than the
postamble of the old one. Consecutive rising edges must be at least 4,096
``afe_clk`` periods apart.

Recording format
----------------

A track is a preamble, 64 sync blocks and a postamble, recorded as NRZ
magnetization: a code bit of 1 is written as +1 and a 0 as -1. The channel
equalizes the read-back to the EPR4 target 1 + D - D^2 - D^3, whose ideal
output levels are -4, -2, 0, 2 and 4 times 16 at the equalizer output.

A sync block is 36 code words of 10 bits, sent bit a first (abcdei fghj):

.. list-table::
   :header-rows: 1

   * - Code word
     - Content
   * - 0
     - K28.5 comma (0011111010 or 1100000101)
   * - 1
     - block address, 0 to 63
   * - 2
     - auxiliary byte
   * - 3
     - parity byte, the XOR of the block address and the auxiliary byte
   * - 4 to 35
     - payload bytes 0 to 31, scrambled

Every byte is coded in the 8b/10b code with running disparity. The receiver
decodes each 6-bit and 4-bit sub-block by the tables of the data characters
and flags a code word with any other sub-block as a code violation, so a
control character other than the comma is a violation too. The alternate
4-bit codes 0111 and 1000 are valid only where the code uses them (after
x = 17, 18 and 20, or 11, 13 and 14). The running disparity is not checked.

Payload byte k of block b is recorded as ``p[k] XOR s[k]``. The scrambling
byte ``s[k]`` is the state of an 8-bit shift register after ``8k`` steps,
starting from ``{2'b10, b[5:0]}``, where one step is
``s <= {s[6:0], s[7] ^ s[5] ^ s[4] ^ s[3]}``. The scrambler breaks up
repeated payload bytes such as 0xB5, whose code words form an alternating
pattern that gives zero output on the EPR4 target and can be detected
inverted.

The preamble and postamble are free patterns without a comma, at least 64
code bits long each. The equalized target lags the samples by a few bit
periods (five for the coefficients of the testbench's channel), so the last
bits of a track reach the framer after the head-switch marker. The
postamble keeps those bits out of the last block.

Byte bus
--------

``fmt_clk`` is ``core_clk`` divided by two and runs while ``rst_n`` is high.
The streamer launches a byte, with ``fmt_valid`` and ``fmt_block_start``, on
a rising edge of ``fmt_clk``, and the formatter samples it on the next rising
edge. A byte is transferred at every rising edge at which the formatter sees
``fmt_valid`` high.

Finished halves are sent whole, in the order in which their tracks ended,
head A first where both heads ended on the same head switch. A half is 64
blocks, sent in order of block address. Each block is 34 bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - bit 7 missing, bit 6 head (0 for A, 1 for B), bits 5:0 block
       address; ``fmt_block_start`` is high with this byte
   * - 1
     - auxiliary byte, or 0 for a missing block
   * - 2 to 33
     - payload bytes 0 to 31, descrambled, or 0 for a missing block

A block is missing when the last copy of it in that track whose header
passed the checks was not received whole, or when no copy passed: its sync
word was not found, its header failed the checks, a code violation occurred
in any of its 35 code words after the comma, or a head switch or a sync word
cut it short. A missing block never carries data of an older track.

``fmt_ready`` is sampled on each rising edge of ``fmt_clk``. After the
formatter drives ``fmt_ready`` low following a rising edge, it must still
accept up to three bytes, at the first three rising edges after the drop.
While it keeps ``fmt_ready`` low, no further byte follows those. Bytes resume
within four ``fmt_clk`` periods after it drives ``fmt_ready`` high again. No
byte is lost or repeated. With ``fmt_ready`` high, a half goes out at one
byte every ``fmt_clk`` period (two core cycles a byte) with no gap between
blocks.

Servo link
----------

``servo_clk`` is ``core_clk`` divided by four and runs while ``rst_n`` is
high. ``servo_frame`` and ``servo_data`` change after a rising edge of
``servo_clk`` and are sampled on the next rising edge. A frame is 68 bits,
sent with ``servo_frame`` high for each of them, most significant bit of
each field first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4
     - flags: 0, 0, head B valid, head A valid
   * - 16
     - head A difference, two's complement
   * - 16
     - head A sum, unsigned
   * - 16
     - head B difference
   * - 16
     - head B sum

``servo_data`` is 0 outside a frame. One frame is sent for each pilot
window. The first bit of a frame appears at the pins at most 26 core cycles
after the ``afe_clk`` edge that captured the last sample of the window.

Pilot windows
-------------

Each head counts the samples that leave its FIFO. A window is 4,096
consecutive samples, and the first window of a track starts with the first
sample after a head switch. A window that a head switch cuts short gives no
frame. Counting runs from ``rst_n`` and is not touched by a channel's enable
or soft reset.

For each window and each head, with ``x`` the samples of the window:

1. The samples are summed in groups of 16, ``d[m] = x[16m] + ... + x[16m+15]``,
   m = 0 to 255.
2. For tone t (1 and 2) the phase is ``p[t][m] = m * PILOT_INC_t mod 2^16``.
   With ``q`` its top six bits, ``C(q) = round(127 cos(2 pi q / 64))`` and
   ``S(q) = round(127 sin(2 pi q / 64))``, the sums are
   ``I[t] = sum d[m] C(q)`` and ``Q[t] = sum d[m] S(q)``.
3. The amplitude of each tone is ``A[t] = max(|I[t]|, |Q[t]|) +
   floor(min(|I[t]|, |Q[t]|) / 2)``.
4. The difference ``A[1] - A[2]`` is shifted right arithmetically by 8
   (rounding toward minus infinity) and saturated to 16 bits signed. The
   sum ``A[1] + A[2]`` is shifted right by 8 and saturated to 16 bits
   unsigned.

The phase advances by the current PILOT_INC_t after each group, so a write
takes effect from the next group, and the window in which it falls mixes the
two values.

A head's result is valid when its read gate was high for all 4,096 samples
and its channel was enabled and out of soft reset in every core cycle from
the first sample of the window to the last. An invalid result still carries
the difference and sum as computed.

SPI register port
-----------------

The port is an SPI mode 0 slave (clock idle low, data sampled on the rising
edge and changed on the falling edge), most significant bit first. A frame
starts when ``spi_cs_n`` falls and ends when it rises. ``spi_cs_n`` must fall
at least half a ``spi_clk`` period before the first rising edge, and stay
high for at least 200 ns between frames.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bits on ``spi_mosi``
     - Bits on ``spi_miso``
   * - write
     - 1, address[6:0], data[15:0] (24 bits)
     - 0
   * - read
     - 0, address[6:0], 8 bits ignored, 16 bits ignored (32 bits)
     - 0 for 16 bits, then data[15:0]

A write takes effect, and a read samples its register, on the third or
fourth rising edge of ``core_clk`` after its 24th (eighth) bit is sampled.
The read data leaves during the last 16 clocks. A frame cut short by
``spi_cs_n`` is discarded, and a write takes effect only if all 24 bits
arrived. A read cut after its eighth bit still samples its register, which
changes nothing because no read has a side effect. Extra clocks after bit
24 of a write or bit 32 of a read are ignored. Each complete frame makes
exactly one register access.

Registers
---------

Registers are 16 bits wide. Reserved bits and unlisted addresses read 0 and
ignore writes. All registers are reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x5752
     - identification
   * - 0x01
     - CONTROL
     - RW
     - 0
     - bit 0 A_ENABLE, bit 1 B_ENABLE, bit 2 A_SOFT_RESET, bit 3
       B_SOFT_RESET, bit 4 IRQ_LOW, bit 8 BIST_START (write 1 to start,
       reads 0)
   * - 0x02
     - STATUS
     - R, W1C
     - 0x0007
     - bit 0 A_IDLE, bit 1 B_IDLE, bit 2 STREAMER_IDLE, bit 3 BIST_BUSY,
       bit 4 BIST_DONE, bit 5 BIST_FAIL; sticky, cleared by writing 1: bit 8
       A_OVERFLOW, bit 9 B_OVERFLOW, bit 10 BIST_REFUSED, bit 11
       ENABLE_REFUSED, bit 12 BIST_FINISHED, bit 13 PILOT_FRAME, bit 14
       PILOT_MISSED. STREAMER_IDLE: no finished half waits or is being
       sent. It is set once the last byte of the last half is on
       ``fmt_data``.
   * - 0x03
     - IRQ_ENABLE
     - RW
     - 0
     - bits 14:8 enable the sticky bits of STATUS onto ``irq``
   * - 0x04
     - BIST_RESULT
     - R
     - 0
     - bits 9:0 fail flag of each macro, in the order A track 0 to 3, A
       table, B track 0 to 3, B table
   * - 0x05, 0x08
     - A_BLOCKS_GOOD, B_BLOCKS_GOOD
     - R
     - 0
     - blocks accepted whole, counting modulo 2^16
   * - 0x06, 0x09
     - A_BLOCKS_BAD, B_BLOCKS_BAD
     - R
     - 0
     - blocks whose header failed its address, parity or code-violation
       checks, or that held a code violation after an accepted header;
       blocks dropped because the writer holds no half are not counted
   * - 0x07, 0x0A
     - A_VIOLATIONS, B_VIOLATIONS
     - R
     - 0
     - code words with a code violation while the framer was aligned
   * - 0x0C, 0x0D
     - PILOT_INC_1, PILOT_INC_2
     - RW
     - 0
     - phase increment of each pilot tone, per group of 16 samples
   * - 0x0E, 0x0F
     - A_DIFFERENCE, A_SUM
     - R
     - 0
     - head A result of the last frame
   * - 0x10, 0x11
     - B_DIFFERENCE, B_SUM
     - R
     - 0
     - head B result of the last frame
   * - 0x12
     - PILOT_FLAGS
     - R
     - 0
     - bit 0 head A valid, bit 1 head B valid, of the last frame
   * - 0x20 + k
     - A_COEFFICIENT_k
     - RW
     - 0
     - tap k of the head A equalizer, bits 9:0 signed, read back sign
       extended
   * - 0x30 + k
     - B_COEFFICIENT_k
     - RW
     - 0
     - tap k of the head B equalizer

The channel counters (0x05 to 0x0A) are also cleared by their channel's soft
reset. The equalizer has ``N_TAPS`` taps (k = 0 to ``N_TAPS`` - 1), and its
output is ``y[n] = sat8((sum c[k] x[n-k] + 64) >> 7)``, coefficients taken as
signed values in units of 1/128. Addresses of taps beyond ``N_TAPS`` are
reserved. A coefficient written while its channel runs reaches the
equalizer within four core cycles of the edge on which the write takes
effect, tap by tap, so the outputs around the change mix old and new taps.

``irq`` is asserted while any of STATUS bits 14:8 is set together with its
enable in IRQ_ENABLE. It follows them one core cycle later. With IRQ_LOW
clear, asserted means high. With IRQ_LOW set, ``irq`` is active low: the pin
drives the inverse of the interrupt. The pin is a register, so it never
glitches, and it follows a write of IRQ_LOW one core cycle after IRQ_LOW
loads.

``rst_n`` clears IRQ_LOW and the ``irq`` register as soon as it is asserted,
so the pin is low from the assertion of ``rst_n`` until firmware sets
IRQ_LOW. A board with an active-low interrupt line sees the line asserted
during that time and must ignore it until IRQ_LOW is set. A channel's soft
reset leaves IRQ_LOW unchanged.

``irq`` is a push-pull output in both polarities. It cannot share a wired
active-low line with open-drain sources, because it drives the line high
while no interrupt is pending, so an active-low board gives it a line of its
own.

IRQ_LOW was added in release 2.1. A release 2.0 part reads the bit as 0 and
ignores writes to it.

A_DIFFERENCE to PILOT_FLAGS change together when a frame starts on the servo
link, and hold until the next frame starts. PILOT_FRAME is set on the
``core_clk`` edge on which they change. PILOT_MISSED is set on that edge as
well if PILOT_FRAME was already set, so the results of at least one frame
were not cleared as read. Firmware that reads the results clears PILOT_FRAME
first, reads A_DIFFERENCE to PILOT_FLAGS, and then reads STATUS again. If
PILOT_FRAME is set once more, a frame started during the reads and the
values may mix two frames.

The first bit of the frame is launched by the first rising edge of
``servo_clk`` after the edge that sets PILOT_FRAME (an edge shared by both
clocks does not count), so ``servo_frame`` rises 1 to 4 core cycles after
PILOT_FRAME is set.

Like the other sticky bits, PILOT_FRAME and PILOT_MISSED and their enables
are cleared by ``rst_n`` and not by a channel's soft reset. A release 1.0 part
reads them as 0 and ignores writes to them.

Channel control
---------------

A channel with A_ENABLE (or B_ENABLE) set and its soft reset clear decodes
its head. Before it writes, it waits for a head switch: at each head switch
the writer hands the half that it was filling to the streamer and takes the
other half of its head. If that half is still held by the streamer, the new
track's blocks are dropped, A_OVERFLOW (or B_OVERFLOW) is set, and the writer
tries again at the next head switch. The half that the writer takes has all
its blocks marked missing until they are received.

Clearing the enable stops the channel within eight core cycles of the edge
on which the write takes effect. The block that it was writing is left
missing, the half that it was filling is freed without being sent, and the
halves held by the streamer are sent as usual. The channel's equalizer,
detector and framer are cleared as it stops, so the samples and head switch
markers that they hold are dropped and never decoded or counted after the
enable. A_IDLE (B_IDLE) is set once the channel has stopped. Setting the
enable again starts the channel at the next head switch.

Soft reset acts like a disable while it is set, and in addition clears the
writer state and the counters of the channel. The
FIFO, the pilot window count, the coefficients and the registers are not
reset. The first head switch after soft reset is released starts writing,
when the channel is enabled.

Memory self-test
----------------

Writing 1 to BIST_START starts the self-test when both enables are clear,
both channels are idle, STREAMER_IDLE is set, and no self-test is running.
Otherwise the start is refused and BIST_REFUSED is set. A start written while
the last byte of a half is still on ``fmt_data`` is accepted, and the byte is
delivered whole. A started test sets BIST_BUSY, clears BIST_DONE, BIST_FAIL
and BIST_RESULT, and runs March C- over all ten macros at once, first with a
solid background (all zeros) and then with a checkerboard (0x5555... at even
addresses, 0xAAAA... at odd ones), 5,120 accesses in all. It finishes in
under 12,000 core cycles from the accepted write. BIST_BUSY then clears,
BIST_DONE and ``bist_done`` are set, and BIST_FINISHED one core cycle later.
BIST_RESULT and ``bist_fail`` give the result. ``bist_done`` and
``bist_fail`` hold until the next accepted start or ``rst_n``.

A write that sets BIST_START together with A_ENABLE or B_ENABLE is refused
as a start and sets BIST_REFUSED, and its other bits take effect.

While the test runs, a write that sets A_ENABLE or B_ENABLE is refused for
those bits, which stay clear, and sets ENABLE_REFUSED. The other bits of the
same write take effect. When the test ends every half is free and every
block is marked missing, so nothing that the test wrote is ever sent.

The testbench's ``bist_fault`` run shows the result of each macro at the
pins. It runs with behavioural models of the two macro types that take a
fault by plusarg. The head A track 2 macro has bits 17 and 18 of word 0x5A
bridged, which only the checkerboard background finds. Bit 6 of word 0xC3 of
the head B table macro is stuck at 1, which the solid background's first read
of that word finds only if the even bits of the macro's pattern are written
and compared as 0. The run also has bit 30 of word 0x91 of
the head A track 3 macro stuck at 0, which is found only if that macro's
self-test enable rises with the others. Both self-tests of the run must end
with ``bist_done``, ``bist_fail`` and ``irq`` high and BIST_RESULT 0x020C
(bits 2, 3 and 9), or 0x0204 in the testbench of release 1.0. The
second start must clear ``bist_done``, ``bist_fail``, BIST_DONE, BIST_FAIL
and BIST_RESULT once it is accepted, as read at the pins and over SPI right
after the write.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` low
     - everything: registers, both channels, FIFOs, buffers' ownership and
       block marks, streamer, servo frame, SPI request state, self-test
     - memory contents, except a word being written as ``rst_n`` falls
   * - ``spi_cs_n`` high
     - the SPI bit count and shift register
     - the last request, the registers and everything else
   * - A_SOFT_RESET (B_SOFT_RESET)
     - the channel's equalizer, detector, framer, writer and counters; its
       open half is freed
     - its FIFO, its pilot window count, the registers, the other channel,
       the streamer and the halves that it holds

``rst_n`` is asserted asynchronously and released synchronously inside each
clock domain. The two sides of a FIFO are released in either order, and
samples written before the core side is released are still delivered.
Outputs go to their reset values within 16 ns of the fall of ``rst_n``:
``fmt_valid``, ``fmt_block_start``, ``servo_frame``, ``servo_data``,
``spi_miso``, ``irq``, ``bist_done`` and ``bist_fail`` are low. The figure is
the timer's largest delay on the routed layout, 12.8 ns to ``fmt_valid`` at
the slow corner into 10 pF with the 5% on-chip derate, plus 25%. Every
register's reset pin is reached within 8.4 ns. ``rst_n`` must stay low for at
least 16 ns. The assertion reaches the registers that drive the memory
macros at different times, so a word written in the cycle in which
``rst_n`` falls can be lost. No half, mark or self-test result survives a
reset, so no function reads it afterwards. After ``rst_n`` rises the chip
takes no SPI frame for 1 us, so the host must keep ``spi_cs_n`` high for
that time. The first frame after that is taken whole. The byte bus and the
servo link send nothing until a track is finished or a window ends. The
``afe_clk`` side leaves reset through a two-flop synchronizer, so the first
sample captured and counted is the one on the third rising edge of
``afe_clk`` after ``rst_n`` rises, or the fourth where the synchronizer
resolves late. In test mode the synchronizers are bypassed and every domain
runs on ``core_clk``, so the first sample captured and counted is the one on
the first rising edge of ``core_clk`` after ``rst_n`` rises. The servo link
then runs on ``core_clk`` too, with each frame bit held for a whole number
of its cycles.

Conflicts
---------

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - writer and streamer on the same table macro in one cycle
     - the writer goes first and the streamer's read follows in the next
       cycle; nothing visible changes but the streamer's timing
   * - writer and streamer on one track half
     - cannot happen: a half belongs to one of them at a time
   * - head switch while the other half is still being sent
     - the new track is dropped and the overflow bit set; the half being
       sent is finished
   * - head switch in mid-block
     - the open block is left missing, and the new track starts at once
   * - sync word in mid-block
     - the open block is left missing, and a new block starts
   * - BIST start while traffic is running or a half waits
     - refused, BIST_REFUSED set, nothing else changes
   * - enable written during BIST
     - refused, ENABLE_REFUSED set, the enable stays clear
   * - SPI write to STATUS in the cycle in which the chip sets a sticky bit
     - the bit is set: a new event is never lost to a clear
   * - clear of a set PILOT_FRAME written in the cycle in which a frame starts
     - PILOT_FRAME stays set and PILOT_MISSED is set
   * - SPI write to a coefficient while the channel runs
     - taken within four cycles, tap by tap
   * - ``fmt_ready`` dropped in mid-block
     - the block pauses after at most three more bytes and resumes where it
       stopped
   * - ``rst_n`` during traffic
     - all stops at once; partial blocks, halves and frames are lost
   * - soft reset or disable during traffic
     - the channel's open block and half are lost, the streamer and the
       other channel go on unchanged
   * - ``spi_cs_n`` rising in mid-frame
     - the frame is discarded; the next frame is taken whole
   * - head switch while a channel is disabled
     - the channel takes no half; its pilot window restarts as for an
       enabled channel
