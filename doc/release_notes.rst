Release notes
=============

Release 3.4
-----------

Release 3.4 is a new layout of the whole chip for one mend of the RTL, on
the floorplan, pad ring, pin order, memories and modes of release 3.0. Each
channel's FIFO write pointer crosses to ``core_clk`` through synchronizers
of its own, so the two heads' handovers of one head switch can reach the
streamer up to two core cycles apart, and head B's half was sent first when
head B's came earlier. The streamer now queues head B's half two core
cycles after its handover, so head A's half of a head switch goes first in
every case, and STREAMER_IDLE stays low while head B's half waits. The chip
has four more flops, and its chains are 1,185 and 1,186 flops long, so a
scan pattern takes 1,188 tester cycles. The run record is "Release 3.4".

Release 3.3
-----------

Release 3.3 is a new layout of the whole chip for two mends of the RTL, on
the floorplan, pad ring, pin order, memories and modes of release 3.0. The
Viterbi detector emits the oldest bit of the survivor of the state with the
least path metric, a cycle after its decisions, instead of state 0's, so an
alternating run of any length is decoded correctly on a noise-free channel.
A channel's equalizer, detector and framer are cleared as it stops, so a
head switch marker or sample held in them no longer acts after the enable,
where it took a half in mid-track. The chip has 42 more flops, and its
chains are 1,184 and 1,185 flops long.

The test hold repair of the flow reads the shift constraints at the core
period, and a stage after it repairs setup with the capture constraints, so
that hold padding in test mode keeps capture's setup. The check that stands
in for sign-off's routing layer item reads the final layout, and an ECO's,
instead of the placed design. The delayed simulations found that head B's
half of a track can be sent ahead of head A's when the two channels' head
switch markers cross a core cycle apart, which stays open. The run record
is "Release 3.3".

Release 3.2
-----------

Release 3.2 is the layout of release 3.1 with simulations of the routed
netlist with delays and a bound on the reset of the outputs. The RTL,
constraints, floorplan and layout are unchanged, and so is the GDS.

Each of the twelve bench runs goes on the routed netlist with the cell and
wire delays of the slow corner at both grades' periods and of the fast
corner at 165 MHz, beside the same run without delays. The netlist and SDF
of each corner come from a timer session of that corner alone, with
sign-off's extracted wiring. The scan flop models check the data input that
the scan multiplexer selects. The kit's models check both inputs, and the
52 unexplained warnings of the glitch estimate's run were all scan inputs
driven by a neighbour on the chain from another clock, with scan enable low.
Every timing-check violation is now either the first stage of a listed
synchronizer or a check while ``rst_n`` is low, and the judging script fails
on any other. The scan shift simulation runs through every chain with
delays at both corners.

The interface and integration chapters state that every output is at its
reset value within 16 ns of the fall of ``rst_n`` (the timer's 12.8 ns at
the slow corner into 10 pF, plus 25%), that ``rst_n`` must stay low for at
least 16 ns, and that a word written to a memory in the cycle of the fall
can be lost. The production test note now lowers ``scan_en`` in a tester
cycle of its own, since a capture one core period after the last shift
fails at the slow corner, so a pattern takes 1,176 tester cycles.

The simulations found three things that stay open. The locked bench times
``irq`` and ``servo_frame`` at their pins against clock edges in the
``irq_polarity`` and ``pilot_frame`` runs, and strobes the servo link in
test mode at the core period, which the output pads do not pass at the slow
corner. The Viterbi detector misdecodes an alternating run longer than its
survivor memory, which random payloads reach about once in 7 million bits
(design review R3). The run record is "Release 3.2".

Release 3.1
-----------

Release 3.1 signs off the layout of release 3.0 at both grades of the part,
165 MHz (``weaverbird``) and 137.5 MHz (``weaverbird-137``), so that the
slower grade is judged by a run on the current design rather than by the
argument that 165 MHz covers it. The RTL, floorplan, layout and flow
settings are unchanged, and the GDS is byte for byte that of release 3.0.
The two configurations share ``signoff/common.toml``, and the constraints
take the core period from ``CORE_PERIOD``: 6.0605 ns and 7.2725 ns. The
bench of the 137.5 MHz grade runs at ``+period_ns=7.273``, from a design
file generated from ``design.json``, and replaces ``make workload-137``.
``make signoff`` runs both configurations, the slack table of both and the
fill estimate at each, and ``make handoff`` writes an SDC for each grade.
The project's own pending row on the logic cell count of release 3.0 is
gone: the rise is explained in the sizing record, and the size check passes.
The run record is "Release 3.1".

