Sizing the equalizer
====================

The number of equalizer taps (``N_TAPS``, 6 to 14) sets most of the area, and
is chosen at the first synthesis of the whole RTL to come nearest the planned
31,000 cells. The count is the sign-off command's ``logic_cells``: the
synthesized netlist's cells before scan insertion, buffers and ties aside.
Registers are kept one for one with the RTL, which adds about 5%.

.. list-table::
   :header-rows: 1

   * - N_TAPS
     - logic_cells
     - All cells
     - Registers
     - Estimated slack (ns)
   * - 10
     - 24,300
     - 25,266
     - 4,424
     - -0.97
   * - 14
     - 27,399
     - 28,557
     - 4,678
     - -0.80

Each tap adds about 775 cells over both channels, a little more than the 620
of the units alone, because the coefficient registers and their read
multiplexers grow too. Even 14 taps fall short of 31,000, so ``N_TAPS`` is 14
and the planned size is taken as 27,400 cells. The design is neither padded
nor cut to reach the original figure.

The estimated slack is the synthesis tool's layout estimate. Its worst path
runs from the ``rst_n`` pad through the test-mode reset multiplexer to the
asynchronous resets, which layout buffers. The worst data path is the pilot
demodulator's amplitude stage, about -0.8 ns before any repair. It met
timing after placement (see the placement record).

The locked limits gave a planned size of 62,000 cells, twice the figure of
the requirements, until release 2.1; the size check's bar of 1.5 times that
figure did not hold the design near 31,000, and the difference was listed as
an open item. The locked limits now plan 31,000 cells, the requirements'
figure, and the size check's bar is 1.5 times that.

The figures of this record come from the runs it describes, recorded at
commit ``650efa0``. The current sign-off figures are in ``runs/signoff.csv`` and
the record "Whole sign-off with the memory fault run".

Release 2.0
-----------

The register clock gates of release 2.0 lower the synthesized count. Where
every flop under a gate loads on exactly its enable, the flop's enable
multiplexer goes, and banks that loaded on every cycle keep none. The wrapper,
register file and datapath changes were synthesized one at a time on the
same base, so each change is counted from the base and the changes do not add
up exactly:

.. list-table::
   :header-rows: 1

   * - RTL
     - logic_cells
     - Change
   * - scan enable wired, no gates
     - 27,340
     -
   * - SRAM wrappers gated (30 gates)
     - 27,439
     - +99
   * - register file and track buffers gated (14 gates)
     - 27,047
     - -293
   * - read channel datapath gated (32 gates)
     - 25,726
     - -1,614
   * - all of them (release 2.0)
     - 25,821
     - -1,519

The wrappers gain a capture flag and three gate cells each, and remove no
multiplexer, since their registers loaded on every cycle. The datapath loses
the most, because the pilot demodulator's step registers and the Viterbi
detector's path metrics and survivors held their values through multiplexers.

The planned size stays as corrected at release 1.0, 27,400 at 14 taps. The
fall of 1,578 cells from release 1.1's 27,399, 5.8%, comes from the removed multiplexers and is
recorded here with that reason. The design is not padded and ``N_TAPS`` stays
14. The size check passes at 25,821 (size check of the release 2.0 build).

Against the locked plan of 31,000 cells, the requirements' figure, the design
holds 25,821 logic cells at the largest equalizer that the requirements allow
(14 taps), 17% under the plan; the size check passes (size check of the
release 2.0 build, run again on the new limits: the sign-off command's
``synth_cells`` is 26,693 with buffers and ties).

Release 2.1
-----------

The base of release 2.1 has the RTL of release 2.0, so the synthesized count
is unchanged at 25,821 logic cells (26,693 in the sign-off command's
``synth_cells``, whole sign-off run of the base). The 994 spare cells are
added to the layout after placement and are not in that count: 71 groups of
14, of which 568 are logic cells by the same rule (flops, multiplexers,
NAND, NOR, XOR, AOI and inverters), 2.2% of 25,821, and the rest buffers,
delay cells, diodes and ties (record "Spare cells of the release 2.1 base").
The ECO chip's synthesized netlist, from the patched RTL, has 26,684 in
``synth_cells``; its layout holds the base's cells and no more.

Release 3.0
-----------

Release 3.0 synthesizes the sources of release 2.1 with IRQ_LOW folded in
and the ``ready_core`` register added, at 6.0605 ns instead of 7.273 ns. The
size check counts 26,232 logic cells (``synth_cells`` 27,008 with buffers
and ties; whole sign-off run of the release commit), 411 more than release
2.0 and the release 2.1 base:

.. list-table::
   :header-rows: 1

   * - Cause
     - Logic cells
   * - IRQ_LOW register, folded from release 2.1's ECO
     - +1
   * - ``ready_core``, the register between the ready capture and the
       streamer
     - +1
   * - mapping for the shorter period: NAND2, NOR2, AOI21, O21AI, AND2 and
       OR2 and inverters of larger drive in place of AOI22, XOR2, NAND4 and
       small inverters
     - +409
   * - total
     - +411

No pipeline stage was added to the datapath, so the count rises by the two
registers and by the mapping alone (record "Closure at 165 MHz"). How many
cells the mapping takes varies with the constraints: the first synthesis at
6.0606 ns gave 26,114, and a build with synthesis's area goal at 6.0605 ns
gave the same 26,232. The rise from the mapping, 1.6%, is more than the
added stages that the targets of release 3.0 allow, and is listed as open.
The count stays 15% under the planned 31,000. The 2,343 spare cells (71
groups of 33, now with one tie cell for each of the 22 tied inputs) are
outside this count; 568 of them are logic cells by the same rule, as in
release 2.1.
