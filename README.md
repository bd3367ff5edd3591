# Weaverbird-RDC

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive, built
as a full chip on IHP SG13G2 at 137.5 MHz. Two 6-bit sample streams from a head
pair enter on the west pads. Each is equalized to an EPR4 target by a 14-tap
filter, detected by an 8-state Viterbi detector, framed from the 8b/10b code and
written into ping-pong track buffers. Finished tracks leave in block order on an
8-bit byte bus on the east pads, and a pilot demodulator on each head sends the
tracking error to the drum servo over a three-wire link. The chip holds 27,400
logic cells and ten SRAM macros in a ring of 58 pads, and is configured over an
SPI register port. Release 1.1 adds an interrupt for each new pilot frame,
built as a functional ECO on the routed database of release 1.0.

<img src="runs/routed.png" width="360" alt="routed chip">

The design is **not signed off**. The whole sign-off run of the release
commit `7a749a1` (release 1.1) from a clean checkout checks release 1.0 and the
ECO chip of release 1.1, each with its own configuration. Both end open with
one open check: the routing check counts the bond pads of the 42 signal pads
as nets above Metal5, which is a fault of the check. Every other check passes
for both, DRC, LVS, mutants, the ECO's frozen figures and timing in all four
modes at all three corners among them. `signoff/pending` lists the open item
with its figure.

## Targets

Figures are those of the ECO chip (release 1.1) from the whole sign-off run
of the release commit `7a749a1` from a clean checkout (`make signoff`,
recorded in `runs/eco.rst` and `runs/signoff.csv`), from the bench runs named
by their `+test` plusarg, and from the records in `runs/`. Release 1.0's are
the same to within 0.1 mW of power and 1 ps of slack, except where the table
gives both. Timing rests on the kit's Liberty views of the
SRAM macros, and the fill, which lies in the GDS alone, is not in the
extracted parasitics. Counted as grounded neighbours (`make fill-timing`, an
estimate with the flow's own extraction on release 1.0, recorded in
`runs/whole_run.rst`), the fill takes 0.16 ns from the worst path, which
would leave it at about +0.05 ns.

The worst setup slack, +0.211 ns in func and bist at the slow corner, is on
a scan data path: from the scan input `afe_b_sample[1]` to the scan data pin
of a pilot demodulator register (`u_core.u_channel_a.u_pilot.amplitude_1[0]`),
under the one-cycle bound on paths from `afe_clk` to `core_clk`. It cannot
be exercised while `scan_en` is low. The worst functional path between
registers is in the same pilot demodulator, from `step[2]` to
`in_phase_1[24]` on `core_clk`, at +0.445 ns (func, bist and capture, slow
corner). The least hold slack, +0.002 ns at the fast corner in capture and
shift, is on a chain hop from `u_core.u_servo.servo_frame` to the scan data
pin of `u_core.u_buffer_b.u_table.write_data_q[10]`. In func and bist the
least hold slack is +0.103 ns at the fast corner, from `step[8]` to
`amplitude_2[17]` in head B's pilot demodulator. The ECO's new paths have
more than 2.7 ns of setup slack and 0.2 ns of hold slack.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, every mode | 137.5 MHz at 1.08 V, 125 C, 5% OCV, 220 ps | slack +0.21 ns func and bist, +0.445 capture, +1.93 shift (slow); all positive at typical and fast | sign-off slack, routed | met |
| Hold, slow and fast corners | 50 ps uncertainty | slack +0.32 ns func (slow), +0.10 (fast); +0.002 ns capture and shift (fast) | sign-off slack, routed | met |
| SRAM clock offset | at least 0.75 ns slow, 0.35 ns fast | 1.08 ns slow, 0.47 ns fast | `make clock-offset` | met |
| Byte bus drain | at most 2.0 core cycles a byte | 2.000 | bench `workload` | met |
| Servo latency | at most 26 core cycles | 16.9 | bench `workload` | met |
| Self-test length | under 12,000 cycles | 5,140 | bench `bist` | met |
| Self-test report | pass or fail for each macro over SPI | BIST_RESULT 0x020C and `bist_fail` with faults in head A tracks 2 and 3 and head B's table, twice, cleared at the second start | bench `bist_fault` | met |
| Pilot frame interrupt (1.1) | PILOT_FRAME set on each frame start, PILOT_MISSED on a frame before the clear, onto `irq` by enable | set once a frame over six windows, `irq` one cycle after each bit and enable, a clear in the frame start's cycle loses nothing, `servo_frame` 1 to 4 core cycles after, to the cycle | bench `pilot_frame` | met |
| Size | about 31,000 cells | 27,399 logic cells at 14 taps (24,300 at 10) | record "Sizing the equalizer" | met; the locked plan of 62,000 cells is open |
| Die | square, set by the west and east pad rows or 53% utilization; at most 4,674,244 um2 | 2,162 um, set by the pad rows (4,674,244 um2); core 1,421.76 x 1,417.50 um, 52.7% used | record "Floorplan and placement", sign-off goals | met |
| Scan chains | four, lengths within 5% | 1,169, 1,174, 1,169, 1,170 flops (1.0: 1,170 in chain 1), shifted through in simulation | `make eco-scan-shift`, `make scan-shift` | met |
| Reset state | no control output unknown | none unknown on RTL or routed netlist | `make eco-four-state`, `make four-state` | met |
| Static IR drop | at most 3% per rail | 0.16% VDD, 0.17% VSS at the workload's 65.6 mW (45 mW in the core) | sign-off ir | met |
| Routing | Metal1 to Metal5, no violation | 0 router violations, no wire above Metal5; the 42 signal pads' bond-pad pins are on TopMetal2 | sign-off routing | open (tool) |
| DRC | clean, density and fill rules included | 0 markers outside the kit's black boxes; global GatPoly density 15.69% (at least 15%), no 800 um window under 25% on Metal1 to Metal5 | sign-off drc | met |
| LVS, equivalence to the synthesized netlist and to the RTL, gate-level simulation, crossings | clean | pass; 18 of 4,678 register next states (4,674 in 1.0) (head A pilot `product` bits) rest on 64 random runs of 20,000 cycles, not on a proof | sign-off | met |
| Antennas, electrical limits, clocks | clean | pass | sign-off | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (1.0: 99.2%) | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 (1.0: 18 of 20) | sign-off mutants | met |
| ECO (1.1) | no 1.0 cell moved or resized; pins, pin order and outline kept; targets set from the change | 30 cells added (at most 33), 14 removed (at most 14), 0 moved, 0 resized, 103 nets rerouted (at most 150) | sign-off frozen and goals | met |

