Whole sign-off with the memory fault run
========================================

The earlier whole run (commit ``69cd7b1``, ``runs/whole_run.rst``) ended open
on two checks: the testbench caught 25 of 30 mutants where the bar is 26, and
the routing check counted the bond pads of the signal pads as nets above
Metal5. The top-level bench had never read BIST_RESULT as anything but
0x0000, and one survivor, the even pattern bit of head B's table stuck at 1,
lives in exactly the logic that only a failing memory shows.

Both macro types now have a behavioural model in ``tb/macros`` that the
sign-off configuration names as their model, so every sign-off simulation
uses it: bench, coverage, mutants and the gate-level runs. With no fault it
behaves as the kit's functional model. ``make bench-models`` runs every bench
run on the kit's model, on the fault model, and on the fault model with the
kit's model beside it, comparing ``A_DOUT`` at every access. The eleven runs
without faults print the same lines on all three, and 225,605 writes and
225,654 reads over 128 macro runs gave no difference in either simulator.
Masked writes and a write with the read enable high are never compared,
because this chip never drives the macro that way.

The twelfth bench run, ``+test=bist_fault``, bridges bits 17 and 18 of word
0x5A in head A's track 2 macro, which only the checkerboard background finds,
and sticks bit 6 of word 0xC3 of head B's table macro at 1. It checks
``bist_done``, ``bist_fail``, ``irq`` and BIST_RESULT 0x0204 after two
self-tests, and that the second start clears them. The faults land by name in
the RTL and in both gate netlists, where the run passes from all four starts.

Result
------

The run at commit ``5c0ae56``, from a clean checkout with ``--record``, took
51 minutes (the flow 10, DRC 41) and ends open on the routing check alone::

    PASS  mutants      2 of 2 items passed, 597 s
    OPEN  routing      5 of 6 items passed, 470 s
            fail top_layer: 42 nets above Metal5: afe_a_gate on TopMetal2 at 105.000 1722.000 um, ...
    PASS  lvs          23 of 23 items passed, 986 s
    PASS  drc          3 of 3 items passed, 2488 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The outline goal passes at 4,674,244 um2. The routing check was tried again
at version 1.6d and still counts the bond-pad pins of the 42 signal pads on
TopMetal2, with 0 um of signal wire on TopMetal1 and TopMetal2, so it stays
in ``signoff/pending`` as a fault of the check.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``69cd7b1``
     - ``5c0ae56``
   * - bench runs
     - 11
     - 12
   * - mutants, all modules (bar 26 of 30)
     - 25
     - 26
   * - mutants, control logic (bar 14 of 20)
     - 17
     - 18
   * - lines covered
     - 99.3%
     - 99.6%
   * - branches covered
     - 98.8%
     - 99.2%
   * - RTL simulation, all runs
     - 13.1 s
     - 14.4 s
   * - sign-off verdict
     - open: mutants, routing
     - open: routing

The worst setup slack, +0.211 ns in func and bist at the slow corner, is on
the path from the scan input ``afe_b_sample[1]`` to the scan data pin of
``u_core.u_channel_a.u_pilot.amplitude_1[0]``, under the one-cycle bound on
``afe_clk`` to ``core_clk`` paths, and is not exercised while ``scan_en`` is
low. The worst functional path between registers is from ``step[2]`` to
``in_phase_1[24]`` in head A's pilot demodulator, at +0.445 ns (slow corner,
func, bist and capture). The least hold slack, +0.002 ns at the fast corner
in capture and shift, ends on the scan data pin of
``u_core.u_buffer_b.u_table.write_data_q[10]``, a chain hop from
``u_core.u_servo.servo_frame``. In func and bist it is +0.103 ns, from
``step[8]`` to ``amplitude_2[17]`` in head B's pilot demodulator. From the
setup report of func at the slow corner::

    Startpoint: u_core.u_channel_a.u_pilot.step[2]$_DFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_channel_a.u_pilot.in_phase_1[24]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
                                            0.4448   slack (MET)

The layout did not change: the slack in every mode and corner, the workload
power (65.5 mW), the static drop (VDD 0.16%, VSS 0.17%), the density figures
and the 16 recorded figures of ``runs/signoff.csv`` are those of the earlier
run. The four surviving mutants and why no test at the pins sees them are in
``runs/mutants.rst``.

Not checked
-----------

The comparison of the final netlist with the RTL proves 4,656 of the 4,674
register next states. The other 18, bits of ``product`` in head A's pilot
demodulator, rest on 64 random runs of 20,000 cycles without a difference,
not on a proof, and the comparison holds ``scan_en`` at 0. Fill is still outside sign-off's parasitics, bounded only by the estimate in
``runs/whole_run.rst``. The fault model is compared with the kit's model on
the accesses this chip makes, not on every input the macro takes, and the
kit's timing view is not compared with either.
