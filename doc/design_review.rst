Design review
=============

The plan was reviewed against the requirements before design work began, and
the cases below were worked through it. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Rows D1 to D10 come from the first review of the plan, rows R1 to R4
from a second one, rows P1 to P3 from the review of release 2.0's power
changes, rows S1 to S4 from the review of release 2.1's spare cells and
metal-only change, and rows T1 to T3 from the review of release 3.0's 165 MHz
grade. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The head switch reaches the writer a few cycles after the pulse while
       the last words of block 63 are still about 37 samples back in the
       equalizer and the survivor registers, so the writer swaps first and
       block 63 lands in the new half or is lost.
     - high
     - ``head_switch`` is synchronized into ``afe_clk`` and written into the
       FIFO as a marker on the next sample. The marker travels with its
       sample through every unit, the writer swaps when it arrives, and the
       pilot window restarts on it.
     - bench run ``head_switch``: switch 0, 10, 20 and 40 bit periods after
       the last block and in mid-block, at 80 MHz and 20 MHz
   * - D2
     - Gating a disabled channel's clock freezes a table write with its
       enables high, so the streamer never wins the table and the byte bus
       hangs. The FIFO read side stops too and its pointers alias.
     - high
     - A channel stops with nothing in flight, reports idle, and only then
       does its clock gate close. The FIFO read side and the request
       registers are on the ungated clock, and the FIFO keeps popping.
     - bench run ``disable``: disable during a payload write and a table
       write, streamer progress, re-enable; FIFO overflow assertion in the
       RTL
   * - D3
     - An SPI reset synchronizer clocked by ``spi_clk`` loses the first two
       command bits, and clearing the request toggle with ``spi_cs_n`` makes
       a write of 0 to address 0 after every frame.
     - high
     - ``spi_cs_n`` resets only the bit count and shift register. The
       request toggle and the held command and data take ``rst_n`` alone.
     - bench run ``spi``: write in the first frame after reset, then write,
       write, read, read back to back with the shortest ``spi_cs_n`` high
       time, one access per frame
   * - D4
     - A self-test start is accepted while a finished half waits with
       ``fmt_ready`` low, so self-test data is later sent as track bytes.
     - high
     - The start is refused unless both channels are off and idle, the
       streamer is idle and no half waits. Self-test end frees every half
       and clears every block mark.
     - bench run ``bist``: start with a pending track (refused), channels
       re-enabled after the test (nothing sent without a fresh write)
   * - D5
     - A block that fails its parity check in a later track leaves the older
       track's table entry and payload in place, and the streamer sends
       them as valid.
     - high
     - Block presence is kept in flip-flop marks, cleared when the writer
       takes a half and when a header is accepted, and set only when a block
       arrives whole. A missing block goes out as zeros with its missing
       flag.
     - bench run ``parity``: three tracks with a parity error in the third
   * - D6
     - With ``fmt_clk`` inverted, ``fmt_ready`` reaches its capture register
       about 4.5 ns after the capture edge, so the bytes sent after ready
       falls are undefined.
     - high
     - ``fmt_clk`` is ``div2_clk`` itself, so ready arrives about 2 ns before
       the capture edge. The formatter accepts up to three bytes after it
       drops ready.
     - func setup at the slow corner on ``fmt_ready``; bench run ``ready``
   * - D7
     - No output pad drives 10 pF within its Liberty capacitance limit.
     - medium
     - The output pads' outside pins are listed as macro pins with that
       reason, and held to their delay tables, which reach 15 and 30 pF.
     - sign-off electrical check
   * - D8
     - A centre-aligned byte bus leaves 1.47 ns, which OCV, uncertainty and
       the launch logic exceed by about 0.1 ns.
     - medium
     - The bus is edge-aligned: data and clock leave on one ``div2_clk``
       edge and are sampled on the next, giving a byte period less 5.8 ns
       for setup. Receiver hold is a minimum output delay. The servo link
       works the same way.
     - func setup and hold at both corners on the byte bus and servo pins;
       bench monitors sample on the rising edge in every run
   * - D9
     - A 0.5 ns macro clock offset leaves SRAM input hold about 0.2 ns short
       at the slow corner on some 800 inputs.
     - medium
     - The macro clock pins lead the wrapper registers by at least 0.75 ns at
       the slow corner and 0.35 ns at the fast one, and hold cells take what
       remains.
     - hold reports on every ``A_`` and ``A_BIST_`` pin after the clock
       tree, and the project's offset script at both corners
   * - D10
     - The unit estimates add to 27,000 cells at 10 taps, so the sizing rule
       cannot reach 31,000 as written.
     - medium
     - The count held to 31,000 is the synthesized logic before scan,
       buffers and ties aside. ``N_TAPS`` is chosen on that count at the
       first synthesis, and the design is neither padded nor cut.
     - runs table: cell counts at 10 taps and at the chosen ``N_TAPS``
   * - R1
     - A channel disabled in mid-track discards the markers, keeps its half
       and the half's marks, and after re-enabling merges the old track's
       blocks with the new one's, all marked present.
     - high
     - A disable or soft reset frees the writer's half. After enabling, the
       writer owns nothing until a marker gives it a half, whose marks are
       cleared.
     - bench run ``disable``: disable across a head switch, re-enable in a
       later track
   * - R2
     - Disabling one head gates its pilot demodulator, so its window never
       ends and the servo frames of both heads stop.
     - high
     - The pilot demodulator and its window count are on the ungated clock
       and count every FIFO sample from the markers, whatever the channel
       state. A disabled or reset head is flagged invalid in the frame.
     - bench run ``disable``: frames on time with the disabled head invalid
   * - R3
     - A payload of repeated 0xB5 records an alternating pattern whose
       inverse also gives zero EPR4 output, so a 32-deep survivor memory can
       decode it inverted as 0x4A with no code violation.
     - high
     - Payload bytes are scrambled before coding, seeded from the block
       address, and descrambled by the writer, which makes long runs rare
       but cannot exclude them. The detector emits the oldest bit of the
       survivor of the state with the least path metric, not of a fixed
       state. On a noise-free channel the recorded path keeps the least
       metric through an alternating run of any length.
     - bench run ``scramble``: repeated 0xB5 and 0x4A payloads with noise;
       detector unit bench: alternating runs of 30 to 90 code bits
   * - R4
     - A channel enabled while the self-test owns the memories writes into
       a half that the test's end then frees.
     - high
     - While the self-test runs, a write that sets an enable is refused for
       those bits and sets ENABLE_REFUSED.
     - bench run ``bist``: enable written during the test
   * - P1
     - Marks 0 to 7 of a half share a clock gate with their hold multiplexer
       removed. Block 5 fails its check and its mark stays clear, block 4
       completes and the gate opens, and all eight marks load one value, so
       block 5 goes out as present with an older track's payload.
     - high
     - The enable multiplexer is removed only where every flop under a gate
       loads on exactly the gate's enable. Marks, sticky bits and counters
       keep their own hold logic, and their gate opens on any event of the
       group.
     - bench run ``parity`` on the RTL and the routed netlist; unit bench
       ``track_buffer_marks_tb``, with one rejected block in each group of
       eight marks over six tracks, and its planted hazard
       (``make units-fails``)
   * - P2
     - The macro enable flops sit under a request gate. After the last read
       of a track the gate stays shut, A_MEN and A_REN stay high, and the
       macro repeats the access on every edge (a write would rewrite its
       word). At a self-test start A_MEN is still high when A_BIST_EN rises.
     - medium
     - The enable flops of both macro ports and the A_BIST_EN stages stay on
       the wrapper's ungated clock. Only address, data and read data
       registers are gated.
     - unit bench ``sram_wrapper_tb`` for both wrapper widths (one macro
       access per request, A_MEN and A_BIST_MEN low beside every A_BIST_EN
       change) and its planted hazard; the power check's macro figure
   * - P3
     - The removed enable multiplexers lower the logic cell count while the
       planned size is already at 14 taps, the top of its range.
     - low
     - The planned size stands as corrected at release 1.0. The fall is
       recorded with its reason in the sizing record, and the design is not
       padded.
     - sign-off size check; sizing record, section "Release 2.0"
   * - S1
     - The new register joins the synchronized core reset, ``scan_en`` and
       the SPI write data bit 4, each routed for well over 100 um on five
       layers in the base. A router held to Metal1 to Metal3 routes such a
       net again in full and removes its Via3, Metal4, Via4 and Metal5
       shapes, so the upper masks change.
     - high
     - The ECO edits the wiring instead of routing touched nets again. Every
       existing shape of a touched net stays, a net is cut only at a sink's
       pin access below Via3, and new Metal1 to Metal3 wiring joins a point
       of the net on those layers.
     - the ECO configuration's frozen check, with the base layers and every
       layer from Via3 up held; the ECO record's list of changed layers
   * - S2
     - The strips block Metal1 to Metal4, so ECO wiring cannot cross them. A
       regular grid of spare groups leaves the middle of a two-macro outer
       channel more than 150 um from any group, and a wrapper register there
       has no spare within reach.
     - medium
     - Reach is measured as a route around the strips. Groups stand inside
       each outer channel, at least one beside each macro, as well as over
       the logic band, and the ECO chooses spares by routed distance.
     - ``make spare-reach`` (largest routed distance from a logic cell to a
       group) and ``make spare-reach-fails``; the spare cells record and its
       picture
   * - S3
     - With IRQ_LOW set and nothing pending, the chip drives ``irq`` high. A
       second device on a wired active-low line pulls it low, the two
       drivers fight and that device's interrupt is lost. No metal change
       can add an enable to the output pad.
     - medium
     - None in the pad ring, which stays that of release 2.0. The interface
       chapter states that ``irq`` is push-pull, that an active-low board
       gives it a line of its own, and that the line reads as asserted from
       the assertion of ``rst_n``.
     - the interface chapter; bench run ``irq_polarity``, which checks
       ``irq`` during and right after reset in both polarities
   * - S4
     - A spare flop with a tied clock must be joined to a clock net by the
       ECO. Under the CONTROL gate a 150 um stub doubles the gate's load,
       delays every flop of the bank and costs hold at the fast corner.
     - low
     - The spare flops' clock pins are on the nearest ``core_clk`` leaf in
       the base, so the tree builder balances them, and IRQ_LOW is written
       on the ungated clock with its own hold multiplexer. The ECO does not
       touch the clock tree.
     - the ECO configuration's frozen check of the clock tree, and its
       timing in every mode at every corner
   * - T1
     - ``fmt_clk`` is ``div2_clk`` itself and reaches its pin about 5.4 ns
       after the ``div2_clk`` edge at the slow corner. Ready, valid 6.5 ns
       after that, reaches its capture register after the next ``div2_clk``
       edge at 12.121 ns, so a drop of ready can be sampled while it
       changes.
     - high
     - The byte bus registers, the ready capture register among them, are
       clocked late as one group through a delay cell on branches of the
       ``div2_clk`` tree of their own, beside the leaf of the ``fmt_clk``
       pad. A delay on the capture register alone, as the SRAM wrappers
       have, would break sign-off's bound on the spread of one clock's port
       registers. Ready reaches the staging logic through a ``core_clk``
       register, which adds one byte after a drop, still within the
       interface's limit.
     - sign-off setup and hold of ``fmt_ready`` in func and bist at every
       corner with propagated clocks, and port skew; bench run ``ready``
       and the streamer's unit testbench (bytes after a drop)
   * - T2
     - Placement times with ideal clocks, so the generated clock at the
       ``fmt_clk`` port carries no net or pad delay there, and a fallback
       chosen from placed timing would not fire. A register still clocked
       every byte period would also sample at the skipped edge.
     - medium
     - The late byte bus clock is built with the clock trees from the
       start, and the forwarded-clock ports are judged after the trees with
       propagated clocks.
     - the closure record of release 3.0, with the ``fmt_ready`` path after
       the clock trees and routed
   * - T3
     - A false path on every scan input hop in func and bist would also
       cover the hop into the falling-edge ``spi_miso`` register, which is
       on ``spi_clk`` there and is timed within the 12.5 ns ``afe_clk``
       period, not the core period, so the written reason would be false
       for it.
     - low
     - Only the hops into a chain head on ``core_clk`` get an exception,
       each found from its pad in the constraints, in func and bist. It is
       a bound of one ``afe_clk`` period rather than a false path, because
       sign-off's crossing check counts a false path on an ``afe_clk`` to
       ``core_clk`` path as an unbounded crossing. The hop into
       ``spi_miso`` stays timed, and shift times all four.
     - sign-off timing and exceptions checks with their record of what
       each exception covers; shift timing of all four hops
