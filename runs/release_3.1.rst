Release 3.1
===========

Release 3.1 is the layout of release 3.0, signed off at both grades of the
part: 165 MHz as ``weaverbird`` and 137.5 MHz as ``weaverbird-137``. The two
configurations share ``signoff/common.toml`` and differ in the locked limits,
the design file (``design-137.json``, generated from ``design.json``) and the
core period that the constraints read from ``CORE_PERIOD`` (6.0605 and
7.2725 ns). The RTL, floorplan, layout and flow settings are those of
release 3.0. After the constraints took the period from ``CORE_PERIOD``,
``make final`` rebuilt the synthesized netlist, the DEF and the GDS byte for
byte equal to those of the release 3.0 run.

Release run
-----------

Release 3.1 is commit ``851cf02``, tagged ``v3.1``. The release run was a
plain ``make signoff`` from a clean clone of that commit beside the locked
files, with an empty build folder and without ``--record``, so the record
check judged the figures committed in ``runs/signoff.csv``. It built the
chip, ran the project's own checks and their planted faults, the two
sign-off runs side by side, the slack table, the fill estimate at both
grades and the glitch estimate, in 120 minutes::

    PASS  drc          3 of 3 items passed, 5135 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3870 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird-137 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The GDS equals that of release 3.0 byte for byte, and every slack, power
and drop figure below, the fill table and the glitch table equal the
recording run's and the first build's. The lock check passed in
both (3 of 3). With CI beside it, the 165 MHz bench took 60 s for its twelve
runs, over the bench's 40 s aim, which sign-off notes without failing.

Recording run
-------------

