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
