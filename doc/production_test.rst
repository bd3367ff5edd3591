Production test
===============

Weaverbird-RDC is tested through four scan chains that share signal pads
with the sample inputs and the byte bus, and through a memory self-test that
is started over the SPI register port. No pad is added for test beyond
``test_mode`` and ``scan_en``.

Scan
----

With ``test_mode`` high every flop runs on ``core_clk``, the channel and
self-test clock gates are open, the reset synchronizers are bypassed so that
``rst_n`` acts at once, and the macros are disabled. ``scan_en`` high shifts
the chains and low captures.

The 78 register clock gates take ``scan_en`` as their test enable. In shift
they are held open, so every flop shifts on every cycle. In capture they
follow their functional enables, so a flop under a gate captures only when
its gate's enable, computed from the state just shifted in, is true. A
pattern generator must model the gates' latches for capture. The gates are
not scan cells and are in no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flops
     - Shift cycles
   * - 0
     - ``afe_a_sample[1]``
     - ``fmt_data[3]``
     - 1,185
     - 1,184
   * - 1
     - ``afe_a_sample[0]``
     - ``fmt_data[2]``
     - 1,186
     - 1,186
   * - 2
     - ``afe_b_sample[1]``
     - ``fmt_data[1]``
     - 1,185
     - 1,185
   * - 3
     - ``afe_b_sample[0]``
     - ``fmt_data[0]``
     - 1,186
     - 1,186

Chain 0 starts with the falling-edge ``spi_miso`` register, which takes the
scan input at the falling edge of the cycle in which it is driven, so that
chain needs one shift cycle fewer than its number of flops. The last flop of
each chain is the ``fmt_data`` output register itself, so the scan output
needs no multiplexer. The counts are those of release 3.4, 4,742 flops in
all, read from the placement log, which lists every chain from its scan
input to its scan output. Release 3.3 had 42 flops more than release 3.0,
the Viterbi detectors' full-depth survivors and output stages, in chains
of 1,184, 1,185, 1,184 and 1,185 flops, and release 3.4 adds the four
flops that hold head B's handover in the streamer. The 71
spare flops are on no chain: their data, scan and reset inputs are tied
low, so they hold 0 in shift and capture and need no pattern. A chain that
does not start with the falling-edge register starts on a flop of the
ungated core clock, behind a delay cell from its scan input pad, because
the tester drives the input 1.5 ns after the edge. Release 2.0 had chains
of 1,173, 1,174, 1,173 and 1,174 flops, release 1.1 had 1,169, 1,174, 1,169
and 1,170, and release 1.0 had 1,170 in chain 1.

Shift runs at 25 MHz. The tester drives every input a quarter of the period
after the rising edge of ``core_clk`` at its pin and holds it 1.5 ns, and
strobes every output a quarter of the period before the next rising edge.
``scan_en`` changes in a tester cycle of its own. After the last shift
edge the tester holds ``core_clk`` low for one cycle and lowers ``scan_en``
within it, then gives one capture pulse, high for half the grade's core
period (3.03 ns at 165 MHz, 3.64 ns at 137.5 MHz), with every input held
and every output masked, and raises ``scan_en`` a quarter period after the
capture edge. On the routed layout at the slow corner ``scan_en`` reaches
the scan flops and clock gates 1.0 to 6.5 ns after its pin, and
``core_clk`` reaches the flops 2.0 to 3.3 ns after its pin, so ``scan_en``
must change at least 2.5 ns after the last shift edge and at least 5 ns
before the capture edge. A capture one core period after the last shift
edge cannot meet both, and the delayed scan simulation shows it failing at
the slow corner. The pattern therefore checks the logic, not its timing at
the core clock, which sign-off times in capture mode at 6.0605 ns and
7.2725 ns.
A pattern takes 1,188 tester cycles: 1,186 shift cycles for the longest
chain, during which the previous pattern's response is unloaded, the cycle
in which ``scan_en`` falls, and the capture cycle. At 25 MHz that is
47.52 us a pattern, and a test set of N patterns takes (N + 1) x 1,186 shift
cycles plus 2N cycles for the capture.
Hold ``rst_n`` high while shifting, and keep ``spi_cs_n`` high. The other
inputs that carry no scan data may be held at any level.

Memory self-test
----------------

The self-test runs March C- on all ten macros at once, with a solid and then
a checkerboard background. It is run in the functional mode (``test_mode``
and ``scan_en`` low) with ``core_clk`` at up to the grade's frequency:

1. Assert ``rst_n`` low, start ``core_clk``, and release ``rst_n``. Keep
   ``spi_cs_n`` high for 1 us after the release.
2. Write 0x0100 to CONTROL (address 0x01) over SPI. Both channel enables are
   clear after reset, so the start is accepted.
3. Wait for ``bist_done`` to rise, 5,139 or 5,140 core cycles after the
   last rising edge of ``spi_clk`` of the write (under 12,000 at any clock).
4. Read ``bist_fail``, or read BIST_RESULT (address 0x04) for the fail flag of
   each macro: bits 0 to 3 head A track macros, bit 4 head A table, bits 5 to
   8 head B track macros, bit 9 head B table.

A faulty macro sets its bit of BIST_RESULT, and ``bist_fail`` is high when
any bit is set.

.. list-table:: BIST_RESULT bits
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
   * - 0 to 3
     - head A track macros 0 to 3 (256 x 32)
     - ``u_core.u_buffer_a.u_track_0.u_macro`` to ``u_track_3.u_macro``
   * - 4
     - head A table (256 x 16)
     - ``u_core.u_buffer_a.u_table.u_macro``
   * - 5 to 8
     - head B track macros 0 to 3 (256 x 32)
     - ``u_core.u_buffer_b.u_track_0.u_macro`` to ``u_track_3.u_macro``
   * - 9
     - head B table (256 x 16)
     - ``u_core.u_buffer_b.u_table.u_macro``

A part with two faulty macros therefore reads those two bits
set and the other eight clear, and reads the same again after a second
start, whose acceptance clears BIST_RESULT, ``bist_done`` and
``bist_fail``. The testbench's ``bist_fault`` run checks this at the pins
and over SPI with faulty head A track 2 and track 3 macros and a faulty
head B table macro (BIST_RESULT 0x020C; 0x0204 in the release 1.0
testbench, which leaves track 3 good).

``bist_done`` and ``bist_fail`` hold until the next start or ``rst_n``. A
start that is refused sets BIST_REFUSED (STATUS bit 10) and leaves
``bist_done`` low.

Patterns
--------

No ATPG patterns and no fault-coverage figure are produced by this project.
The chains are shifted through in simulation (``make scan-shift``) and every
mode is timed at sign-off, but the stuck-at and transition coverage of the
chains is known only once patterns are generated from the hand-off netlist.
