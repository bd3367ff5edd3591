Release 3.2
===========

Release 3.2 is the layout of release 3.1 with simulations of the routed
netlist with cell and wire delays, every timing-check violation of them
classed by its cause, and a bound on the time from the fall of ``rst_n`` to
every output at its reset value. No RTL, constraint or layout change was
made, so the GDS is that of release 3.1.

Release run
-----------

Release 3.2 is commit ``e567196``, tagged ``v3.2``. The release run was a
plain ``make signoff`` from a clean clone of that commit beside the locked
files, with an empty build folder. It built the chip, ran the project's
own checks and their planted faults and the two sign-off runs side by side,
which ended 90 minutes after the start::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 4447 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4167 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird-137 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

The delayed simulations, their planted faults and the scan simulations
then passed, with the tables below. The estimates beside them stopped:
their make and that of the delayed simulations, side by side, both
rewrote the stamp of the scan stage (``build/scan/inputs.sha256``), and
one found its new copy gone. So ``make signoff`` of the release commit
ended in an error after every check had run but the fill and glitch
estimates. ``19fbbd0`` runs the estimates and the delayed simulations in
one make (``make signoff-after``), which then ran on the release run's
build and passed, with the fill table (+0.113, +0.113, +0.117 and +1.452 ns at
165 MHz; +1.329 three times and +1.452 at 137.5 MHz) and the glitch table
(4.01 mW, 35.12 mW with sign-off's core power) of release 3.1. A whole
``make signoff`` of ``19fbbd0`` has
not been run.

The GDS equals that of releases 3.0 and 3.1 byte for byte, and the slack
table equals release 3.1's. The delayed simulation tables, the violation
table and the reset delays below equal those of the development runs on the
same layout and of the first release run, line for line.
``runs/delayed_violations.tsv`` is the violation table of the release run,
written by ``flow/delayed_table.py``.

Simulations
-----------

``flow/delayed_sdf.tcl`` writes the netlist and SDF of one corner in a timer
session that loads that corner alone: slow (1.08 V, 125 C, sign-off's
maximum-RC SPEF) and fast (1.32 V, -40 C, minimum RC). The SRAM macros are
timed at their pins from the kit's Liberty views of the same corner (the
fast view is characterised at -55 C), with the project's macro models for
their function. The typical SDF of the glitch estimate is unchanged. Every
delayed run fails unless the simulator applies every cell (33,771), cell arc
(130,644) and timing check (87,337) of its SDF and every wire delay but the
18 that end on output ports (86,500 of 86,518).

The cell models are a run-time copy of the kit's (``flow/scan_mux_checks.py``)
in which the scan flops check D while SCE is low and SCD while SCE is high.
The kit's models check both inputs whatever the multiplexer selects, and a
chain joins flops of different clocks, so in functional runs a flop reported
the changes of its neighbour on the chain. Timing checks report and leave
their notifiers at rest, so a violation does not turn a register to X; each
run is judged on its outputs.

Each bench run goes with the SDF of the slow corner at 6.061 ns and at
7.273 ns and with that of the fast corner at 6.061 ns, beside the same run
without delays at the same period. The fast corner is run at 165 MHz only:
its hold margins do not depend on the period, and its setup margins are
larger at the longer one. ``tb/delay_monitor.sv`` runs beside the bench. It
writes the byte bus and servo link as the bench strobes them, ``spi_miso``
where the host reads it and each change of ``irq``, ``bist_done`` and
``bist_fail`` with its time, and checks every output at its reset value
16 ns after each fall of ``rst_n``. ``flow/delayed_table.py`` judges a run:

- the bytes must come in the same order with the same values, each within
  4 ``fmt_clk`` edges of its place without delays, and the static outputs
  must take the same values, each change within two core periods;
- a servo frame or an SPI read may carry other counts once a crossing has
  resolved a cycle apart, which the bench's own checkers judge, so such a
  difference is a note where the bench passes;
- the bench may print no error but its own check of the outputs 1 ns after
  ``rst_n`` falls, which holds only without delays and which the monitor
  replaces;
- every violation must be the first stage of a synchronizer named in the
  crossing list (its data driven, through buffers only, by a listed source),
  or a check while ``rst_n`` is low (a register being cleared, or a macro
  within the 16 ns of the fall, or at power-up).

A run whose first bench error is a listed finding of the bench, or is the
first error of its run without delays too, is listed with it and not passed.
The script fails on anything else. It is seen to fail on a run whose SDF has
the leaf buffer ``clkbuf_leaf_59__00298_`` 2.5 ns slower (22 violations
outside the classes in ``bist_fault``) and on a trace with one byte bus
strobe changed (``make delayed-sim-fails``).

