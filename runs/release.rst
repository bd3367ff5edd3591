Release 1.0
===========

Release 1.0 is commit ``75b37b8``, tagged ``v1.0``. It was built from a
clean checkout with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` took it from the RTL to the sealed, filled GDS, checked the pad list against
the interface chapter, and ran every sign-off check on the result. ``make
handoff`` then wrote the hand-off views from the same build.

Result
------

The run took 51 minutes (the flow 9, DRC 42) and ends open on the routing
check alone, as the run of ``5c0ae56`` did::

    PASS  mutants      2 of 2 items passed, 634 s
    OPEN  routing      5 of 6 items passed, 481 s
            fail top_layer: 42 nets above Metal5: afe_a_gate on TopMetal2 at 105.000 1722.000 um, ...
    PASS  lvs          23 of 23 items passed, 951 s
    PASS  drc          3 of 3 items passed, 2529 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The commits between ``5c0ae56`` and the release change documents, the
hand-off script and comments alone. The GDS is the same as in that run (the
same SHA-256), and so are the slack in every mode and corner, the workload
power, the static drop, the coverage and the mutant figures. The 16 recorded
figures of ``runs/signoff.csv`` were written again unchanged. Of all the
figures in the report only the bench's simulation time differs (17.8 s for
the twelve runs, against 14.4 s).

.. list-table:: Hand-off views of the release build
   :header-rows: 1

   * - File
     - Size (bytes)
   * - ``weaverbird.gds``
     - 127,342,600
   * - ``weaverbird.lef``
     - 457,463
   * - ``weaverbird.v``
     - 5,025,948
   * - ``weaverbird.sdc``
     - 14,438
   * - ``weaverbird.spef``
     - 48,126,390
   * - ``weaverbird_slow.lib``
     - 104,276
   * - ``weaverbird_fast.lib``
     - 103,052

Not checked
-----------

As in the fault run: the fill is outside sign-off's parasitics (estimate in
the record "Whole sign-off from a clean checkout"), 18 register next states
of the RTL comparison rest on random runs, and the fault model is compared
with the kit's model only on the accesses this chip makes. The hand-off
views are not read back by another tool here, and the Liberty models leave
out the path exceptions that name a ``-through`` or ``-to`` point.
