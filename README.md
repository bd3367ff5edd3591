# Weaverbird-RDC

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive, built
as a full chip on IHP SG13G2 at 137.5 MHz. Two 6-bit sample streams from a head
pair enter on the west pads. Each is equalized to an EPR4 target by a 14-tap
filter, detected by an 8-state Viterbi detector, framed from the 8b/10b code and
written into ping-pong track buffers. Finished tracks leave in block order on an
8-bit byte bus on the east pads, and a pilot demodulator on each head sends the
tracking error to the drum servo over a three-wire link. The chip holds about
25,800 logic cells and ten SRAM macros in a ring of 58 pads, and is configured
over an SPI register port. Release 2.0 is a new layout of the whole chip with
register clock gating, which cuts the core power from 45.1 mW to 25.9 mW on
the same workload.

<img src="runs/routed.png" width="360" alt="routed chip">

The design is **not signed off**. The whole sign-off run of the release commit `bdb9aba` (tagged `v2.0`)
from a clean checkout ends SIGNOFF OPEN with one open check:
the routing check counts the bond pads of the 42 signal pads as nets above
Metal5, which is a fault of the check. Every other check passes, DRC, LVS,
mutants and timing in all four modes at all three corners among them.
`signoff/pending` lists the open items. The lock check had nothing to
compare in that clone, which lay outside the folder of the locked files;
the same commit passes it on its own.

## Targets

Figures come from the whole sign-off run of the release commit `bdb9aba`
from a clean checkout (`make signoff`, 62 minutes, recorded in `runs/release_2.0.rst` and
`runs/signoff.csv`), from the bench runs named by their `+test` plusarg, and
from the records in `runs/`. Timing rests on the kit's Liberty views of the
SRAM macros, and the metal fill, which lies in the GDS alone, is not in the
extracted parasitics.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core power (2.0) | at most 36.0 mW on the workload | 25.9 mW (1.1: 45.1); 46.4 mW with the pads | sign-off power, goal `core_power_mw` | met |
| Core clock, setup, every mode | 137.5 MHz at 1.08 V, 125 C, 5% OCV, 220 ps | +0.049 ns func and bist (a scan input hop), +0.617 ns between registers; capture +0.617, shift +1.80 (slow); all positive at typical and fast | sign-off slack, routed | met |
| Hold, every mode and corner | 50 ps uncertainty | least +0.090 ns (capture and shift, fast); func +0.095 ns (fast) | sign-off slack, routed | met |
| SRAM clock offset | at least 0.75 ns slow, 0.35 ns fast | 1.15 ns slow, 0.50 ns fast | `make clock-offset` | met |
| Byte bus drain | at most 2.0 core cycles a byte | 2.000 | bench `workload` | met |
| Servo latency | at most 26 core cycles | 16.9 | bench `workload` | met |
| Self-test length | under 12,000 cycles | 5,140 | bench `bist` | met |
| Self-test report | pass or fail for each macro over SPI | BIST_RESULT 0x020C with faults in head A tracks 2 and 3 and head B's table, twice | bench `bist_fault` | met |
| Pilot frame interrupt | PILOT_FRAME and PILOT_MISSED onto `irq` by enable | set once a frame over six windows, to the cycle | bench `pilot_frame` | met |
| Size | about 31,000 cells | 25,821 logic cells at 14 taps (27,399 in 1.1) | record "Sizing the equalizer" | met, against the locked plan of 31,000: the largest equalizer that the requirements allow |
| Die | square, set by the pad rows or 53% utilization; at most 4,674,244 um2 | 2,162 um, set by the pad rows; core 1,421.76 x 1,417.50 um | sign-off goals | met |
| Scan chains | four, lengths within 5% (clock gates excluded) | 1,173, 1,174, 1,173, 1,174 flops, shifted through in simulation | `make scan-shift` | met |
| Reset state | no control output unknown | none unknown on RTL or routed netlist, with the gates' latches | `make four-state` | met |
| Static IR drop | at most 3% per rail | 0.10% VDD, 0.11% VSS at the workload's 46.4 mW (25.9 mW in the core) | sign-off ir | met |
| Routing | Metal1 to Metal5, no violation | 0 router violations, no wire above Metal5; the 42 signal pads' bond-pad pins are on TopMetal2 | sign-off routing | open (tool) |
| DRC | clean, density and fill rules included | 0 markers outside the kit's black boxes | sign-off drc | met |
| LVS, equivalence, gate-level simulation, crossings | clean | pass | sign-off | met |
| Antennas, electrical limits, clocks | clean | pass | sign-off | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants | met |

The worst setup slack in func and bist is on the hop from a scan input
(`afe_b_sample[1]`) to the first flop of its chain, which `scan_en` holds off
in those modes and which the one-cycle bound on the sample pins times. The
worst path between registers is in the pilot demodulator
(`magnitude_q[2]` to `amplitude_1[23]`).

## Closed and open

Closed: the specification and interface, the review table (D1 to D10, R1 to
R4, P1 to P3), the reference model, all RTL units with unit benches, the
locked self-checking testbench with coverage (thirteen tests in twelve runs),
the memory fault model, constraints for the four modes, synthesis with
equivalence proofs, scan with a shift simulation through every chain, 78
register clock gates, the clock trees with one SRAM delay chain a wrapper,
routing, the sealed and filled GDS, the hand-off views, the integration and
production test notes, and the power record (`runs/power.rst`).

Open: the routing check's count of the bond pads (a fault of the check, with
the floorplan check standing in). Fill is not
in sign-off's parasitics. The two survivors of the mutants draw (a track read
enable stuck at 1, and the self-test clock enable without reset) change no
pin of the chip; unit benches catch both (`make units-fails`), but sign-off
counts only the chip testbench, so they stay listed in `runs/mutants.rst`.

Earlier releases are described in `doc/release_notes.rst`, with the
commands that rebuild them.

## Use

    make ci          # bench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check
    make synth       # synthesis to build/synth/weaverbird.v
    make place       # floorplan, macros, scan, power grid and placement
    make bench       # the locked testbench under the sign-off command
    make units       # unit benches; make units-fails runs them on planted faults
    make spares      # spare cell groups on the placed design
    make spare-reach # every logic cell within 150 um of a spare group, around the strips
    make final       # clock trees, test-mode hold, routing, fill, seal ring and GDS
    make signoff     # release 2.0 to GDS, with every sign-off check and the project's own
                     # (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make handoff     # views of release 2.0: GDS, LEF, netlist, SDC, SPEF, Liberty at two corners
    make power-groups  # the power check's figures by unit and cell class
    make eco-final ECO_PATCH=... ECO_CONFIG=...   # a functional ECO on the routed database

`make ci` is the test command, and `.ci/run` calls it. The build folder is
`build/`. The tools and their versions are listed in `tools/README.rst`, and
the sign-off command `signoff` (1.6d) judges the results. The ECO stage last
ran for release 1.1 at commit `7a749a1`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the locked top-level testbench and the memory fault model |
| `tests/` | unit benches and their planted faults, the self-test fault bench, the scan shift and four-state benches, vectors from the model |
| `model/` | the bit-accurate reference model and its vector generator |
| `constraints/` | SDC for func, bist, shift and capture |
| `flow/` | the layout scripts, from the floorplan to the sealed and filled GDS, the ECO stage, and the checks and estimates made on the layout |
| `eco/` | the make rules of the ECO stage and the script that patches a copy of the sources |
| `tools/` | the synthesis script, the equivalence job and the tool settings |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, production test note, integration notes with the generated pad list, release notes |
| `runs/` | the run table and the records of runs that decided something |
