Release 2.1
===========

Release 2.1 is commit ``79ff938``, tagged ``v2.1``. It was built from a
clean clone with an empty build folder, and ``make -j2 signoff`` took the
base from the RTL to the sealed, filled GDS and the ECO chip from the
patched sources through the plan onto spares, the wiring edits and its own
final stage. It ran the project's own checks on both (clock offset, spare
reach and its planted fault, scan shift, four-state, pad list, the ECO's
edit-rule check and its two planted faults) and every sign-off check on
each.

Result
------

The run took 79 minutes, the two sign-off runs side by side (DRC 58 and
57 minutes). Both end open on the routing check alone, the bond pads of the
42 signal pads on TopMetal2::

    PASS  drc          3 of 3 items passed, 3508 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3430 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird-eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The clone lay beside the locked files, so the lock check compared them and
passed in both runs (3 of 3 items for the base, 2 of 2 for the ECO chip). The GDS of the base and of the ECO chip are byte for
byte those of the builds on which ``runs/signoff.csv`` was recorded.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Base
     - ECO chip
   * - core power (goal at most 36.0 mW)
     - 27.00 mW
     - 27.00 mW
   * - power with the pads
     - 47.52 mW
     - 47.52 mW
   * - static drop VDD, VSS
     - 0.10%, 0.11%
     - 0.10%, 0.11%
   * - DRC markers outside the kit's black boxes
     - 0
     - 0
   * - LVS
     - 23 of 23 (110,094 instances, 33,080 nets)
     - 23 of 23 (110,094 instances, 33,080 nets)
   * - coverage, lines and branches
     - 99.64%, 99.40%
     - 99.65%, 99.40%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rewired (goal at most 16)
     -
     - 16
   * - frozen: base layers, clock tree, pins, pin order, outline, Via3 to TopMetal2
     -
     - 0 changes each
   * - scan chains
     - 1,173, 1,174, 1,173, 1,174
     - 1,173, 1,175, 1,173, 1,174
   * - SRAM clock offset, slow and fast (at least 0.75 and 0.35 ns)
     - 1.166, 0.503 ns
     - 1.166, 0.503 ns
   * - largest routed distance to a spare group (bound 150 um)
     - 138.0 um
     -

.. list-table:: Worst slack in ns, release 2.0 (whole run of ``bdb9aba``), the base and the ECO chip of release 2.1
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 2.0
     - Setup base
     - Setup ECO
     - Hold 2.0
     - Hold base
     - Hold ECO
   * - func
     - slow
     - +0.049
     - +0.052
     - +0.052
     - +0.291
     - +0.340
     - +0.340
   * - func
     - typ
     - +0.651
     - +0.652
     - +0.652
     - +0.176
     - +0.196
     - +0.196
   * - func
     - fast
     - +1.016
     - +1.017
     - +1.017
     - +0.095
     - +0.099
     - +0.099
   * - bist
     - slow
     - +0.049
     - +0.052
     - +0.052
     - +0.291
     - +0.340
     - +0.340
   * - bist
     - typ
     - +0.651
     - +0.652
     - +0.652
     - +0.176
     - +0.196
     - +0.196
   * - bist
     - fast
     - +1.016
     - +1.017
     - +1.017
     - +0.095
     - +0.099
     - +0.099
   * - capture
     - slow
     - +0.617
     - +0.713
     - +0.704
     - +0.291
     - +0.308
     - +0.308
   * - capture
     - typ
     - +2.250
     - +2.155
     - +2.155
     - +0.161
     - +0.173
     - +0.173
   * - capture
     - fast
     - +2.658
     - +2.608
     - +2.608
     - +0.090
     - +0.087
     - +0.087
   * - shift
     - slow
     - +1.804
     - +1.922
     - +1.922
     - +0.113
     - +0.089
     - +0.089
   * - shift
     - typ
     - +4.813
     - +4.907
     - +4.907
     - +0.161
     - +0.173
     - +0.173
   * - shift
     - fast
     - +6.352
     - +6.427
     - +6.427
     - +0.090
     - +0.087
     - +0.087

The worst setup slack in func and bist is the hop from the scan input
``afe_b_sample[1]`` to the first flop of its chain, as in release 2.0. The
ECO's own paths are far from it (record "ECO for release 2.1", section "New
paths"). Capture at the slow corner loses 9 ps in the ECO chip (+0.713 to
+0.704 ns), on the path from ``u_pilot.magnitude_q[21]`` to
``u_pilot.amplitude_2[23]``, the flop whose scan data pin the ECO moved onto
IRQ_LOW's output; its data wiring did not change, and the cause of the 9 ps
was not traced further.

Not checked
-----------

Fill lies in the GDS alone, so sign-off's parasitics, and with them the
slack and power above, leave out its coupling. ``make fill-timing`` on the
base bounds the effect with the flow's own extraction and timer at the slow
corner, with the 508,535 metal fill shapes as one grounded net where the
real fill floats. The flow's extraction reads the port nets far higher than
sign-off does, so only the differences count::

    fill timing: without fill
    worst slack max -3.019
    core_clk worst: u_core.u_channel_a.u_pilot.amplitude_2[23]$_DFF_PP0_/D ...  0.701 (MET)
    hold: u_core.u_buffer_b.u_table.write_data_q[10]$_DFF_PP0_/SCD ...  0.157 (MET)
    fill timing: with 508535 fill boxes grounded
    worst slack max -3.153
    core_clk worst: u_core.u_channel_a.u_pilot.amplitude_2[23]$_DFF_PP0_/D ...  0.657 (MET)
    hold: u_core.u_buffer_b.u_table.write_data_q[10]$_DFF_PP0_/SCD ...  0.162 (MET)

The worst path of all, the scan input hop that sign-off gives +0.052 ns,
loses 0.134 ns, so with grounded fill it would be about -0.08 ns. The worst
path between registers loses 0.044 ns and keeps more than +0.6 ns on
sign-off's figures, and the hold pin shown gains 0.005 ns. Floating fill
couples less than grounded fill, but the margin of the scan input hop is
not shown to cover it; this is an estimate, not a sign-off result, and it
stays open. The ECO chip was not estimated apart: its fill differs from the
base's only on Metal1 to Metal3 near the new wiring.

Glitch power is not counted, since the workload runs without cell delays.
The hand-off Liberty with and without the board driver was compared only
for release 1.1. In the RTL comparison 18 of 15,498 compare points rest on
20,000 random cycles, not on proof (the pilot demodulators' products), in
both runs.
