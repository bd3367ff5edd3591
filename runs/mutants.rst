Surviving mutants
=================

The sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic. Before the fault run the testbench caught 25 of the 30 (bar
26) and 17 of the 20 (bar 14). The twelfth bench run (``+test=bist_fault``)
puts a stuck-at-1 on an even bit of head B's table macro, which the solid
background's first read finds. With the B table's even pattern bit stuck at 1
the test writes and expects 1 on every even bit throughout, so the same fault
goes unseen. That run catches mutant 4, and the testbench now catches 26 of
30 and 18 of 20 (the whole run of commit ``5c0ae56``).

.. list-table:: Mutants check, before and after the fault run
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - all modules
     - 26 of 30
     - 25
     - 26
   * - control logic
     - 14 of 20
     - 17
     - 18

Four mutants of the 30 survive. None of them changes an output of the chip
in any mode, with good memories or with the fault model's faults, for the
reasons below, which follow from the RTL. No bench run in the repository
shows a difference for any of them, and the reasoning is not backed by a
committed simulation that compares each mutant with the RTL.

.. list-table:: Survivors of the draw over all modules
   :header-rows: 1

   * - Mutant
     - Place
     - Why no test at the pins sees it
   * - 0
     - ``rtl/track_buffer.sv`` line 162, ``stream_read`` stuck at 1 in
       head A's track read enable
     - Head A reads a macro whenever it holds that half and the streamer's
       half and block point at it, also while the streamer is idle. No write
       changes, so no memory word differs. The read data is used only when
       the streamer pushes a payload word, three cycles after the streamer
       itself read that same macro at that address, and the half is always
       held then. A later extra read lands after the capture. In test mode
       the macro enables are held low.
   * - 20
     - ``rtl/clock_gate.sv`` line 9, channel A's clock gate enable stuck at 1
     - The channel's pipeline is clocked while it is stopped, with no sample
       valid and no clear active, after the drain edges have emptied every
       valid flag. Only the equalizer's recoded coefficients and its output
       move, and only when coefficients are written while stopped. The first
       open edge after a restart reloads the coefficients with the first
       sample, and the detector ignores an equalizer output not marked
       valid. In test mode the gate's test input holds it open in both.
   * - 21
     - ``rtl/mbist_controller.sv`` line 142, the self-test clock enable
       without reset
     - After a self-test cut by ``rst_n`` the enable stays 1 until the next
       test ends. Its only load is the self-test clock gate, which drives
       the macros' self-test clock pins alone, and a macro uses that clock
       only while its self-test enable is high. That enable is reset by the
       same reset and rises three cycles after an accepted start, when the
       clock enable is 1 in both.
   * - 24
     - ``rtl/track_buffer.sv`` line 133, head A's checkerboard broadcast
       register without reset
     - The register loads the controller's checkerboard bit, which reset
       holds at 0, at every ``core_clk`` edge. In the functional modes the
       internal reset is released through the two-flop synchronizer, so its
       loads stay in reset while it differs. In test mode a reset pulse
       between two edges leaves it at 1 for one cycle, when the macros'
       self-test enables are low and every compare flag is clear.

The RTL that the benches and the mutants check simulate has no scan chain:
the chains exist only in the stitched netlist. There a scan reset test would
expose 21 and 24 and a capture into head A's wrappers would expose 0, but no
ATPG patterns are produced by this project (see the production test note).

In the control-logic draw of release 1.0 two mutants survive:
``start_count[0]`` of head B's detector stuck at 1 (``rtl/viterbi.sv`` line
113), and head A track 3's early self-test enable stuck at 0
(``rtl/sram_256x32.sv`` line 30). That draw passes its bar, and the
testbench of release 1.0 has no test for either.

Release 1.1
-----------

The draw of the ECO configuration, on the patched RTL, holds the same
mutants as that of release 1.0. Its testbench, in the ECO patch, catches
both control-draw survivors:

