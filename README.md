# Weaverbird-RDC

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive, built
as a full chip on IHP SG13G2 in two grades, with its core at 165 MHz or
137.5 MHz. Two 6-bit sample streams
from a head pair enter on the west pads. Each is equalized to an EPR4 target by
a 14-tap filter, detected by an 8-state Viterbi detector, framed from the
8b/10b code and written into ping-pong track buffers. Finished tracks leave in
block order on an 8-bit byte bus on the east pads, and a pilot demodulator on
each head sends the tracking error to the drum servo over a three-wire link.
The chip holds about 27,000 logic cells and ten SRAM macros in a ring of 58
pads, and is configured over an SPI register port.

Release 3.4 is a new layout of the whole chip for one mend of the RTL. The
streamer queues head B's finished half two core cycles after its handover,
so head A's half goes first where both heads end a track on the same head
switch, however the two channels' FIFO crossings resolve. The floorplan,
pad ring, pin order, memories and modes are those of release 3.0. Both
grades are signed off on the one layout: 165 MHz as `weaverbird` and
137.5 MHz as `weaverbird-137`, which differ only in the locked limits, the
core period of the constraints and the bench period.

<img src="runs/routed.png" width="360" alt="routed chip">

The design is **not signed off**. The release run of commit `ab17185`, a
plain `make signoff` from a clean checkout, ends SIGNOFF OPEN for both
configurations, with the record check passing (19 of 19, against the
figures that the recording run of `9fcb79a`, the same layout, wrote) and
one open check each: the routing check counts the bond pads of the 42
signal pads as nets above Metal5, which is a fault of the check. Every other
check passes, DRC, LVS, mutants and timing in all four modes at all three
corners at both grades among them. The project's checks, the fill and
glitch estimates, the 38 delayed simulations and the delayed scan
simulations passed, `head_switch` at every corner among them, and `make
signoff` ended without error. `signoff/pending` lists the open item and the
project's own open row, the scan capture one core period after the last
shift.

## Targets

Figures come from the release run of commit `ab17185` (recorded in
`runs/release_3.4.rst`; its sign-off figures equal those that the recording
run of `9fcb79a` wrote to `runs/signoff.csv`), from the bench runs named by
their `+test` plusarg, and from the records in `runs/`. Timing rests on the
kit's Liberty views of the SRAM macros, and the metal fill, which lies in
the GDS alone, is not in the extracted parasitics.

