# Weaverbird-RDC

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive, built
as a full chip on IHP SG13G2 with its core at 165 MHz. Two 6-bit sample streams
from a head pair enter on the west pads. Each is equalized to an EPR4 target by
a 14-tap filter, detected by an 8-state Viterbi detector, framed from the
8b/10b code and written into ping-pong track buffers. Finished tracks leave in
block order on an 8-bit byte bus on the east pads, and a pilot demodulator on
each head sends the tracking error to the drum servo over a three-wire link.
The chip holds about 26,200 logic cells and ten SRAM macros in a ring of 58
pads, and is configured over an SPI register port.

Release 3.0 is a 165 MHz grade, laid out anew. It has the function of release
2.1, with the programmable interrupt polarity (CONTROL bit 4, IRQ_LOW) now in
the sources, and the pins, pad ring, outline, memories and modes of the earlier
releases. A part that meets 165 MHz also meets the 137.5 MHz of releases 1.0
to 2.1. The spare cell groups of release 2.1 are carried over, each tied input
now with a tie cell of its own, so that any spare can be taken by a later
metal-only change.

<img src="runs/routed.png" width="360" alt="routed chip">

The design is **not signed off**. The whole sign-off run of the release commit
`078828e` (tagged `v3.0`) from a clean checkout ends SIGNOFF OPEN with one open
check: the routing check counts the bond pads of the 42 signal pads as nets
above Metal5, which is a fault of the check. Every other check passes, DRC,
LVS, mutants and timing in all four modes at all three corners at 165 MHz
among them. `signoff/pending` lists the open items.

## Targets

Figures come from the whole sign-off run of the release commit `078828e` from a
clean checkout (`make signoff`, recorded in `runs/release_3.0.rst` and
`runs/signoff.csv`), from the bench runs named by their `+test` plusarg, all at
`+period_ns=6.061`, and from the records in `runs/`. Timing rests on the kit's
Liberty views of the SRAM macros, and the metal fill, which lies in the GDS
alone, is not in the extracted parasitics.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, every mode | 165 MHz (6.061 ns) at 1.08 V, 125 C, 5% OCV, 220 ps | func and bist +0.227 ns, capture +0.333, shift +1.673 (slow); all positive at typical and fast | sign-off slack, routed | met |
| Hold, every mode and corner | 50 ps uncertainty | least +0.127 ns (fast, every mode) | sign-off slack, routed | met |
| Fill margin | every mode's worst setup path positive with the fill estimate | remains +0.113 ns func and bist, +0.117 capture, +1.452 shift (losses 0.114, 0.216, 0.221) | `make fill-timing` (the flow's estimate, not sign-off) | met |
| `fmt_ready` at 165 MHz | captured on the next `div2_clk` edge | setup +0.227 ns (slow), hold +1.63 ns (fast), port skew within bounds; at most two bytes after a drop (three allowed) | sign-off slack and clocks; streamer unit bench | met |
| Core power | at most 36.0 mW on the workload | 31.1 mW (2.1: 27.0 at 137.5 MHz); 55.0 mW with the pads | sign-off power, goal `core_power_mw` | met |
| Byte bus drain | at most 2.0 core cycles a byte | 2.000 | bench `workload` | met |
| Servo latency | at most 26 core cycles | 15.27 at 165 MHz, 16.92 at 137.5 MHz | bench `workload`, `make workload-137` | met |
| Self-test length | under 12,000 cycles | 5,140 | bench `bist` | met |
| Self-test report | pass or fail for each macro over SPI | BIST_RESULT 0x020C with faults in head A tracks 2 and 3 and head B's table, twice | bench `bist_fault` | met |
| Interrupt polarity | IRQ_LOW sets `irq` active low, one core cycle after the write; cleared by `rst_n`, kept by soft resets | every case to the cycle, both polarities | bench `irq_polarity` | met |
| Pilot frame interrupt | PILOT_FRAME and PILOT_MISSED onto `irq` by enable | set once a frame over six windows, to the cycle | bench `pilot_frame` | met |
| SRAM clock offset | at least 0.75 ns slow, 0.35 ns fast | 1.255 ns slow, 0.543 ns fast | `make clock-offset` | met |
| Size | about 31,000 cells; 3.0 rises by added stages only | 26,232 logic cells, 411 more than 2.1: 2 registers and 409 cells of mapping for the shorter period | size check; record "Sizing the equalizer" | size met; rise open |
| Die | square, set by the pad rows or 53% utilization; at most 4,674,244 um2 | 2,162 um, set by the pad rows; core 1,421.76 x 1,417.50 um | sign-off goals | met |
| Spare reach | every logic cell within 150 um of a group, around the strips; every spare can be taken alone | 142.0 um at most; one tie cell an input, no tie net through a spare input | `make spare-reach`, `make spare-reach-fails` | met |
| Scan chains | four, lengths within 5% (clock gates excluded) | 1,174 flops each, shifted through in simulation; spare flops on no chain | `make scan-shift` | met |
| Reset state | no control output unknown | none unknown on RTL or placed netlist | `make four-state` | met |
| Static IR drop | at most 3% per rail | 0.13% at the workload's 55.0 mW | sign-off ir | met |
| Routing | Metal1 to Metal5, no violation | 0 router violations, no wire above Metal5; the 42 signal pads' bond-pad pins are on TopMetal2 | sign-off routing | open (tool) |
| DRC | clean, density and fill rules included | 0 markers outside the kit's black boxes | sign-off drc | met |
| LVS, equivalence, gate-level simulation, crossings | clean | pass | sign-off | met |
| Antennas, electrical limits, clocks, constraints | clean | pass | sign-off | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants | met |

