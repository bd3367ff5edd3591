Release 3.4
===========

Release 3.4 is a new layout of the whole chip for one mend of the RTL, on
the floorplan, pad ring, pin order, memories and modes of release 3.3.

Mend
----

The delayed simulation of ``head_switch`` at the slow corner in release 3.3
sent head B's half of one track ahead of head A's (record "Release 3.3").
Both heads' markers fall on the same FIFO entry, but each channel's write
pointer crosses to ``core_clk`` through synchronizers of its own, and the
streamer queued each half in the cycle its handover arrived. With the
crossing's bound of one core period in the constraints, the two channels
can take an entry up to two core edges apart, in either order, and keep
that distance down to their handovers.

Head B's handover now passes two registers in the streamer before it takes
a queue entry, and in a cycle with both, head A's takes the entry first.
STREAMER_IDLE stays low while head B's half waits. The order rule then holds
for any distance of up to two cycles either way, and handovers of different
head switches are at least 4,096 cycles apart. The reference model already
queues head A first at one head switch, so it is unchanged.

The streamer's unit bench now expects the halves of one head switch head A
first whatever the order of the handovers, and raises head B's switch two
and one cycles before, in the same cycle as, and one and two cycles after
head A's, with ``fmt_ready`` running and held low, and head B alone on an
empty streamer. It checks ``idle`` in every core cycle.

.. list-table:: Streamer unit bench
   :header-rows: 1

   * - RTL
     - Verilator
     - the simulator
   * - mended
     - 672,278 passed, 0 failed
     - 672,770 passed, 0 failed
   * - planted fault ``arrival_order`` (the streamer before the mend)
     - 40,540 failed, 20 releases out of order, all at head B two or one
       cycles ahead
     - not run
   * - planted fault ``idle_wait`` (idle without the wait)
     - 18 failed
     - not run

Two lines of the first planted fault::

    FAIL at 599839000: release of head 1 half 1, expected head 0 half 1
    FAIL at 568212000: byte 30465 is 40 start 1, expected 00 start 1

Layout
------

``make final`` on the new RTL took 6 min 26 s. Synthesis gives 27,781 cells
and 4,742 registers (four more). Sign-off's slack and electrical checks
alone (``--only slack,electrical``, 165 MHz) passed, and the fill estimate
on their worst paths stayed positive::

    mode      sign-off    loss  remains  endpoint
    func         0.357   0.335    0.022  u_core.u_buffer_a.u_track_1.bist_fail$_DFFE_PP0P_/D
    capture      0.153   0.036    0.116  u_core.u_spi.request_data[0]$_DFFE_PN0P_/D
    shift        1.063   0.233    0.830  spi_miso

.. list-table:: Sign-off slack at the slow corner and least hold (ns)
   :header-rows: 1

   * - Layout
     - func and bist
     - capture
     - shift
     - hold
   * - release 3.3
     - +0.399
     - +0.405
     - +1.519
     - +0.128
   * - release 3.4, 165 MHz
     - +0.357
     - +0.153
     - +1.063
     - +0.128
   * - release 3.4, 137.5 MHz
     - +1.569
     - +1.365
     - +1.063
     - +0.128

The four new flops moved the placement, and the worst paths with it. The
worst func path is now the self-test compare of one of head A's track
wrappers into its fail flag, which runs beside the macro where the fill
estimate takes 0.335 ns of it, and the worst capture path the SPI port's
bit counter into its request register. ``fmt_ready`` keeps +0.369 ns at
165 MHz and +2.793 ns at 137.5 MHz. The worst shift path is ``spi_miso``
at its output pin. The flow's own routed timing showed a ``path delay``
group at -0.45 ns, against sign-off's +0.568 ns for the same group, which
is the figure that counts.

Recording run
-------------

