Release 2.0
===========

Release 2.0 is commit ``bdb9aba``, tagged ``v2.0``. It was built from a
clean clone with an empty build folder, and ``make -j2 signoff`` took it from
the RTL to the sealed, filled GDS, ran the clock offset, scan shift,
four-state and pad list checks, and ran every sign-off check on the result.

Result
------

The run took 62 minutes (the flow about 9, DRC 52) and ends open on the
routing check alone, the bond pads of the 42 signal pads on TopMetal2::

    PASS  mutants      2 of 2 items passed, 758 s
    PASS  lvs          23 of 23 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 3111 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

The GDS is byte for byte that of the build on which the figures of
``runs/signoff.csv`` were recorded, and ``core_power_mw`` is 25.902 mW
against the goal of at most 36.0.

The clone lay outside the folder that holds the locked files, so the lock
check had nothing to compare there (N/A). The same commit, cloned beside
them, passes it alone (``signoff run signoff/weaverbird.toml --only lock``,
3 of 3 items). The record check compares the run with ``runs/signoff.csv``,
which the recording run of the same design wrote.

The project's own checks in the same run: the clock offset, at least
1.148 ns at the slow corner and 0.496 ns at the fast corner against 0.75 and
0.35; the scan shift through the four chains of 1,173, 1,174, 1,173 and
1,174 flops with no compared bit wrong; no control output unknown after
reset in the four-state runs on the RTL and on the netlist; the pad list
equal to the interface chapter, and failing on the two planted faults.

.. list-table:: Worst slack in ns, release 1.1 (ECO chip, whole run of ``7a749a1``) and release 2.0
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 2.0
     - Hold 1.1
     - Hold 2.0
   * - func
     - slow
     - +0.211
     - +0.049
     - +0.321
     - +0.291
   * - func
     - typ
     - +0.759
     - +0.651
     - +0.186
     - +0.176
   * - func
     - fast
     - +1.088
     - +1.016
     - +0.103
     - +0.095
   * - bist
     - slow
     - +0.211
     - +0.049
     - +0.321
     - +0.291
   * - bist
     - typ
     - +0.759
     - +0.651
     - +0.186
     - +0.176
   * - bist
     - fast
     - +1.088
     - +1.016
     - +0.103
     - +0.095
   * - capture
     - slow
     - +0.445
     - +0.617
     - +0.198
     - +0.291
   * - capture
     - typ
     - +2.033
     - +2.250
     - +0.075
     - +0.161
   * - capture
     - fast
     - +2.531
     - +2.658
     - +0.002
     - +0.090
   * - shift
     - slow
     - +1.932
     - +1.804
     - +0.093
     - +0.113
   * - shift
     - typ
     - +4.914
     - +4.813
     - +0.075
     - +0.161
   * - shift
     - fast
     - +6.433
     - +6.352
     - +0.002
     - +0.090

The worst setup slack of 2.0 in func and bist is on the hop from a scan
input to the first flop of its chain, which the functional bound on the
sample pins times while ``scan_en`` holds it off. Between registers the
worst path is the pilot demodulator's ``magnitude_q[2]`` to
``amplitude_1[23]`` at +0.617 ns. The least hold slack, +0.090 ns in capture
and shift at the fast corner, is on a chain hop from the head switch
synchronizer into the Viterbi detector.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - power on the workload, with the pads (mW)
     - 65.58
     - 46.43
   * - core power (mW, target at most 36.0)
     - 45.05
     - 25.90
   * - clock power, sign-off's figure (mW)
     - 13.24
     - 7.31
   * - synthesized logic cells
     - 27,399
     - 25,821
   * - clock gates (register banks)
     - 3
     - 79 (78 on register banks, one on the self-test clock)
   * - SRAM delay chain cells
     - 2,175
     - 30
   * - static IR drop, VDD and VSS
     - 0.156%, 0.167%
     - 0.10%, 0.11%
   * - coverage, lines and branches
     - 99.63%, 99.39%
     - 99.64%, 99.40%
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - drain, servo latency, self-test
     - 2.000, 16.9, 5,140
     - 2.000, 16.92, 5,140

Not checked
-----------

Fill is outside sign-off's parasitics, as in earlier releases. The power
activity comes from a simulation without cell delays, so glitch power is left
out. 18 of the register next states in the RTL comparison rest on random
runs, not on a proof, as in release 1.1. The clock gates' enables are
exercised in capture by the design's own logic; no ATPG patterns are made.