RTL freeze: the RTL of commit `23b3871` is frozen. The outline is a die of
2,162 x 2,162 um with a core of 1,421.76 x 1,417.50 um (2.015 mm2), set by the
west and east pad rows; the 53% rule alone would give 2,014 um. After the
freeze an RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification and interface, the review table, the reference
model, all RTL units at full size with unit benches, the self-checking
top-level testbench with coverage (twelve runs, one in test mode and one
with faulty memories), a memory model that carries faults and matches the
kit's model on every bench run (`make bench-models`), constraints for the
four modes, synthesis with equivalence proofs of the synthesized and the
placed netlists, scan insertion with a shift simulation through every chain,
the clock trees with the SRAM clock offset, routing, the GDS with seal ring
and fill to the density rules, the hand-off views, the integration notes with
a pad list generated from the layout and compared with the interface chapter
(`make pad-list`), and a whole sign-off run from a clean checkout. The
testbench catches 26 of the 30 mutants drawn over all modules; the four
survivors change no output, and `runs/mutants.rst` gives each one's place
and why no test at the pins can see it. In release 1.1 it catches all 20 of
the control draw. The pilot frame interrupt of release 1.1 is closed as an
ECO: the patch of RTL and testbench, the layout change on the routed 1.0
database, its own sign-off configuration with the frozen figures and
targets, the scan shift and four-state runs on its netlist, and its
hand-off views.

Open: the routing check's count of the bond pads (a fault of the check, with
the floorplan check standing in). The locked limits plan 62,000 cells where
the requirements ask for about 31,000; the size check passes at 27,399, and
the row `planned_cells` in `signoff/pending` records the difference. Fill is
not in sign-off's parasitics, and its effect on timing is only estimated.
The ECO's new registers take a clock leaf buffer of their own beside the
nearest leaf, because every leaf near them already drives Liberty's limit of
eight registers.

## Release 1.0

Release 1.0 is commit `75b37b8`, tagged `v1.0`. It holds the RTL, the
testbench with its memory fault model, the constraints of the four modes, and the flow that
builds the sealed, filled GDS from them, with the sign-off configuration and
the records of the runs. Its whole sign-off run from a clean checkout ends
SIGNOFF OPEN with 28 checks passed and the routing check open, and is
recorded in `runs/release.rst`, committed after the tag.

