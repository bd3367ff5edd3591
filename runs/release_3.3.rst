Release 3.3
===========

Release 3.3 is a new layout of the whole chip for two mends of the RTL and a
check that stands in for sign-off's routing layer item on the routed
layout. The floorplan, pad ring, pin order, memories and modes are those of
release 3.2.

Mends
-----

The Viterbi detector emitted the oldest survivor bit of state 0. The
recorded path of an alternating run and its inverse both give zero EPR4
output, and state 0 lies on neither, so its survivor could follow the
inverse for as long as the run lasted, and bits more than 31 samples back
left the detector inverted. It now emits the oldest bit of the state with
the least path metric, chosen in a pipeline stage after the decisions, with
every survivor 32 bits deep. The detector's unit bench drives alternating
runs of 30 to 34 and 40 to 90 code bits. It fails on the old detector with
143 to 176 run bits wrong a run (10 to 20 of the 32 runs wrong), and on the
planted fault ``viterbi_tb.state_zero``, and passes in both simulators.

A disable froze the equalizer, detector and framer with their samples,
gates and markers, because the pipeline clear came from soft reset alone.
A head switch marker held at a stop left the detector after the enable and
took a half in mid-track. The stages are now cleared in the first cycle
after the channel stops. The new ``read_channel`` unit bench (14 and 6
taps) drives a stop 10 samples into a track with an enable in mid-track and
four whole blocks after it, and the stop on every sample 0 to 40 after a
head switch. On the old writer it fails 36 checks, among them one
``writer_switch`` and four blocks counted good after the enable, and the
planted fault ``read_channel_tb.stop_clear`` fails the same way.

The check that stood in for the routing item counted wires above Metal5 in
the placed design, before any routing. ``make top-layer`` now reads the
final layout, and ``make top-layer-fails`` shows it failing on a copy with
one Metal5 segment raised to TopMetal1::

    FAIL: 2 wire points or vias above Metal5: {_00294_ (2)}

On the release 3.2 layout it found 0 of 1,146,464 wire points and vias of
the signal and clock nets above Metal5, and the 42 port pins above Metal5
each on the bond pad of its own pad.

Closure
-------

The first layout of the new RTL, with the flow of release 3.2, missed
capture setup in sign-off's slack check (``--only slack,electrical``)::

    fail setup/capture/slow_1p08V_125C: -0.11831 ns (at least 0),
      u_core.u_channel_b.u_fifo.write_binary[2]$_DFF_PP0_/Q to
      u_core.u_channel_b.u_fifo.entries[3][5]$_DFFE_PP0P_/D; 3 of 9506 endpoints miss

The path ran through six delay cells, 3.3 ns, ahead of the FIFO entry's
data pin. The test hold repair had put them there: before that stage the
pin had 0.27 ns of hold in shift at the slow corner, after it 3.06 ns, and
sign-off read 1.54 ns at the fast corner in every mode. The repair timed
setup at the 40 ns shift period, so nothing held the padding back, and the
functional repair times that domain at the 12.5 ns ``afe_clk`` period.
Capture times the same paths at the core period, and no stage repaired it.

A stage that repairs setup with the capture constraints after the test
hold repair (``capture_repair``) left the path at +0.043 ns, the delay
cells still in place. The test hold repair then read the shift constraints
at the core period, which changes no hold bound, so its padding keeps the
setup that capture needs.

.. list-table:: Sign-off slack, worst setup at the slow corner and least hold (ns)
   :header-rows: 1

   * - Layout
     - Setup
     - Capture setup
     - Hold
   * - release 3.2
     - +0.227 (func)
     - +0.333
     - +0.127
   * - new RTL, release 3.2 flow
     - -0.118 (capture)
     - -0.118
     - +0.128
   * - with capture_repair
     - +0.043 (capture)
     - +0.043
     - +0.128
   * - and test hold at the core period
     - +0.399 (func)
     - +0.405
     - +0.128

The last row is also the release run's layout. The commit that made these
two changes gave func +0.514 and shift +6.708 ns for it, read from the
first path of each mode's report, which lists one clock group after the
other. The check's own figures are +0.399 and +1.519.