- Mutant 97 (``start_count[0]`` stuck at 1) lets head B's detector store
  decisions one sample early, so after a soft reset the two bits before the
  first sample can come out as 1 where the specification gives zeros. The
  ``resets`` run now ends with two cases that program three taps (372, -76
  and 15) and release both heads with one CONTROL write just before a comma,
  and then as the comma starts. In the second case a lost first bit must
  leave no comma and no bad block (B_BLOCKS_BAD stays 0), with head A as the
  witness. With the mutant the run reports B_BLOCKS_BAD 0001.
- Mutant 104 (track 3's early self-test enable stuck at 0) keeps that macro
  out of the self-test, so its faults are never reported. The ``bist_fault``
  run now also has bit 30 of word 0x91 of head A track 3 stuck at 0, and
  expects BIST_RESULT 0x020C. With the mutant it reads 0x0204.

.. list-table:: Mutants check of the ECO configuration
   :header-rows: 1

   * - Draw
     - Bar
     - Release 1.0
     - Release 1.1
   * - all modules
     - 26 of 30
     - 26
     - 26
   * - control logic
     - 14 of 20
     - 18
     - 20

The four survivors over all modules are mutants 0, 20, 21 and 24 as above.
The mutants drawn in the register file and the servo link, where the ECO
changed the RTL, are caught.

Release 2.0
-----------

The draw on the gated RTL of release 2.0 (mutants check of the release 2.0
build, the same in its whole run) gives 28 of 30 over all modules and 20 of
20 in control logic. Two mutants over all modules survive. Both are drawn at
the same places as in release 1.1, and neither changes a pin of the chip:

- Mutant 0, ``rtl/track_buffer.sv`` line 215, ``stream_read`` stuck at 1 in
  head A's track read enable. The reasons given for release 1.0 above still
  hold. The wrapper's read data register now loads only after a read, so
  every extra read also loads it, and the streamer still takes it only three
  cycles after its own read of that word.
- Mutant 21, ``rtl/mbist_controller.sv`` line 142, the self-test clock enable
  without reset, as above.

Each has a unit bench check that catches it, with the mutant as a planted
patch that ``make units-fails`` runs. ``track_buffer_tb`` counts every track
macro access against the requests, also while the streamer holds a half
without reading (with the mutant: "36 accesses of half 0 while the streamer
holds it without reading", and 2,815 accesses without a request on track 0).
``mbist_controller_tb`` resets a running test and holds the self-test clock
enable low until the next start (with the mutant: "self-test clock enabled in
500 of 500 idle cycles after a reset in mid-test"). Sign-off counts only the
locked chip testbench, so both stay survivors in its report.

.. list-table:: Mutants check, release 1.1 and release 2.0
   :header-rows: 1

   * - Draw
     - Bar
     - Release 1.1
     - Release 2.0
   * - all modules
     - 26 of 30
     - 26
     - 28
   * - control logic
     - 14 of 20
     - 20
     - 20

The check set six mutants of the draw over all modules aside by its rules,
without proof, as changing only a memory's idle pins, unused reads, the
order of words or scan mode, and drew others in their place.

Release 2.1
-----------

The base of release 2.1 has the RTL of release 2.0, so its draw is the one
above. The ECO chip is drawn on the patched RTL, with the patch's testbench
(mutants check of the ECO configuration on the release 2.1 build). It gives
28 of 30 over all modules and 20 of 20 in control logic, and the survivors
are mutants 0 and 21 again, at the same lines, for the reasons above. No
mutant falls in the patch's lines of the register file: mutant 10, on the
register file's tap address decode, is caught by the ``spi`` run. One mutant
is set aside (mutant 6, a self-test request register of head A's track 0
without reset) and one proved equivalent (mutant 14, the SPI frame bit count
without reset), as the check reports them.

Release 3.0
-----------

Release 3.0 folds IRQ_LOW into the register file and adds ``ready_core`` to
the streamer, and its testbench runs every test at 6.061 ns. Its draw
(mutants check of the whole run of the release commit) gives 28 of 30 over
all modules and 20 of 20 in control logic. The survivors are mutants 0 and
21 again, at the same lines, for the reasons above, and the unit benches
still catch both (``make units-fails``). Six mutants were set aside by the
check's rules and redrawn, as in release 2.0. The register file unit bench
now also checks the active-low interrupt, and a planted fault that ignores
IRQ_LOW fails it.
