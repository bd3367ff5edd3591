# Weaverbird-RDC

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive, built
as a full chip on IHP SG13G2 at 137.5 MHz. Two 6-bit sample streams from a head
pair enter on the west pads. Each is equalized to an EPR4 target by a 14-tap
filter, detected by an 8-state Viterbi detector, framed from the 8b/10b code and
written into ping-pong track buffers. Finished tracks leave in block order on an
8-bit byte bus on the east pads, and a pilot demodulator on each head sends the
tracking error to the drum servo over a three-wire link. The chip holds about
25,800 logic cells and ten SRAM macros in a ring of 58 pads, and is configured
over an SPI register port.

Release 2.1 makes the polarity of `irq` programmable (CONTROL bit 4, IRQ_LOW)
for boards with an active-low interrupt line. The change is a metal-only ECO:
the base is a new layout of release 2.0 with 71 groups of spare cells and
nothing else changed, and the ECO rewires four of those spares on Metal1 to
Metal3 alone. Release 2.1 is the ECO chip. The sources in `rtl/`, `tb/` and
`doc/` are those of the base; the change is the patch `eco/irq_polarity.patch`,
which make applies to a copy.

<img src="runs/routed.png" width="360" alt="routed chip">

The design is **not signed off**. The whole sign-off run of the release commit
`79ff938` (tagged `v2.1`) from a clean checkout ends SIGNOFF OPEN for the base
(`weaverbird`) and for the ECO chip (`weaverbird-eco`), each with one open
check: the routing check counts the bond pads of the 42 signal pads as nets
above Metal5, which is a fault of the check. Every other check passes, DRC,
LVS, the frozen layers of the ECO, mutants and timing in all four modes at
all three corners among them. `signoff/pending` lists the open items.

## Targets

Figures come from the whole sign-off run of the release commit `79ff938` from a
clean checkout (`make signoff`, 79 minutes, recorded in `runs/release_2.1.rst`
and `runs/signoff.csv`), from the bench runs named by their `+test` plusarg,
and from the records in `runs/`. Where the base and the ECO chip differ, both
are given. Timing rests on the kit's Liberty views of the SRAM macros, and the
metal fill, which lies in the GDS alone, is not in the extracted parasitics.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Interrupt polarity (2.1) | IRQ_LOW sets `irq` active low, one core cycle after the write; cleared by `rst_n`, kept by soft resets | every case to the cycle, both polarities, each of STATUS bits 14:8 | bench `irq_polarity` (ECO chip) | met |
| Metal-only change (2.1) | no cell added, removed, moved or resized; base layers, clock tree and Via3 to TopMetal2 unchanged | 0 cells added, removed, moved, resized; 16 nets rewired (goal at most 16); every frozen item unchanged | sign-off frozen and goals, ECO chip | met |
| Spare reach (2.1) | every logic cell within about 150 um of a group, around the strips | 138.0 um at most | `make spare-reach` | met |
| Core power | at most 36.0 mW on the workload | 27.0 mW base and ECO chip (2.0: 25.9, the spares take 1.05); 47.5 mW with the pads | sign-off power, goal `core_power_mw` | met |
| Core clock, setup, every mode | 137.5 MHz at 1.08 V, 125 C, 5% OCV, 220 ps | +0.052 ns func and bist (a scan input hop); capture +0.704 (ECO chip; +0.713 base), shift +1.92 (slow); all positive at typical and fast; the ECO's new paths +2.008 ns or more | sign-off slack, routed; `make eco-paths` | met |
| Hold, every mode and corner | 50 ps uncertainty | least +0.087 ns (capture and shift, fast); func +0.099 ns (fast); the ECO's new paths +0.220 ns or more | sign-off slack, routed; `make eco-paths` | met |
| SRAM clock offset | at least 0.75 ns slow, 0.35 ns fast | 1.17 ns slow, 0.50 ns fast | `make clock-offset` | met |
| Byte bus drain | at most 2.0 core cycles a byte | 2.000 | bench `workload` | met |
| Servo latency | at most 26 core cycles | 16.9 | bench `workload` | met |
| Self-test length | under 12,000 cycles | 5,140 | bench `bist` | met |
| Self-test report | pass or fail for each macro over SPI | BIST_RESULT 0x020C with faults in head A tracks 2 and 3 and head B's table, twice | bench `bist_fault` | met |
| Pilot frame interrupt | PILOT_FRAME and PILOT_MISSED onto `irq` by enable | set once a frame over six windows, to the cycle | bench `pilot_frame` | met |
| Size | about 31,000 cells | 25,821 logic cells at 14 taps, spares apart | record "Sizing the equalizer" | met, against the locked plan of 31,000: the largest equalizer that the requirements allow |
| Die | square, set by the pad rows or 53% utilization; at most 4,674,244 um2 | 2,162 um, set by the pad rows; core 1,421.76 x 1,417.50 um | sign-off goals | met |
| Scan chains | four, lengths within 5% (clock gates excluded) | base 1,173, 1,174, 1,173, 1,174; ECO chip 1,173, 1,175, 1,173, 1,174 flops, shifted through in simulation; spare flops on no chain | `make scan-shift`, `make eco-scan-shift` | met |
| Reset state | no control output unknown | none unknown on RTL or routed netlist, base and ECO chip | `make four-state`, `make eco-four-state` | met |
| Static IR drop | at most 3% per rail | 0.10% VDD, 0.11% VSS at the workload's 47.5 mW | sign-off ir | met |
| Routing | Metal1 to Metal5, no violation | 0 router violations, no wire above Metal5; the 42 signal pads' bond-pad pins are on TopMetal2 | sign-off routing | open (tool) |
| DRC | clean, density and fill rules included | 0 markers outside the kit's black boxes, base and ECO chip | sign-off drc | met |
| LVS, equivalence, gate-level simulation, crossings | clean | pass, base and ECO chip | sign-off | met |
| Antennas, electrical limits, clocks | clean | pass | sign-off | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 (base and ECO chip) | sign-off mutants | met |

