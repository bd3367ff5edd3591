# Weaverbird-RDC

Weaverbird-RDC is the read channel of a helical-scan data cartridge drive, built
as a full chip on IHP SG13G2 at 137.5 MHz. Two 6-bit sample streams from a head
pair enter on the west pads. Each is equalized to an EPR4 target by a 14-tap
filter, detected by an 8-state Viterbi detector, framed from the 8b/10b code and
written into ping-pong track buffers. Finished tracks leave in block order on an
8-bit byte bus on the east pads, and a pilot demodulator on each head sends the
tracking error to the drum servo over a three-wire link. The chip holds 27,400
logic cells and ten SRAM macros in a ring of 58 pads, and is configured over an
SPI register port.

<img src="runs/placement.png" width="360" alt="placed chip">

The design is **not signed off**. It is placed, with scan chains stitched, and
the clock trees, routing, GDS and the full sign-off run are still open.

## Targets

Figures come from commit `f2ae074` and the runs named (bench runs by their
`+test` plusarg; layout runs in `runs/`). Placement slack uses ideal clocks
and placement parasitics, so it is an estimate of the signed-off figure.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at the slow corner | 137.5 MHz | +0.24 ns func and bist, +0.74 capture, +4.28 shift | placement record | estimate, open until routed |
| Hold, slow and fast corners | met | -0.50 ns slow, -0.21 fast (SRAM inputs) | placement record | open: needs the clock tree's SRAM offset |
| Byte bus drain | at most 2.0 core cycles a byte | 2.000 | bench `workload` | met in RTL simulation |
| Servo latency | at most 26 core cycles | 16.9 | bench `workload` | met in RTL simulation |
| Self-test length | under 12,000 cycles | 5,141 | bench `bist` | met in RTL simulation |
| Size | about 31,000 cells | 27,399 logic cells at 14 taps (24,300 at 10) | sizing record | planned size corrected |
| Die | square, set by the west and east pad rows or 53% utilization | 2,162 um, set by the pad rows; core 1,421.76 x 1,417.50 um | floorplan record | met |
| Utilization after placement | | 50.3% | placement record | |
| Scan chains | four, lengths within 5% | 1,169, 1,170, 1,169, 1,170 flops | placement log | stitched; shift simulation open |
| Static IR drop | at most 3% per rail | 0.91% VDD, 0.73% VSS | floorplan record | estimate, vectorless at placement |
| Sealed, filled GDS, DRC and LVS | clean | | | open |

## Closed and open

Closed: the specification and interface, the review table, the reference model,
all RTL units at full size with unit benches, the self-checking top-level
testbench, constraints for the four modes, synthesis with an equivalence proof,
and the flow through placement with scan stitching. Open: the clock trees with
the SRAM clock offset, routing, fill and seal ring, the GDS, the scan shift
and four-state simulations, coverage, and every sign-off check that needs a
layout. `signoff/pending` lists each open sign-off item with its figure.

## Use

    make ci          # bench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check
    make synth       # synthesis to build/synth/weaverbird.v
    make place       # floorplan, macros, scan, power grid and placement
    make bench       # the top-level testbench under the sign-off command

`make ci` is the test command, and `.ci/run` calls it. The build folder is
`build/`. The tools and their versions are listed in `tools/README.rst`, and the
sign-off command `signoff` (1.6d) judges the results.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `tests/` | unit benches, the self-test fault bench, and vectors from the model |
| `model/` | the bit-accurate reference model and its vector generator |
| `constraints/` | SDC for func, bist, shift and capture |
| `flow/` | floorplan, pad ring, macros, power grid, scan and placement scripts |
| `tools/` | the synthesis script, the equivalence job and the tool settings |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and the records of runs that decided something |
