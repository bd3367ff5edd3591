First sign-off of the routed chip
=================================

The routed, sealed and filled layout of ``make final`` was judged by the
sign-off command group by group, each group in a run of its own, because a
whole run with the decks takes about an hour. Every figure below is from those
runs on the same layout.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, design, bench, coverage
     - pass
   * - mutants
     - open: 24 of 30 over all modules (bar 26), 17 of 20 in control logic
   * - gatesim, size, equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, antenna, power, ir
     - pass
   * - routing
     - open: 0 router violations, but 42 pad nets counted above Metal5
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
   * - lvs
     - pass
   * - drc
     - open: density and fill rules

Three faults of the configuration showed first and were mended. The routed
DEF names the flow platform's bond pad, which is not in the kit's view lists,
so every layout check stopped at::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
    cell referenced (bondpad_70x70) for instance (IO_BOND_u_pad_afe_a_gate)

The configuration now takes the platform's LEF and GDS lists, with which the
layout was made. The equivalence of the routed and the synthesized netlists
then failed on 4,656 of 4,679 registers, because scan was free; with scan held
off by ``[[inserted]]`` it passes 6 of 6. The crossing check listed 13
crossings with no entry; each now has its scheme, and the check passes 14 of
14. A net and a buffer of the self-test clock branch shared one name, which
stopped the netlist reader of the power and gate-level checks; the buffer was
renamed in the clock tree script.

.. list-table:: Slack after routing (ns), sign-off
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func, bist
     - +0.211
     - +0.759
     - +1.088
     - +0.321
     - +0.186
     - +0.103
   * - capture
     - +0.445
     - +2.034
     - +2.531
     - +0.198
     - +0.075
     - +0.002
   * - shift
     - +1.932
     - +4.914
     - +6.433
     - +0.093
     - +0.075
     - +0.002

The workload of the testbench gives 65.5 mW, of which 20.5 mW is in the pads,
and a static drop of 2.0 mV (0.17%) on the worse rail. Clock skew at the
registers is 1.17 ns with the delay chains of the wrapper registers, port skew
0.90 ns against the bound of 1.2 ns, and the worst clock slew 88 ps. The
utilization is 52.7% of the core.

The ``rtl`` check first failed on 3,218 registers with scan free, and passes
7 of 7 with scan held off. The main figures were then recorded in
``runs/signoff.csv`` by the sign-off command. Not run: a whole sign-off run
in one piece.

The figures of this record come from the runs it describes, recorded at
commit ``7f60d06``. The current sign-off figures are in ``runs/signoff.csv`` and
the record "Whole sign-off with the memory fault run".