Runs
----

Times are those of one simulator thread, with eleven or twelve runs side by
side; the runs without delays took 3 to 60 s each. Violations are counted as
synchronizer, in reset and other.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow, 165 MHz
     - Slow, 137.5 MHz
     - Fast, 165 MHz
     - Outcome
   * - ``workload``
     - 2,435 / 103 / 0, 894 s
     - 2,052 / 145 / 0, 874 s
     - 838 / 1 / 0, 736 s
     - pass
   * - ``bist``
     - 2,038 / 105 / 0, 520 s
     - 1,804 / 164 / 0, 531 s
     - 702 / 87 / 0, 515 s
     - pass at 137.5 MHz; at 165 MHz one wrong byte, alike without delays
       (detector finding)
   * - ``resets``
     - 1,767 / 120 / 0, 548 s
     - 1,499 / 176 / 0, 483 s
     - 610 / 1 / 0, 488 s
     - pass
   * - ``head_switch``
     - 1,657 / 103 / 0, 678 s
     - 1,387 / 145 / 0, 651 s
     - 571 / 1 / 0, 588 s
     - pass
   * - ``disable``
     - 1,532 / 103 / 0, 494 s
     - 1,301 / 145 / 0, 428 s
     - 528 / 1 / 0, 453 s
     - pass
   * - ``spi``
     - 1,134 / 103 / 0, 243 s
     - 962 / 145 / 0, 164 s
     - 391 / 1 / 0, 174 s
     - pass
   * - ``parity`` then ``ready``
     - 2,266 / 133 / 0, 831 s
     - 1,984 / 176 / 0, 767 s
     - 779 / 1 / 0, 567 s
     - pass
   * - ``scramble``
     - 601 / 103 / 0, 208 s
     - 525 / 145 / 0, 168 s
     - 207 / 1 / 0, 141 s
     - pass
   * - ``equalizer``
     - 1,215 / 103 / 0, 439 s
     - 1,039 / 145 / 0, 420 s
     - 419 / 1 / 0, 350 s
     - pass
   * - ``test_mode`` then ``irq_polarity``
     - 580 / 114 / 0, 74 s
     - 511 / 147 / 0, 98 s
     - 200 / 4 / 0, 73 s
     - bench finding: at slow no servo clock edge leaves the chip in test
       mode; at fast ``irq`` timed at its pin
   * - ``test_mode`` alone at 40 ns
     - 0 / 0 / 0, 12 s
     -
     - 0 / 0 / 0, 13 s
     - pass
   * - ``bist_fault``
     - 209 / 103 / 0, 57 s
     - 205 / 145 / 0, 64 s
     - 73 / 1 / 0, 54 s
     - pass
   * - ``pilot_frame``
     - 283 / 103 / 0, 182 s
     - 362 / 175 / 0, 192 s
     - 97 / 1 / 0, 155 s
     - bench finding: ``irq`` and ``servo_frame`` timed at their pins

The passing runs compared 8,992 to 190,374 strobes and static output changes each. Two of them left a
note: in ``resets`` at slow, 165 MHz, a servo frame after the second reset
carries other counts, and in ``spi`` at slow, 137.5 MHz, the run is 6
``fmt_clk`` edges longer, both after a crossing resolved a cycle apart. The
static outputs changed up to 7.26 ns off their times without delays at the
slow corner and 3.19 ns at the fast corner.

Violations by class
-------------------

Counts over the twelve runs of each column. ``runs/delayed_violations.tsv``
lists every one by run, instance, check, the clocks of its data and of its
pin, count and class; the run names the corner and grade.

.. list-table::
   :header-rows: 1

   * - Class
     - Slow, 165 MHz
     - Slow, 137.5 MHz
     - Fast, 165 MHz
   * - first stage behind the Gray write pointer of channel A (afe_clk into
       core_clk)
     - 7,914
     - 6,848
     - 2,706
   * - first stage behind the Gray write pointer of channel B
     - 7,801
     - 6,782
     - 2,707
   * - first stage behind the SPI request toggle (spi_clk into core_clk)
     - 2
     - 1
     - 2
   * - register checks while ``rst_n`` is low
     - 1,241
     - 1,655
     - 16
   * - macro checks at power-up
     - 43
     - 193
     - 13
   * - macro checks within 16 ns of a later fall of ``rst_n``
     - 12
     - 5
     - 72
   * - other
     - 0
     - 0
     - 0