The worst setup path in func and bist is `fmt_ready` into its capture
register. It returns against the forwarded `fmt_clk`, which reaches its pin
4.3 ns after the `div2_clk` edge at the registers, and is caught on the next
edge because the byte bus registers are clocked late as one group (record
"Closure at 165 MHz"). Between registers the worst path is the equalizer's
last tree stage, +0.333 ns in capture.

## Closed and open

Closed: the specification and interface, the review table (D1 to D10, R1 to
R4, P1 to P3, S1 to S4, T1 to T3), the reference model, all RTL units with unit
benches, the locked self-checking testbench with coverage (fourteen tests in
twelve runs at 165 MHz, the workload also at 137.5 MHz), the memory fault
model, constraints for the four modes at 165 MHz, synthesis with equivalence
proofs, scan with a shift simulation through every chain, 78 register clock
gates, the clock trees with one SRAM delay chain a wrapper and one for the byte
bus registers, the spare cell groups with their reach, routing with two repair
stages on the extracted wiring, the sealed and filled GDS, the fill estimate on
each mode's worst path, the hand-off views, the integration and production
test notes, and the power record (`runs/power.rst`).

Open: the routing check's count of the bond pads (a fault of the check, with
the floorplan check standing in). The logic cell count rises by 409 cells of
mapping for the shorter period beside the two added registers, where the
targets of release 3.0 allow the added stages only (a row of the project's own
in `signoff/pending`). Fill is not in sign-off's parasitics; its estimate is
the flow's. The two survivors of the mutants draw (a track read enable stuck at
1, and the self-test clock enable without reset) change no pin of the chip;
unit benches catch both (`make units-fails`), but sign-off counts only the chip
testbench, so they stay listed in `runs/mutants.rst`. At the release commit
`make ci` fails the floorplan check on a false alarm, a repeater that placement
put ahead of the `fmt_data[1]` pad, which the check did not yet trace; the
check is corrected in `a627182`, and the layout is not changed by it.

Earlier releases are described in `doc/release_notes.rst`, with the commands
that rebuild them.

## Use

    make ci          # bench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check
    make synth       # synthesis to build/synth/weaverbird.v
    make place       # floorplan, macros, scan, power grid and placement
    make bench       # the locked testbench under the sign-off command
    make workload-137  # the workload at 7.273 ns, outside sign-off
    make units       # unit benches; make units-fails runs them on planted faults
    make spares      # spare cell groups on the placed design
    make spare-reach # every logic cell within 150 um of a spare group, around the strips
    make final       # clock trees, test-mode hold, routing, repair, fill, seal ring and GDS
    make signoff     # the chip to GDS with every sign-off check and the project's own, then
                     # the fill estimate and the workload at 7.273 ns
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make fill-timing # each mode's worst setup path of sign-off again with the fill grounded
    make handoff     # views of the chip: GDS, LEF, netlist, SDC, SPEF, Liberty at two corners
    make power-groups  # the power check's figures by unit and cell class

`make ci` is the test command, and `.ci/run` calls it. The build folder is
`build/`. The tools and their versions are listed in `tools/README.rst`, and
the sign-off command `signoff` (1.6d) judges the results with
`signoff/weaverbird.toml`. The metal-only ECO stages of release 2.1 stay in
`eco/eco.mk` for a later change, which names its patch and configuration in
`ECO_PATCH` and `ECO_CONFIG`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the locked top-level testbench and the memory fault model |
| `tests/` | unit benches and their planted faults, the self-test fault bench, the scan shift and four-state benches, vectors from the model |
| `model/` | the bit-accurate reference model and its vector generator |
| `constraints/` | SDC for func, bist, shift and capture |
| `flow/` | the layout scripts, from the floorplan to the sealed and filled GDS, the spare cells, the ECO stages, and the checks and estimates made on the layout |
| `eco/` | the make rules of the metal-only ECO stages and the script that patches a copy of the sources |
| `tools/` | the synthesis script, the equivalence job and the tool settings |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, production test note, integration notes with the generated pad list, release notes |
| `runs/` | the run table and the records of runs that decided something |