Release 3.0
-----------

Release 3.0 is commit ``078828e``. It is a 165 MHz grade of the chip, laid
out anew: the function of release 2.1 with the interrupt polarity folded
into the sources, the same pins, pad ring, outline, memories and modes, and
the core clock at 6.0605 ns in func, bist and capture. The locked testbench
is release 2.1's, with every run at ``+period_ns=6.061``, and the workload
also passes at 7.273 ns (``make workload-137``). The ECO configuration and
its patch left the tip; the spare cell stage and the metal-only ECO scripts
stay for the next change.

The layout needed no pipeline stage in the datapath: after the clock trees
the pilot demodulator, the equalizer and the Viterbi detector meet the new
period with margin, and synthesis's estimate, which missed by up to 1.2 ns,
was left to the layout. The ready capture register and the other byte bus
registers are clocked late as one group behind a delay cell on a root
buffer of their own, and ready reaches the streamer through a second
register, so one more byte may follow a drop of ``fmt_ready``. The scan
input hops into chain heads on ``core_clk`` are bounded by the ``afe_clk``
period in func and bist. Two repair stages work on the extracted routed
wiring, and each tied spare input has a tie cell of its own. The run records
are "Closure at 165 MHz" and "Release 3.0".

Release 2.1
-----------

Release 2.1 is commit ``79ff938``. It adds CONTROL bit 4 (IRQ_LOW), which
makes ``irq`` active low for boards with an active-low interrupt line, as a
metal-only ECO. The base is a new layout of release 2.0 with 71 groups of
spare cells added after placement and nothing else changed: the RTL, the
outline, the pad ring, the pin order, the chains and the four modes are
those of release 2.0, and the base signs off as ``weaverbird`` with every
release 2.0 target. The spares cost 1.05 mW of core power, nearly all of it
their flops' clock (core 27.0 mW against 25.9 mW). Every logic cell lies
within 138.0 um of a group along a route around the strips
(``make spare-reach``).

The change is the patch ``eco/irq_polarity.patch`` (RTL, the bench run
``irq_polarity`` and the interface chapter), which make applies to a copy of
the sources. The ECO maps the patched RTL's new logic onto four spare cells
(the IRQ_LOW flop, its hold multiplexer, the XOR into ``irq`` and the
CONTROL read-back multiplexer) and edits the wiring of the routed base
without routing any net again: cuts only at a sink's pin access below Via3,
new wiring on Metal1 to Metal3 joined to the nets' existing wiring, fill
again on those layers alone. The ECO chip signs off as ``weaverbird-eco``
with the base layers, the clock tree and every layer from Via3 up frozen,
no cell added, removed, moved or resized, and 16 nets rewired. IRQ_LOW
joins scan chain 1 (1,175 flops). The records are ``runs/spares.rst`` and
``runs/eco_2.1.rst``.

Release 2.0
-----------

Release 2.0 is commit ``bdb9aba``. It is a new layout of the whole chip from
synthesis to the sealed,
filled GDS, with the function, pins, outline, pad ring and modes of release
1.1 and lower core power. Its RTL is that of release 1.1 with the pilot frame
interrupt folded into the sources, register clock gates on the banks that
hold their value on most cycles, and one clock delay chain for each SRAM
wrapper in place of the chains on the wrapper registers' leaf nets. The
testbench of release 1.1 is unchanged, so the workload that measures the
power is the same. The gates are listed in the specification, section "Clock
gating", and the power record is ``runs/power.rst``.

The core power on the workload falls from 45.1 mW to 25.9 mW (46.4 mW with
the pads, from 65.6 mW), and the sign-off clock power from 13.2 mW to
7.3 mW. 78 gates serve 3,802 flops. The synthesized logic count falls from
27,399 to 25,821 cells with the removed enable multiplexers. The chains are
1,173, 1,174, 1,173 and 1,174 flops long. The SRAM clock offset is 1.15 ns
at the slow corner and 0.50 ns at the fast corner. A new layout stage
repairs hold with the shift constraints after the clock trees, and each scan
chain that no falling-edge flop leads starts on a flop of the ungated clock
behind two small buffers. Timing is met in every mode and corner: the worst
setup slack is +0.049 ns (func and bist, slow, on a scan input hop; +0.617
ns between registers), against +0.211 ns in release 1.1, and the least hold
slack is +0.090 ns (capture and shift, fast), against +0.002 ns.