All are setup checks but 111 hold checks at slow, 137.5 MHz and 10 at fast,
all of them macro checks in reset. No recovery, removal or width check
fired, so the reset synchronizers were always released clear of their
clocks. The register checks in reset come at the first clock edges after
power-up and after each fall of ``rst_n``, where the data settle from X or
from registers already cleared, while the register itself is being cleared.
A macro has no reset: its inputs change as the assertion reaches the
registers that drive them, so a write in that cycle can be lost. The
interface chapter now says so; no half, mark or self-test result outlives a
reset, so nothing reads such a word.

The 52 warnings of release 3.1
------------------------------

The glitch estimate's typical run reported 1,562 violations, 178 of them in
its window (349,250 to 400,450 ns), and 52 of these were not at a first
synchronizer stage. ``make violation-waves`` runs it again with the kit's
models and with the project's, dumping one victim of each kind beside the
flop that drives its scan input. With the project's models the run has 701
violations, 70 in the window, every one a first stage behind a Gray write
pointer.

.. list-table::
   :header-rows: 1

   * - Register
     - Window, kit's models
     - Window, project's
     - Scan input from
   * - ``u_channel_b.u_fifo.write_gray`` (afe_clk)
     - 17
     - 0
     - ``write_pointer_sync[0].stage[1]`` (core_clk)
   * - ``u_channel_a.u_fifo.entries`` (afe_clk)
     - 9
     - 0
     - ``write_pointer_sync[1].stage[1]`` (core_clk)
   * - ``u_channel_a.u_fifo.read_binary``, ``read_gray`` (core_clk)
     - 4
     - 0
     - ``entries`` (afe_clk)
   * - ``u_clocks.head_switch_last`` (afe_clk)
     - 2
     - 0
     - ``u_channel_b.u_pilot.product[9]`` (core_clk)
   * - ``u_servo.frame_a_difference[15]`` (core_clk)
     - 20
     - 0
     - the ``afe_b_sample[1]`` pad, through two delay cells
   * - first synchronizer stages
     - 126
     - 70
     -

In each kind the scan input changes about 0.2 ns before the victim's clock
edge, launched by the other clock, while SCE is 0 and D is steady, as in
this excerpt for ``write_gray[1]`` of channel B (times in ns from its edge
at 351,758.423 ns, setup limit 200 ps, short by 16 ps)::

    victim at the edge: CLK 1, D 1, Q 0, RESET_B 1, SCD 1, SCE 0
      -0.414  driver CLK = 1
      -0.185  driver Q = 1
      -0.184  victim SCD = 1
      +0.000  victim CLK = 1
      +0.209  victim Q = 1

The other kinds look alike: ``frame_a_difference[15]`` SCD at -0.168 ns
with SCE 0, ``entries[2][0]`` at -0.172 ns, ``read_binary[3]`` at -0.171 ns,
``head_switch_last`` at -0.210 ns. A first stage (``write_pointer_sync[0]``
of channel A at 350,521.332 ns) shows its D changing at -0.180 ns, 0.180 ns
after the Gray pointer flop's clock. The multiplexer does not pass SCD
while SCE is low, so these checks were of the models, not of the chip.

Reset bound
-----------

``flow/reset_bound.tcl`` reads the routed layout in OpenROAD with sign-off's
extracted wiring at one corner, the board load of 10 pF, sign-off's 5%
late derate and ``test_mode`` and ``scan_en`` low, and follows the paths
from ``rst_n`` falling through the registers' clear arcs.

.. list-table::
   :header-rows: 1

   * - Output
     - Slow (ns)
     - Fast (ns)
   * - ``fmt_valid``
     - 12.823
     - 5.130
   * - ``fmt_block_start``
     - 12.674
     - 5.054
   * - ``servo_frame``
     - 12.279
     - 4.857
   * - ``servo_data``
     - 12.053
     - 4.788
   * - ``bist_done``
     - 11.039
     - 4.422
   * - ``bist_fail``
     - 10.665
     - 4.244
   * - ``irq``
     - 10.443
     - 4.177
   * - ``spi_miso``
     - 8.224
     - 3.239
   * - latest register reset pin
     - 8.406
     - 3.445

The bound is 12.82 ns plus 25%, 16 ns, and the board must hold ``rst_n`` low
for at least as long. In the delayed runs every output reached its reset
value 11.945 ns after the fall at the latest at the slow corner (12.163 ns
in ``resets``) and 4.862 ns at the fast corner, and no run found an output
off its reset value at 16 ns. The bench's own check 1 ns after the fall
fails in every delayed run at power-up, where the outputs are still X, and
after a later fall where an output was high (in ``bist`` and ``resets``).