Its hand-off views are built by `make handoff-1.0`.

Open in release 1.0: the routing check's count of the bond pads (a fault of
the check), and the locked limits' planned cell count, which is twice the
requirements' figure.

## Release 1.1

Release 1.1 is commit `7a749a1`, tagged `v1.1`. It adds STATUS bits 13
(PILOT_FRAME) and 14 (PILOT_MISSED) and their enables in IRQ_ENABLE, so the
servo firmware learns of each new frame of pilot results and of a frame that
it missed. It is built as an ECO on the routed database of release 1.0, whose
RTL and layout scripts are unchanged, so `make` still rebuilds release 1.0
exactly. `eco/pilot_frame_interrupt.patch` holds the RTL and testbench
changes, which make applies to a copy of the sources in `build/eco/src`, and
`flow/eco.tcl` takes the new logic from the resynthesized patched RTL onto the
1.0 database: 24 gates, four scan registers on a clock leaf of their own and
one fan-out buffer are added, 14 gates of the old cones are removed, no 1.0
cell moves, and only the 73 nets whose pins changed are routed again.
`signoff/weaverbird_eco.toml` signs it off with the same locked limits, a
frozen table that starts from the final layout of release 1.0, and the ECO's
targets as goals. `runs/eco.rst` records the ECO, with pictures of the
register file's area before and after.

Nothing changes at the pins. `make handoff` writes the views of release 1.1
into `build/handoff/`: the GDS, an abstract LEF of the die, the netlist, the
functional SDC, one SPEF with coupling, and Liberty timing models of the chip
at the slow and fast corners, timed with the built clock trees and the routed
wires. `make handoff-1.0` writes those of release 1.0 into
`build/handoff-1.0/`. The integration notes (`doc/integration.rst`) give the
die, the pad list with each pad's bond-pad centre and board budget, the
supplies, power-up, reset and clocks, and what each view holds and leaves
out. The layout holds no spare cells, so a fix after mask-making needs new
base layers. The production test note (`doc/production_test.rst`) gives the
scan chains of both releases and their shift time, the self-test sequence and
the BIST_RESULT bit of each macro. No ATPG patterns are part of either
release.

Open in release 1.1: the routing check's count of the bond pads (a fault of
the check), and the locked limits' planned cell count, which is twice the
requirements' figure.

## Use

    make ci          # bench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check
    make synth       # synthesis to build/synth/weaverbird.v
    make place       # floorplan, macros, scan, power grid and placement
    make bench       # the top-level testbench under the sign-off command
    make final       # clock trees, routing, fill, seal ring and GDS
    make signoff     # release 1.0 and then the ECO chip to GDS, with every sign-off check and the
                     # project's own (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make eco-final   # the ECO of release 1.1 on the routed 1.0 database, then its GDS
    make eco-bench   # the patched testbench on the patched RTL under the sign-off command
    make signoff-eco # the ECO chip alone (make signoff-1.0 for release 1.0)
    make handoff     # views of release 1.1: GDS, LEF, netlist, SDC, SPEF, Liberty at two corners
    make handoff-1.0 # the same views of release 1.0
    make pad-list    # the pad list of the final layout, compared with the interface chapter
    make bench-models  # every bench run on the fault model and on the kit's memory model

`make ci` is the test command, and `.ci/run` calls it. The build folder is
`build/`. The tools and their versions are listed in `tools/README.rst`, and the
sign-off command `signoff` (1.6d) judges the results.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench and the memory fault model |
| `tests/` | unit benches, the self-test fault bench, the scan shift and four-state benches, and vectors from the model |
| `model/` | the bit-accurate reference model and its vector generator |
| `constraints/` | SDC for func, bist, shift and capture |
| `flow/` | the layout scripts, from the floorplan and pad ring to the sealed and filled GDS, the ECO stage, and the checks and estimates made on the layout |
| `eco/` | the RTL and testbench patch of release 1.1, the script that applies it to a copy, and its make rules |
| `tools/` | the synthesis script, the equivalence job and the tool settings |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO chip, the locked limits and the open items |
| `doc/` | specification, interface, design review, production test note, integration notes with the generated pad list |
| `runs/` | the run table and the records of runs that decided something |