Release 1.1
-----------

Release 1.1 is commit ``7a749a1``. It adds STATUS bits 13 (PILOT_FRAME) and
14 (PILOT_MISSED) and their enables in IRQ_ENABLE, so the servo firmware
learns of each new frame of pilot results and of a frame that it missed. It
was built as a functional ECO on the routed database of release 1.0, whose
RTL and layout scripts stayed unchanged. The RTL and testbench changes were a
patch that make applied to a copy of the sources, and the ECO stage
(``flow/eco.tcl``) took the new logic from the resynthesized patched RTL onto
the 1.0 database: 24 gates, four scan registers on a clock leaf of their own
and one fan-out buffer were added, 14 gates of the old cones were removed, no
1.0 cell moved, and only the 73 nets whose pins changed were routed again.
Its own sign-off configuration held the same locked limits, a frozen table
that started from the final layout of release 1.0, and the ECO's targets as
goals. ``runs/eco.rst`` records the ECO, with pictures of the register file's
area before and after.

The whole sign-off run of ``7a749a1`` from a clean checkout (signoff 1.6d,
37 minutes) ended SIGNOFF OPEN for release 1.0 and for the ECO chip, with the
routing check's count of the bond pads as the one open item of each. The ECO
chip's figures: DRC 0 markers, LVS 23 of 23, static IR drop 0.156% VDD and
0.167% VSS at 65.6 mW, coverage 99.63% of lines and 99.39% of branches,
mutants 26 of 30 and 20 of 20 in control, 30 cells added (at most 33), 14
removed (at most 14), none moved or resized, 103 nets rerouted (at most 150).
Its slack and hold were those of release 1.0 in every mode and corner, within
1 ps.

The ECO's new registers took a clock leaf buffer of their own beside the
nearest leaf, because every leaf near them already drove Liberty's limit of
eight registers. The frozen table started from the final DEF of release 1.0,
because sign-off's timer could not read the router's database schema.

Release 1.0
-----------

Release 1.0 is commit ``75b37b8``. It holds the RTL, the testbench with its
memory fault model, the constraints of the four modes, and the flow that
builds the sealed, filled GDS from them, with the sign-off configuration and
the records of the runs. Its whole sign-off run from a clean checkout ended
SIGNOFF OPEN with 28 checks passed and the routing check open, recorded in
``runs/release.rst``.

Open items of releases 1.0 and 1.1
----------------------------------

Both releases leave open the routing check's count of the bond pads (a fault
of the check, with the floorplan check standing in), and the locked limits'
planned cell count of 62,000, which is twice the requirements' figure of
about 31,000.

Rebuilding an earlier release
-----------------------------

A clone of the repository does not carry the release tags, so each release is
rebuilt from its commit. The lock check compares a checkout with the limits
locked today, so for a release before 3.1 it fails: before 3.0 on the core
period, and at 3.0 because no configuration includes the limits of the
137.5 MHz grade. That release's own limits are the copies in its
``signoff/``.

.. code-block:: sh

   git checkout 19fbbd0 && make signoff        # release 3.2, whose make signoff 19fbbd0 mends
   git checkout 851cf02 && make signoff        # release 3.1
   git checkout 851cf02 && make handoff        # views of release 3.1
   git checkout 078828e && make signoff        # release 3.0 (and make workload-137)
   git checkout 078828e && make handoff        # views of release 3.0
   git checkout 79ff938 && make signoff        # release 2.1: its base and the ECO chip
   git checkout 79ff938 && make handoff        # views of release 2.1
   git checkout bdb9aba && make signoff        # release 2.0
   git checkout bdb9aba && make handoff        # views of release 2.0
   git checkout 75b37b8 && make signoff        # release 1.0
   git checkout 7a749a1 && make signoff        # release 1.0 and the ECO chip of release 1.1
   git checkout 7a749a1 && make handoff        # views of release 1.1
   git checkout 7a749a1 && make handoff-1.0    # views of release 1.0

At ``79ff938``, ``make eco-final`` and ``make signoff-eco`` run the
metal-only ECO of release 2.1 on its routed base. The ECO rules stay in
``eco/eco.mk`` at later commits and run there only when a change names its
patch and configuration in ``ECO_PATCH`` and ``ECO_CONFIG``.
At ``7a749a1``, ``make eco-final`` runs the ECO of release 1.1 on the routed
1.0 database and ``make signoff-eco`` signs off the ECO chip alone.