| Target | Required | 165 MHz | 137.5 MHz | Source | State |
|---|---|---|---|---|---|
| Core clock, setup, every mode | the grade's period at 1.08 V, 125 C, 5% OCV, 220 ps | func and bist +0.357 ns, capture +0.153, shift +1.063 (slow) | func and bist +1.569 ns, capture +1.365, shift +1.063 (slow) | sign-off slack, routed | met |
| Hold, every mode and corner | 50 ps uncertainty | least +0.128 ns (fast) | least +0.128 ns (fast) | sign-off slack | met |
| Fill margin | every mode's worst setup path positive with the fill estimate | remains +0.022 ns func and bist, +0.116 capture, +0.830 shift | remains +1.234 ns func and bist, +1.328 capture, +0.830 shift | `make fill-timing` (the flow's estimate, not sign-off) | met, by 0.022 ns at 165 MHz |
| `fmt_ready` | captured on the next `div2_clk` edge | setup +0.369 ns | setup +2.793 ns | sign-off slack | met |
| Core power | at most 36.0 mW on the workload | 31.49 mW (55.33 with the pads) | 28.22 mW (48.75 with the pads) | sign-off power, goal `core_power_mw` | met |
| Core power with glitches | at most 36.0 mW | 35.74 mW: 31.49 and 4.26 mW of glitches over one pilot window | not estimated (28.22 mW without glitches) | `make glitch-power` (the project's estimate, not sign-off) | met, by 0.26 mW |
| Byte bus drain | at most 2.0 core cycles a byte | 2.000 | 2.000 | bench `workload` | met |
| Servo latency | at most 26 core cycles | 15.27 | 16.92 | bench `workload` | met |
| Self-test length | under 12,000 cycles | 5,140 | 5,140 | bench `bist` | met |
| Self-test report | pass or fail for each macro over SPI | BIST_RESULT 0x020C with three planted faults, twice | the same | bench `bist_fault` | met |
| Interrupt polarity | IRQ_LOW sets `irq` active low, one core cycle after the write | every case to the cycle | the same | bench `irq_polarity` | met |
| Pilot frame interrupt | PILOT_FRAME and PILOT_MISSED onto `irq` by enable | set once a frame over six windows | the same | bench `pilot_frame` | met |
| Order of halves | head A first where both heads end on the same head switch | head B's handover 2 and 1 cycles before, with and 1 and 2 cycles after head A's: head A first every time; `head_switch` with delays passes | the same RTL | `track_streamer` unit bench; `make delayed-sim` | met |
| Alternating runs | every block delivered whole with its recorded payload | runs of 30 to 34 and 40 to 90 code bits decoded exactly | the same RTL | detector unit bench, model check `detector_alternating_runs` | met |
| Channel stop | a channel enabled again in mid-track writes nothing until the next head switch | stops 0 to 40 samples into a track, 43 enables, nothing written | the same RTL | `read_channel` unit bench, 14 and 6 taps | met |
| SRAM clock offset | at least 0.75 ns slow, 0.35 ns fast | 1.298 ns slow, 0.557 ns fast | the same layout | `make clock-offset` | met |
| Size | about 31,000 cells | 26,927 logic cells | the same netlist | size check; record "Sizing the equalizer" | met |
| Die | square, set by the pad rows or 53% utilization; at most 4,674,244 um2 | 2,162 um, set by the pad rows | the same | sign-off goals | met |
| Spare reach | every logic cell within 150 um of a group, around the strips | 140.0 um at most | the same | `make spare-reach` | met |
| Scan chains | four, lengths within 5% | 1,185 and 1,186 flops, shifted through | the same | `make scan-shift` | met |
| Delayed simulations | every timing-check violation explained; outputs as without delays | 12 runs at slow and at fast: 0 violations outside the classes (synchronizer first stage, check while `rst_n` is low); `test_mode` and `pilot_frame` are bench findings; the other 20 pass | 12 runs at slow: 0 violations outside the classes; 10 pass, `test_mode` and `pilot_frame` bench findings | `make delayed-sim`, record "Release 3.4" | met, bench findings listed |
| Reset to outputs | every output at its reset value within the stated bound | 16 ns stated; timer 13.40 ns (`servo_data`, slow, 10 pF); 12.49 to 12.71 ns simulated at slow | the same | `make reset-bound`, checked by every delayed run | met |
| Scan shift and capture with delays | every chain, the same bits as without delays | 9,488 bits equal at slow and fast, 0 violations | 9,488 bits equal at slow | `make scan-delay` | met |
| Reset state | no control output unknown | none on RTL or placed netlist | the same | `make four-state` | met |
| Static IR drop | at most 3% per rail | 0.13% | 0.11% | sign-off ir | met |
| Routing | Metal1 to Metal5, no violation | 0 router violations; no signal wire or via above Metal5 on the final layout; the bond-pad pins are on TopMetal2 | the same | sign-off routing; `make top-layer` | open (tool) |
| DRC | clean, density and fill rules included | 0 markers outside the kit's black boxes | the same GDS | sign-off drc | met |
| LVS, equivalence, gate-level simulation, crossings, antennas, electrical, clocks, constraints | clean | pass | pass | sign-off | met |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.2% of branches | the same | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | the same | sign-off mutants | met |

The worst setup path in func and bist, at both grades, is the self-test
compare of one of head A's track wrappers into its fail flag, and the fill
estimate takes 0.335 ns of its 0.357 ns at 165 MHz. In capture it is the
SPI port's bit counter into its request register. `fmt_ready` into its
capture register, caught on the next `div2_clk` edge because the byte bus
registers are clocked late as one group (record "Closure at 165 MHz"),
keeps +0.369 ns.

## Closed and open

Closed: the specification and interface, the review table (D1 to D10, R1 to
R4, P1 to P3, S1 to S4, T1 to T3), the reference model, all RTL units with unit
benches, the locked self-checking testbench with coverage (fourteen tests in
twelve runs at each grade), the memory fault model, constraints for the four
modes at both grades, synthesis with equivalence proofs, scan with a shift
simulation through every chain, 78 register clock gates, the clock trees
with one SRAM delay chain a wrapper and one for the byte bus registers, the
spare cell groups with their reach, routing with three repair stages on the
extracted wiring, the top layer check on the final layout, the sealed and
filled GDS, the fill estimate on each mode's worst path at both grades, the
glitch estimate, the delayed simulations at the slow and fast corners with
every timing-check violation classed, the reset bound, the scan shift with
delays, the hand-off views with the constraints of each grade (written
for release 3.1, not yet for this layout), the integration and production
test notes, and the power record (`runs/power.rst`).

Open: the routing check's count of the bond pads, at both grades (a fault of
the check; `make top-layer` stands in on the final layout, and on an ECO's
in `make signoff-eco`). Fill is not in sign-off's parasitics; its estimate
is the flow's. Glitch power is not in sign-off's power, whose activity comes
from a simulation without cell delays. The two survivors of the mutants
draw (a track read enable stuck at 1, and the self-test clock enable
without reset) change no pin of the chip; unit benches catch both (`make
units-fails`), but sign-off counts only the chip testbench, so they stay
listed in `runs/mutants.rst`. 18 of 15,642 points of the RTL comparison
rest on random cycles. The locked chip bench cannot take new runs, so the
two mends of release 3.3 and the order of halves of release 3.4 are tested
by unit benches only; the streamer's two-cycle wait rests on the crossing's
bound of one core period, which sign-off checks, and no simulation models a
synchronizer that resolves late. The fill estimate leaves 0.022 ns on the
worst func path at 165 MHz and looks at each mode's worst path alone. The
`read_channel` bench accepts either outcome for a stop 31 to 39 samples
after a head switch, because the reference model takes that head switch
from a stop 34 samples in and the RTL from 35.