The worst func path is ``fmt_ready`` into its capture register, as in
release 3.0, and the worst capture path the detector's new output stage
(``path_metric[5][0]`` to ``out_bit``, channel B), which at 137.5 MHz is
the worst path of func, bist and capture (+1.617 ns).

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` from clean checkouts of
``0520290``, the two grades side by side in two checkouts of that commit
sharing one build folder, so that each wrote its own rows of
``runs/signoff.csv``::

    OPEN  routing      5 of 6 items passed, 1128 s
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN weaverbird-137 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Its ``make signoff-after`` stopped on the planted fault of the delayed scan
simulation, which grepped for the cell count of the release 3.2 netlist.

Release run
-----------

Release 3.3 is commit ``5b4c11d``. The release run was a plain ``make
signoff`` from a clean clone of that commit beside the locked files, with
an empty build folder. The sign-off runs ended 43 minutes after the start::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird-137 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The project's checks passed before them (top layer, clock offset 1.179 ns
slow and 0.507 ns fast, scan shift, four-state, pad list, spare reach
138.0 um, shift exception, each with its planted fault). After them the fill
estimate, the glitch estimate, the delayed scan simulation and the planted
faults of all three passed, and ``make signoff`` ended in an error on the
delayed simulations.

.. list-table:: Estimates of the release run (flow's and project's, not sign-off)
   :header-rows: 1

   * - Estimate
     - 165 MHz
     - 137.5 MHz
   * - fill: slack left, func and bist
     - +0.306 ns (loss 0.093)
     - +1.607 ns (loss 0.009)
   * - fill: capture
     - +0.395 ns (loss 0.009)
     - +1.607 ns
   * - fill: shift
     - +1.237 ns (loss 0.282)
     - +1.237 ns
   * - glitch power over one pilot window, typical corner
     - 4.36 mW (core 31.57 + 4.36 = 35.93 mW, goal 36.0)
     - not estimated
   * - delayed scan shift and capture
     - 9,480 bits equal at slow and fast, 0 violations
     - 9,480 bits equal at slow

The glitch estimate rose from 4.01 mW, nearly all of it in the detector
(2.24 mW against 2.09) and the equalizer (1.31 against 1.20), and leaves
0.07 mW to the goal.

Delayed simulations
-------------------

Every violation of the 38 delayed runs is a synchronizer first stage or a
check while ``rst_n`` is low (slow 165 MHz 15,350 and 590, slow 137.5 MHz
13,421 and 1,152, fast 165 MHz 5,482 and 84), and none is outside the
classes. The timer's slowest output after the fall of ``rst_n`` is
``fmt_valid`` at 13.197 ns (slow, 10 pF), under the stated 16 ns, and the
runs saw 12.31 to 12.52 ns. ``bist`` at 165 MHz now passes at both corners.
``test_mode`` and ``pilot_frame`` are the bench findings of release 3.2.

One run failed. ``slow-165/head_switch`` sent head B's half of the track
after a head switch in mid-block at an ``afe_clk`` of 50 ns ahead of head
A's::

    ERROR 1012267.321 ns: byte 0 of block 0, head 0, track 5: c0, expected 80 (missing)
    FAIL: slow-165/head_switch: fmt epoch 1: first difference at edge 83483 1111000000 against edge 83483 1110000000

The same run with a monitor on the two track buffers' handover registers
showed where the order was lost. At each of the run's other head switches
the two handovers came on one edge, 61 ps apart. At this one head B's came
at 1012195.780 ns and head A's at 1012201.903 ns, a core cycle later. The
streamer queues halves in the cycle in which their handovers arrive, and
each channel's marker crosses from ``afe_clk`` through its own FIFO, whose
write pointer synchronizers can resolve a cycle apart. The interface sends
head A first where both heads end on the same head switch, so this is a
fault of the design that the release 3.2 layout did not show by chance of
its delays. It is listed as the project's pending row ``halves_order``. A
mend changes the streamer and the layout, and was not made in this
release.

Not run or not checked
----------------------

The hand-off views were not written for this layout (``make handoff``).
The two mends are tested by unit benches, because the locked chip bench
takes no new runs. The ``read_channel`` bench accepts either outcome for a
stop 31 to 39 samples after a head switch, because the reference model
takes that head switch from a stop 34 samples in and the RTL from 35.