The figures of ``runs/signoff.csv`` come from one whole run of each
configuration on commit ``849ef84``, with ``--record``. ``make
signoff-inputs`` built the chip and ran the project's own checks (clock
offset, scan shift, four-state, pad list, spare reach, the shift exception,
the design file of the 137.5 MHz grade and their planted faults). The two
sign-off runs then went side by side on the one build, each at ``-j 7``,
the 137.5 MHz one from a second checkout of the same commit so that each
wrote its own copy of ``runs/signoff.csv``. Its 17 rows were then added to
the file. Both ran in 68 minutes::

    PASS  drc          3 of 3 items passed, 4047 s
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 3818 s
    SIGNOFF OPEN weaverbird-137 (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The open item of both is the routing check's count of the 42 signal pads'
bond pads on TopMetal2 as nets above Metal5, retried at signoff 1.6d. The
lock check passed in both (3 of 3).

Slack at both grades
--------------------

.. list-table:: Worst slack in ns, 165 MHz and 137.5 MHz (``make slack-table``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 165 MHz
     - Setup 137.5 MHz
     - Hold 165 MHz
     - Hold 137.5 MHz
   * - func, bist
     - slow
     - +0.227
     - +1.545
     - +0.387
     - +0.387
   * - func, bist
     - typ
     - +2.199
     - +3.721
     - +0.231
     - +0.231
   * - func, bist
     - fast
     - +3.142
     - +4.857
     - +0.127
     - +0.127
   * - capture
     - slow
     - +0.333
     - +1.545
     - +0.387
     - +0.387
   * - capture
     - typ
     - +1.719
     - +2.325
     - +0.231
     - +0.231
   * - capture
     - fast
     - +2.109
     - +2.715
     - +0.127
     - +0.127
   * - shift
     - slow
     - +1.673
     - +1.673
     - +0.333
     - +0.333
   * - shift
     - typ
     - +4.728
     - +4.728
     - +0.231
     - +0.231
   * - shift
     - fast
     - +6.294
     - +6.294
     - +0.127
     - +0.127

The core period differs by 1.212 ns. Bounds that follow it gain that much:
the equalizer's last tree stage (+0.333 to +1.545 ns), reset recovery into
the track buffer marks (+0.579 to +1.791) and the ``irq`` output (+0.611 to
+1.823). ``fmt_ready`` is caught on the next ``div2_clk`` edge, two core
periods after launch, so it gains 2.424 ns (+0.227 to +2.651) and is no
longer the worst path of func and bist at 137.5 MHz. The equalizer stage
is, as in capture. At the typical and fast corners func gains more than
1.212 ns, because its worst path there at 165 MHz is ``fmt_ready``, and
another path binds at 137.5 MHz. Shift, hold, port skew, the clock slew and the electrical
items give the same figures at both grades, and the SRAM clock offset is
that of the layout (1.255 ns slow, 0.543 ns fast). The port skew bound of
``div4_clk`` follows its period (0.727 and 0.873 ns), with 0.000004 ns
measured at both. The static drop follows the workload's power: 0.133% at
165 MHz and 0.117% at 137.5 MHz.

Power
-----

.. list-table:: Power on the workload (sign-off power check; ``make power-groups``)
   :header-rows: 1

   * - Class (mW)
     - 165 MHz
     - 137.5 MHz
   * - flops
     - 16.07
     - 14.46
   * - clock tree
     - 9.29
     - 8.02
   * - logic
     - 4.10
     - 3.97
   * - macros
     - 0.67
     - 0.59
   * - spares
     - 0.49
     - 0.41
   * - clock gates and delay chains
     - 0.48
     - 0.40
   * - core (goal at most 36.0)
     - 31.11
     - 27.85
   * - with the pads
     - 54.95
     - 48.38

Core power falls by 10%, not by the 17% of the clock. The samples arrive
on ``afe_clk`` at 80 MHz at both grades, so the datapath's logic switches
at the same rate (4.10 and 3.97 mW), and only the clock tree and the
flops' clock pins scale with ``core_clk``.

Glitch estimate
---------------

Sign-off's power reads the activity of a simulation without cell delays,
so glitches are not counted. ``make glitch-power`` simulates the workload
run (``+test=workload +seed=1 +period_ns=6.061``) on the routed netlist three
times and records the activity of every net over one pilot window of both
heads, 349,250 to 400,450 ns (51.2 us, 4,096 samples a head, 8,446 core
cycles), in which both heads read and the streamer drains the first track:

- (a) with the cell and wire delays of an SDF written at the typical corner
  (1.20 V, 25 C) from the layout and sign-off's typical parasitics. Every
  cell, cell arc and timing check of the SDF was annotated, and every wire
  delay but the 18 that end on output ports.
- (b) the same netlist and window without delays.
- the RTL, whose outputs in the window (33,019 byte bus, 16,510 servo and
  504 SPI edges) equal those of (a) and (b).

Run (a) does not end with BENCH PASS. The bench checks the outputs 1 ns
after ``rst_n`` falls, and with delays the reset reaches the pads later, so
run (a) prints exactly one error (``outputs after rst_n fell``). The table
allows that one line and fails on any other, and the chip's outputs in the
window are compared with those of (b) and the RTL instead. Runs (b) and RTL
have no error.

Power of each activity comes from OpenSTA in OpenROAD at the typical corner
with the same parasitics, grouped by the units of ``make power-groups``.
The simulator's activity is kept by net, so each pin takes the activity of
its net, and the step fails if any connected pin is left without one. As in
sign-off's power check, the step reads copies of the SRAM Liberty views whose
read data arc is combinational, because the timer sets no activity on a net
that a macro drives through a clocked arc. The router's timer gave each scan
flop about half the clock pin power on the same activity (3.36 against
6.95 uW), so it is not used for this step.

.. list-table:: Glitch estimate at 165 MHz, mW (the project's estimate, not sign-off)
   :header-rows: 1

   * - Group
     - (a) delays
     - (b) none
     - (a) - (b)
   * - equalizer
     - 8.982
     - 7.786
     - 1.195
   * - pilot demodulator
     - 1.371
     - 0.986
     - 0.385
   * - Viterbi detector
     - 8.105
     - 6.015
     - 2.090
   * - track buffers and streamer
     - 4.245
     - 4.169
     - 0.076
   * - clock tree
     - 10.009
     - 10.012
     - -0.003
   * - the rest
     - 4.430
     - 4.162
     - 0.268
   * - core
     - 37.141
     - 33.130
     - 4.011

With delays the nets made 41,304,338 transitions in the window against
30,471,278 without (1.36 times). Sign-off's core power of 31.11 mW plus the
4.01 mW of glitches gives 35.12 mW against the goal of 36.0 mW, 0.88 mW to
spare. The window is busier than the whole workload, whose average sign-off
takes (33.13 mW without delays in the window against 31.11 mW), so the
difference is taken as it is rather than scaled.

The simulation leaves out the SRAM macros' inside, which are behavioural
models timed at their pins (290 nets, mostly read data, carry about 0.5 us of
unknown value in the window, the same in both runs), crosstalk (coupling is
grounded in the SPEF), the metal fill, IR drop on the delays and variation.
Delays are inertial, so pulses narrower than a cell's delay are dropped. It
covers one window of one workload, which is busier than the average. It reported 1,562 timing check
violations over the whole run, 178 of them in the window, as warnings that
did not change any value. Most are at the first stage of the FIFO write
pointer synchronizers, where asynchronous data is expected. The rest, setup
checks at the FIFO's write pointer, entries and read pointer,
``head_switch_last`` and the servo's ``frame_a_difference[15]`` (52 in the
window), are not explained here and are listed open. The checks only warn
and never make a value unknown, so metastability is not modelled, and the
chip's outputs in the window are still equal to the RTL's.

The script is seen to fail on run (b) given as run (a) ("the simulator
reported no SDF annotation", "no more transitions than run (b)") and on a
window of half a pilot window ("2048 samples a head, fewer than 4096")
(``make glitch-power-fails``).

Bench at 137.5 MHz
------------------

Sign-off's bench of ``weaverbird-137`` runs all twelve runs at
``+period_ns=7.273``: drain 2.000 cycles a byte, servo latency 16.92 cycles
(15.27 at 165 MHz; at most 26), self-test 5,140 cycles. Its twelve runs took
40 s together, at the bench's own time aim, which sign-off notes. This
replaces ``make workload-137`` of release 3.0, which ran the workload alone
outside sign-off.

Fill estimate
-------------

``make fill-timing`` takes each mode's worst setup path of each grade's
sign-off run and times it again in the flow's timer with the GDS's fill
grounded. It is the flow's estimate, not sign-off.

.. list-table:: Fill estimate, ns
   :header-rows: 1

   * - Grade
     - Mode
     - Sign-off
     - Loss
     - Remains
     - Endpoint
   * - 165 MHz
     - func, bist
     - 0.227
     - 0.114
     - +0.113
     - ``u_core.u_streamer.ready_q``
   * - 165 MHz
     - capture
     - 0.333
     - 0.216
     - +0.117
     - ``u_core.u_channel_a.u_equalizer.out_sample[6]``
   * - 165 MHz
     - shift
     - 1.673
     - 0.221
     - +1.452
     - ``spi_miso``
   * - 137.5 MHz
     - func, bist, capture
     - 1.545
     - 0.216
     - +1.329
     - ``u_core.u_channel_a.u_equalizer.out_sample[6]``
   * - 137.5 MHz
     - shift
     - 1.673
     - 0.221
     - +1.452
     - ``spi_miso``

Hand-off views
--------------

``make handoff`` at ``849ef84`` wrote the netlist, LEF, SPEF and both
Liberty views byte for byte equal to those of release 3.0, and
``weaverbird.sdc`` equal to release 3.0's. ``weaverbird-137.sdc`` (11,716
bytes) differs from it only in the core period and the six delay bounds that
follow it.

Failed on the way
-----------------

No check of either configuration failed, and no RTL, floorplan, layout or
flow setting was changed. Two of the glitch estimate's own checks failed
while it was written. The annotation check failed while 42 wire delays to
the bond pads found no place in the simulated netlist, so the bond pads are
left out of both the netlist and the SDF. The power step's check failed with
580 pins without activity, all on the SRAM read data nets, which led to the
Liberty copies above.

Not checked
-----------

The fill estimate covers each mode's worst path alone and uses the flow's
extraction, which reads the forwarded-clock paths about 3.2 ns worse than
sign-off, so only its differences are used. The 18 RTL comparison points
that rest on random cycles are the same at both grades.