The delayed simulations left these open (records "Release 3.2" to
"Release 3.4"):

- The locked bench times `irq` and `servo_frame` at their pins against the
  clock edges in the runs `irq_polarity` and `pilot_frame`, which holds only
  without delays, and those runs then follow other paths. Their timing-check
  violations are explained, and their outputs are not compared.
- The bench run `test_mode` strobes the servo link in test mode at the core
  period, whose half period (3.03 ns) is shorter than the output pads' delay
  into 10 pF at the slow corner (4.1 ns), so no servo clock edge leaves the
  chip. The same run at the tester's 40 ns passes at both corners.
- A scan capture one core period after the last shift edge fails at the
  slow corner (`make scan-delay-launch`, pending row `scan_capture_launch`),
  so the production test lowers `scan_en` in a cycle of its own and checks
  the logic, not its timing at the core clock.
- The simulator models no metastability, crosstalk, variation or IR drop,
  and the macros only at their pins.

Earlier releases are described in `doc/release_notes.rst`, with the commands
that rebuild them. The metal-only ECO stages of release 2.1 run at `79ff938`
(`make eco-final`, `make signoff-eco`); they stay in `eco/eco.mk`, outside
the build and CI, for a later change.

## Use

    make ci          # lock and design of both grades, bench, coverage and mutants at
                     # 165 MHz, flow to placement,
                     # equivalence, early sign-off, floorplan check
    make synth       # synthesis to build/synth/weaverbird.v
    make place       # floorplan, macros, scan, power grid and placement
    make bench       # the locked testbench under the sign-off command, at both grades
    make units       # unit benches; make units-fails runs them on planted faults
    make spares      # spare cell groups on the placed design
    make spare-reach # every logic cell within 150 um of a spare group, around the strips
    make final       # clock trees, test-mode hold, routing, repair, fill, seal ring and GDS
    make top-layer   # no signal wire or via above Metal5 on the final layout;
                     # make top-layer-fails runs it on a planted wire
    make signoff     # the chip to GDS with the project's own checks, then every sign-off
                     # check of both grades side by side, the slack table of both, the
                     # fill estimate at each and the glitch estimate at 165 MHz
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv, one grade
                     # after the other)
    make fill-timing # each mode's worst setup path of sign-off again with the fill grounded
    make handoff     # views of the chip: GDS, LEF, netlist, SPEF, Liberty at two corners,
                     # and the SDC of each grade
    make power-groups  # the power check's figures by unit and cell class
    make glitch-power  # glitch estimate: one pilot window with and without delays
    make delayed-sim   # every bench run on the routed netlist at slow (both grades) and
                       # fast, each against its run without delays, violations classed
    make scan-delay    # scan shift and capture through every chain with delays
    make violation-waves  # the glitch estimate's run with the kit's and the project's
                          # cell models, and waveforms of its violations

`make signoff` runs the delayed simulations and the delayed scan
simulation after the two sign-off runs, whose extracted wiring they read,
beside the estimates, at 11 simulations side by side; CI does not run them,
since they take about 40 minutes on 11 cores. `make ci` is the test command, and `.ci/run` calls it. It runs lock and
design of both configurations and the bench of the 165 MHz grade. With the
bench of the 137.5 MHz grade as well, CI took 1,588 s at `270fb2b`, over its
20-minute aim, because each configuration builds its own bench, so only
`make signoff` and `make bench` run that bench. The build folder is `build/`. The tools
and their versions are listed in `tools/README.rst`, and the sign-off command
`signoff` (1.6d) judges the results with `signoff/weaverbird.toml` (165 MHz)
and `signoff/weaverbird-137.toml` (137.5 MHz), which share
`signoff/common.toml`. The layout is built at the 165 MHz grade, whose core
period the Makefile passes to every tool in `CORE_PERIOD`.
`design-137.json` is generated from `design.json` by
`signoff/design_grade.py` (`make design-grades` checks the committed copy).
The metal-only ECO stages of release 2.1 stay in `eco/eco.mk` for a later
change, which names its patch and configuration in `ECO_PATCH` and
`ECO_CONFIG`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the locked top-level testbench and the memory fault model |
| `tests/` | unit benches and their planted faults, the self-test fault bench, the scan shift and four-state benches, vectors from the model |
| `model/` | the bit-accurate reference model and its vector generator |
| `constraints/` | SDC for func, bist, shift and capture, with the core period of each grade from `CORE_PERIOD` |
| `flow/` | the layout scripts, from the floorplan to the sealed and filled GDS, the spare cells, the ECO stages, and the checks and estimates made on the layout |
| `eco/` | the make rules of the metal-only ECO stages and the script that patches a copy of the sources |
| `tools/` | the synthesis script, the equivalence job and the tool settings |
| `signoff/` | the sign-off configurations of both grades and their shared part, the locked limits, the open items and the generator of the 137.5 MHz design file |
| `doc/` | specification, interface, design review, production test note, integration notes with the generated pad list, release notes |
| `runs/` | the run table and the records of runs that decided something |