``make signoff-weaverbird`` and ``make signoff-weaverbird-137`` with
``SIGNOFF_FLAGS=--record`` on ``9fcb79a``, side by side in two checkouts of
that commit sharing one build folder, after ``make signoff-inputs``::

    OPEN  routing      5 of 6 items passed, 678 s
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  routing      5 of 6 items passed, 1556 s
    SIGNOFF OPEN weaverbird-137 (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The second checkout did not lie beside the locked files, so its lock check
did not apply. The routing item is the bond-pad count of release 3.3, still
counted at version 1.6d. Core power is 31.49 mW at 165 MHz and 28.22 mW at
137.5 MHz, IR drop 0.13% on each rail at 165 MHz, coverage 99.5% of lines
and 99.2% of branches, mutants 28 of 30 and 20 of 20.

The project's checks on that build: top layer 0 signal wires above Metal5
and 42 bond-pad pins, clock offset 1.298 ns slow and 0.557 ns fast, scan
shift through chains of 1,185, 1,186, 1,185 and 1,186 flops, four-state,
pad list, spare reach 140.0 um, shift exception, each with its planted
fault.

Estimates and delayed simulations
---------------------------------

``make signoff-after`` on the same build passed in 15 min 36 s.

.. list-table:: Estimates (flow's and project's, not sign-off)
   :header-rows: 1

   * - Estimate
     - 165 MHz
     - 137.5 MHz
   * - fill: slack left, func and bist
     - +0.022 ns (loss 0.335)
     - +1.234 ns
   * - fill: capture
     - +0.116 ns (loss 0.036)
     - +1.328 ns
   * - fill: shift
     - +0.830 ns (loss 0.233)
     - +0.830 ns
   * - glitch power over one pilot window, typical corner
     - 4.26 mW (core 31.49 + 4.26 = 35.74 mW, goal 36.0)
     - not estimated
   * - delayed scan shift and capture
     - 9,488 bits equal at slow and fast, 0 violations
     - 9,488 bits equal at slow

Every violation of the 38 delayed runs is a synchronizer first stage or a
check while ``rst_n`` is low (slow 165 MHz 15,740 and 1,083, slow 137.5 MHz
13,506 and 1,291, fast 165 MHz 5,486 and 45). ``head_switch`` passes at all
three, and so does every run but the bench findings of release 3.2
(``test_mode`` and ``pilot_frame``). The timer's slowest output after the
fall of ``rst_n`` is ``servo_data`` at 13.395 ns (slow, 10 pF), and the runs
saw 12.49 to 12.71 ns.

The planted fault of the delayed simulations slows one leaf buffer of the
``core_clk`` tree that clocks channel A's FIFO outputs. The buffer named for
release 3.3 clocks streamer registers in this layout, so the leaf that
clocks ``out_valid`` and ``out_marker`` was taken
(``clkbuf_leaf_93__00298_``). The table failed on it as it must::

    FAIL: slow-165/bist_fault: 14 violations outside the explained classes

Release run
-----------

Release 3.4 is commit ``ab17185``. The release run was a plain ``make
signoff`` from a clean clone of that commit beside the locked files, with
an empty build folder, and it ended without error after 56 min 31 s::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird-137 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    delayed simulations: 38 runs, every violation explained, 6 bench findings listed

Its final DEF and GDS equal those of the recording run byte for byte, and
every figure above, from the project's checks to the glitch estimate and
the delayed runs, came out the same. The routing item still counts the 42
bond-pad pins (``fail top_layer: 42 nets above Metal5``), at version 1.6d.
CI (``.ci/run`` from a fresh clone with an empty home folder) passed at
``ab17185`` in 486 s.

Not run or not checked
----------------------

The hand-off views were not written for this layout (``make handoff``).
The mend is tested by the streamer's unit bench, because the locked chip
bench takes no new runs, and no simulation models a synchronizer that
resolves late, so the two-cycle bound rests on the crossing's constraint
and the argument above. The planted faults of the unit bench were run with
Verilator only.