Scan shift with delays
----------------------

``make scan-delay`` loads a pattern into the four chains of the routed
netlist at 25 MHz, captures and unloads, with delays and without
(``tests/scan_delay/README.rst``). The tester lowers ``scan_en`` 40 ns after
the last shift edge, with the clock held low, and the capture pulse comes
40 ns later, half a core period wide.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations
     - Bits compared
     - Outcome
     - Seconds
   * - slow, 6.0605 ns pulse
     - 0
     - 9,392
     - pass
     - 82
   * - slow, 7.2725 ns pulse
     - 0
     - 9,392
     - pass
     - 72
   * - fast, 6.0605 ns pulse
     - 0
     - 9,392
     - pass
     - 74

A capture one core period after the last shift edge, with ``scan_en``
falling 1.5 ns after it, fails at the slow corner at both grades (``make
scan-delay-launch``): ``scan_en`` takes 1.0 to 6.2 ns to reach the scan
flops, so at ``u_buffer_b.u_track_0`` it falls 0.28 to 0.30 ns before the
launch clock there (four setup violations on SCE), and three ``read_data``
flops take the idle macro's X, which reaches 6 bits of chains 1 and 3. It
passes at the fast corner. The production test note now lowers ``scan_en``
in a cycle of its own.

Findings
--------

- **Viterbi detector.** The wrong byte of ``bist`` at 165 MHz (0x68 for 0x6c,
  byte 15 of block 13, track 4, head 0) is the same on the RTL in this
  simulator, on the netlist without delays and with delays at both corners.
  The detector decodes bit 1348 of the track as 0: a 29-bit alternating run
  follows it, longer than the 32-deep survivor memory can resolve, and
  alternating and constant sequences both give zero EPR4 output. The
  flip turns one valid code word into another, so no violation is flagged.
  The detector alone fed the noise-free levels decodes it wrong, and so
  does the bit-exact model. On 600 random 64-block tracks, 2 hold such an
  error at a depth of 32 and none at 40, about one bit in 7 million.
  Sign-off's simulator draws other random payloads and passes. This is the
  hazard of design review R3, reached by random payloads; the fix changes
  the specified detector and the layout and is not in release 3.2 (pending
  row ``viterbi_depth``).
- **Bench timing.** ``irq_polarity`` checks each change of ``irq`` at the
  pin against the core_clk edge that loads the register, and ``pilot_frame``
  checks ``servo_frame`` against the ``servo_clk`` edge at the pin, to the
  picosecond. With delays ``irq`` comes 1 to 3 ns later and ``servo_frame``
  1 to 2.5 ns after ``servo_clk``, within their bounds, and the bench, which
  places later writes by these times, then follows another path and stops
  at 20 errors.
- **Test mode at the core period.** ``test_mode`` strobes the servo link in
  test mode at 6.061 ns, where ``servo_clk`` is ``core_clk``. The output
  pads' delay into 10 pF at the slow corner is 4.10 ns rising and 3.91 ns
  falling, longer than the 3.03 ns half period, so the pads pass no edge;
  capture masks every output, and the constraints time none of this. At
  the tester's 40 ns the run passes at both corners.

Left out
--------

The simulator models no metastability: a first stage that misses its setup
takes either value at once, so a crossing resolves a cycle apart at most.
Crosstalk, on-chip variation and IR drop are not in the delays, which are
the corner's delays without sign-off's derate, and the macros are timed at
their pins only. One seed a run, as in sign-off's bench.

On the way
----------

- The first release run, of commit ``915f92f``, ended SIGNOFF OPEN at both
  grades with the record check passing (19 of 19), and its delayed
  simulations and scan simulations passed as above. ``make signoff`` then
  stopped in the estimates: run under the two jobs of the step that put
  them beside the delayed simulations, ``fill-timing-fails`` looked for the
  table that ``fill-timing`` had not yet written. ``e567196`` ran the
  estimates one after the other again, and they passed alone on that
  run's build (fill and glitch tables equal to release 3.1's), but its own
  release run then met the stamp race above.

- The first judging compared every strobe by its edge; crossings resolving
  a cycle apart shifted the byte bus by one edge and the servo counts, so
  the comparison became one of order and values with the offset bounded.
- The first monitor sampled ``irq``, ``bist_done`` and ``bist_fail`` at the
  ``fmt_clk`` edges, and their pads' different delays gave spurious
  differences; they are now compared as changes with their times.
- The OpenROAD timer follows clear arcs only when asked
  (``sta::set_preset_clr_arcs_enabled``); the router's timer found no path
  from ``rst_n`` to an output.