The worst setup slack in func and bist is on the hop from a scan input
(`afe_b_sample[1]`) to the first flop of its chain, which `scan_en` holds off
in those modes and which the one-cycle bound on the sample pins times. With
the fill as grounded neighbours the flow's own timer takes 0.134 ns from that
path, which would leave it at about -0.08 ns; real fill floats and couples
less, but sign-off does not measure it (record "Release 2.1").

## Closed and open

Closed: the specification and interface, the review table (D1 to D10, R1 to
R4, P1 to P3, S1 to S4), the reference model, all RTL units with unit
benches, the locked self-checking testbench with coverage (thirteen tests in
twelve runs, fourteen in the ECO chip's), the memory fault model, constraints
for the four modes, synthesis with equivalence proofs, scan with a shift
simulation through every chain, 78 register clock gates, the clock trees with
one SRAM delay chain a wrapper, the spare cell groups with their reach, the
metal-only ECO with its own checks of the edit rules, routing, the sealed and
filled GDS, the hand-off views of the ECO chip, the integration and
production test notes, and the power record (`runs/power.rst`).

Open: the routing check's count of the bond pads (a fault of the check, with
the floorplan check standing in), for the base and the ECO chip. Fill is not
in sign-off's parasitics, and its estimate leaves the worst input hop
negative. The two survivors of the mutants draw (a track read enable stuck
at 1, and the self-test clock enable without reset) change no pin of the
chip; unit benches catch both (`make units-fails`), but sign-off counts only
the chip testbench, so they stay listed in `runs/mutants.rst`. In 152 spare
cells the tie net passes through an input (255 of the 1,562 tied inputs) on
its way to another, so such a cell can't leave its tie net alone and a later
change can't take it.

Earlier releases are described in `doc/release_notes.rst`, with the
commands that rebuild them.

## Use

    make ci          # bench, coverage and mutants, the ECO chip's bench, flow to placement, equivalence, early sign-off, floorplan check
    make synth       # synthesis to build/synth/weaverbird.v
    make place       # floorplan, macros, scan, power grid and placement
    make bench       # the locked testbench under the sign-off command
    make units       # unit benches; make units-fails runs them on planted faults
    make spares      # spare cell groups on the placed design
    make spare-reach # every logic cell within 150 um of a spare group, around the strips
    make final       # clock trees, test-mode hold, routing, fill, seal ring and GDS of the base
    make eco-final   # the patch mapped onto spares, the wiring edited, fill on Metal1 to Metal3, GDS of the ECO chip
    make eco-paths   # slack of the pins that the ECO connects anew
    make signoff     # the base and then the ECO chip to GDS, with every sign-off check and the project's own
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make handoff     # views of the ECO chip: GDS, LEF, netlist, SDC, SPEF, Liberty at two corners
    make power-groups  # the power check's figures by unit and cell class

`make ci` is the test command, and `.ci/run` calls it. The build folder is
`build/`, and the ECO's results are under `build/eco/`. The tools and their
versions are listed in `tools/README.rst`, and the sign-off command `signoff`
(1.6d) judges the results, with `signoff/weaverbird.toml` for the base and
`signoff/weaverbird_eco.toml` for the ECO chip.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the locked top-level testbench and the memory fault model |
| `tests/` | unit benches and their planted faults, the self-test fault bench, the scan shift and four-state benches, vectors from the model |
| `model/` | the bit-accurate reference model and its vector generator |
| `constraints/` | SDC for func, bist, shift and capture |
| `flow/` | the layout scripts, from the floorplan to the sealed and filled GDS, the spare cells, the ECO stages, and the checks and estimates made on the layout |
| `eco/` | the patch of release 2.1, the make rules of the ECO stages and the script that patches a copy of the sources |
| `tools/` | the synthesis script, the equivalence job and the tool settings |
| `signoff/` | the sign-off configurations of the base and the ECO chip, the locked limits and the open items |
| `doc/` | specification, interface, design review, production test note, integration notes with the generated pad list, release notes |
| `runs/` | the run table and the records of runs that decided something |
