Power recovery, release 2.0
===========================

The power figures are those of the sign-off power check: the locked
testbench's workload run on the final netlist with extracted parasitics, at
the typical corner, with the 10 pF board loads. ``make power-groups`` sorts
the check's ``power/instances.tsv`` by cell class and by unit. A flop,
clock gate or other named cell takes the unit of its instance name. A gate
that synthesis left unnamed is given to the units of the registers its
output reaches, and a clock tree cell is split over the units of the sinks
below it. The pads' power is set by the board loads and is not in scope.

Release 1.1 is the ECO chip rebuilt at commit ``7a749a1`` (power check of
that build, 65.58 mW; release 1.0's layout gives 65.55 mW). Release 2.0 is
the build of the release commit (power check of the recording run, the same
in the whole run).

.. list-table:: Power by cell class, mW
   :header-rows: 1

   * - Class
     - Cells 1.1
     - Release 1.1
     - Cells 2.0
     - Release 2.0
   * - flops
     - 4,682
     - 26.38
     - 4,694
     - 14.35
   * - clock gates
     - 3
     - 0.02
     - 79
     - 0.26
   * - clock tree buffers
     - 800
     - 10.31
     - 1,033
     - 6.90
   * - SRAM delay chains
     - 2,175
     - 2.91
     - 30
     - 0.14
   * - logic, repair and hold cells
     - 28,018
     - 4.83
     - 25,924
     - 3.65
   * - SRAM macros
     - 10
     - 0.60
     - 10
     - 0.59
   * - core
     -
     - 45.05
     -
     - 25.90
   * - pads, corners and pad fillers
     - 158
     - 20.53
     - 158
     - 20.52
   * - total
     -
     - 65.58
     -
     - 46.43

The check's clock figure (clock pins and clock nets) falls from 13.24 mW to
7.31 mW, and its sequential figure from 26.38 to 14.35 mW. The goal
``core_power_mw`` (the power figure less the pads') is 25.90 mW against the
target of 36.0 mW.

.. list-table:: Core power by unit, mW (both heads together where a unit has two)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 2.0
   * - Viterbi detectors
     - 9.16
     - 6.42
   * - equalizers
     - 8.65
     - 8.25
   * - pilot demodulators
     - 5.34
     - 1.28
   * - register file
     - 3.75
     - 0.10
   * - track buffers (marks, ownership, self-test stages)
     - 2.25
     - 0.33
   * - SRAM wrappers with their macros and delay chains
     - 10.32
     - 3.34
   * - track streamer
     - 1.36
     - 1.47
   * - sample FIFOs
     - 1.34
     - 1.54
   * - writers and framers
     - 1.71
     - 1.91
   * - servo link
     - 0.64
     - 0.69
   * - self-test controller
     - 0.30
     - 0.33
   * - clocks, resets, SPI and the rest
     - 0.22
     - 0.25

The gated units lose most of their clock pin power. The register file's 442
gated flops and the pilot demodulators' 666 see an edge once in many
cycles, and the wrappers' address, data and read data registers only on an
access. The Viterbi detectors load on the 58% of cycles with a valid sample.
The equalizers change least: only their sample delay line is gated (84 of 386
flops a head), because their tree stage, output and recoded coefficients load
on every cycle, and gating the coefficients would need a write strobe from
the register file. The streamer, FIFOs, writers and framers are ungated and
gain a little from the later clock tree and repair.

Steps
-----

The wrappers, register file and block marks were gated first. On that
build the check gave 53.50 mW, a core of 32.97 mW, already under the target,
with the delay chains down from 2.91 to 0.17 mW. Gating the read channel's
datapath then gave 46.47 mW. The later builds changed only the clock tree and
test-mode hold repair, within 0.05 mW.

What did not work
-----------------

- The first power check of a gated build stopped in the check's netlist
  reader, because each wrapper root buffer had the name of its own net. The
  buffer was renamed.
- A clock gate at the root of each wrapper with the chains left on the leaf
  nets would have kept one chain on every leaf behind every gate. The chain
  went ahead of a root buffer of each wrapper instead (record "Memory clock
  offset").
- The longer wrapper chain of two ``dlygate4sd3`` and one ``dlygate4sd1``
  failed sign-off's port skew bound in shift by 33 ps and was shortened.

Release 2.1
-----------

The base of release 2.1 adds 71 groups of spare cells, and the ECO chip uses
four of them. The power check of the base (sign-off run of the base at
commit ``98be9f2``, ``make power-groups`` on its instances) counts the spares
apart:

.. list-table:: Core power with spare cells (mW, workload run)
   :header-rows: 1

   * - Class or unit
     - Release 2.0
     - Base of 2.1
   * - spare cells (994): clock pins of the 71 flops, and leakage
     - 
     - 0.41
   * - clock tree
     - 6.90
     - 7.59
   * - unit ``spares`` (the spare cells and the clock tree leaves that reach them)
     - 
     - 1.05
   * - core
     - 25.90
     - 27.00
   * - total with the pads
     - 46.43
     - 47.52

The spare flops hold their reset, so their outputs never toggle, but their
clock pins and the leaves that drive them switch every cycle: 1.05 mW, 4% of
the core. The other units are within 0.01 mW of release 2.0. The ECO chip
draws the same to 0.01 mW (47.52 mW, core 27.00 mW), because its new logic
switches only on CONTROL writes and interrupts.

Release 3.0
-----------

Release 3.0 runs the core at 165 MHz. The power check of the release build
(whole sign-off run of commit ``078828e``, ``make power-groups`` on its
instances) against the release 2.1 base, at the same workload:

.. list-table:: Power by cell class (mW, workload run)
   :header-rows: 1

   * - Class
     - Cells 2.1
     - Release 2.1 base
     - Cells 3.0
     - Release 3.0
   * - flops
     - 4,694
     - 14.35
     - 4,696
     - 16.07
   * - clock gates
     - 79
     - 0.26
     - 79
     - 0.31
   * - clock tree
     - 1,026
     - 7.59
     - 1,023
     - 9.29
   * - delay chains
     - 30
     - 0.14
     - 30
     - 0.17
   * - logic
     - 25,899
     - 3.65
     - 27,768
     - 4.10
   * - spare cells
     - 994
     - 0.41
     - 2,343
     - 0.49
   * - macros
     - 10
     - 0.59
     - 10
     - 0.67
   * - core (goal at most 36.0)
     -
     - 27.00
     -
     - 31.11
   * - pads
     - 158
     - 20.52
     - 158
     - 23.84
   * - total
     -
     - 47.52
     -
     - 54.95

.. list-table:: Largest units (mW, core classes)
   :header-rows: 1

   * - Unit
     - Release 2.1 base
     - Release 3.0
   * - ``u_channel_a.u_equalizer``, ``u_channel_b.u_equalizer``
     - 4.06, 4.11
     - 4.77, 4.71
   * - ``u_channel_a.u_viterbi``, ``u_channel_b.u_viterbi``
     - 3.19, 3.23
     - 3.38, 3.37
   * - ``u_streamer``
     - 1.47
     - 1.97
   * - spare cells and their clock leaves
     - 1.05
     - 1.29
   * - ``u_servo``
     - 0.73
     - 0.94

The core draws 15% more at a clock 20% faster. The workload runs for the
same time in both, so the datapath's activity per second is set by the
sample rate and grows less than the clock, while the clock tree and the
flops' clock pins (9.29 and most of the 16.07 mW) grow with it. The logic
class holds 1,869 more cells: the mapping for the shorter period and the
repair and hold buffers of the layout. The pads draw more because
``fmt_clk`` and ``servo_clk`` toggle 20% faster into their 10 pF.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power is
left out, in release 1.1 as in 2.0. The power of the clock gates' latches is
in the clock gate class. Fill is not in the parasitics. The unit split of
unnamed cells follows the registers that they reach and is an allocation,
not a measurement.
