ECO for release 1.1: the pilot frame interrupt
==============================================

Release 1.1 adds STATUS bits 13 (PILOT_FRAME) and 14 (PILOT_MISSED) and
their enables in IRQ_ENABLE. It is built as a functional ECO on the routed
database of release 1.0, which stays buildable unchanged. The RTL and
testbench changes are the patch ``eco/pilot_frame_interrupt.patch``, which
``eco/sources.py`` applies to a copy of the sources in ``build/eco/src``. The
layout change is the stage ``flow/eco.tcl``, and the ECO chip has its own
sign-off configuration, ``signoff/weaverbird_eco.toml``. The patch and that
configuration are part of commit ``7a749a1``. Since release 2.0 the patch is
folded into the sources. Release 2.1 replaced this stage with a metal-only
ECO on spare cells (record "ECO for release 2.1"), and the scripts named here
(``flow/eco.tcl``, ``flow/eco_patch.py``) are in commit ``7a749a1``.

The change
----------

In the register file the sticky bits and their enables grow from five to
seven. The new event is the servo link's frame load, which the patch brings
out as ``frame_start`` in the cycle whose closing edge loads A_DIFFERENCE to
PILOT_FLAGS. In release 1.0 the servo link registered that signal, but
nothing read the register, so synthesis had removed it. No register of the
1.0 netlist goes away.

Taking the logic from the resynthesized RTL
-------------------------------------------

The patched RTL is synthesized with the script and constraints of release
1.0. ``flow/eco_patch.py`` then gives every register output, input pin and
macro pin one random value in 65,536 patterns, shared by the release
netlist, the resynthesized one and the netlist of the routed database, and
evaluates every gate from its Liberty function. A register whose next state
differs between the two synthesized netlists, or that is new, gets the cone
of the resynthesized netlist. The cone is copied gate by gate until it
reaches a net whose patterns equal those of a net of the routed database,
which is then used in place of the rest of the cone. Nets that are nearly
constant over the patterns (fewer than 16 ones or zeros) are never matched,
so a rare function is copied rather than mistaken for another.

.. code-block:: text

    eco: 3 registers changed, 4 added, 24 gates copied, 14 gates removed, 64 nets mapped

The changed registers are ``irq``, ``read_data[13]`` and ``read_data[14]``,
and the new ones ``sticky[5]``, ``sticky[6]``, ``irq_enable[5]`` and
``irq_enable[6]``. The 24 gates are the new parts of the read-back
multiplexer of bits 13 and 14, the interrupt OR, the two sticky bits and the
two enables. The 14 gates of the old cones of ``irq`` and ``read_data[13:14]``
that no register reads any more are removed. The routed netlist is proved
equal to the patched RTL (``make eco-equiv``) before sign-off does it again.

Four pins of release 1.0 cells are connected anew, and no 1.0 cell is
resized. The data pins of ``irq``, ``read_data[13]`` and ``read_data[14]``
move to the outputs of their new cones, and the scan data pin of
``read_data[10]`` moves to the last new register of the chain. Every other
change to a 1.0 net is a new load on it.

In the layout
-------------

No cell of release 1.0 is moved or resized. Each new cell starts at the mean
of the cells that it connects to, every other cell is locked, and the
fillers within 12 um of the new cells (385) are taken out before detailed
placement puts the new cells into legal sites. The gaps are filled again
afterwards (373 fillers).

The new registers are scan flops. They join chain 1 between
``read_data[12]`` and ``read_data[10]``, the nearest pair of register file
flops whose scan enable net has room, so the chains hold 1,169, 1,174,
1,169 and 1,170 flops (0.43% apart, against 5%). The nearest ``core_clk``
leaf, ``clknet_leaf_29__00289_``, already drives eight registers, as does
every leaf of that tree within 150 um, and eight is Liberty's fan-out limit. The new
registers therefore get a leaf of their own: a copy of that leaf's buffer
(``pilot_eco_clkbuf_leaf``, sg13g2_buf_4) on the same parent net, which had
seven sinks. They keep the depth and buffer size of the leaves beside them.

One net, ``_03222_``, would have nine sinks with the new gates, so a buffer
(``pilot_eco_fanout10764``, sg13g2_buf_2) drives the four new loads. The
hold slack of every new end was at least 0.2 ns on the global routes, so no
delay cell was needed. Only the nets whose pins changed (72 and the
buffer's) lose their wires and are routed again, by incremental global
routing and detailed routing, which ended with no violation. The ECO stage
takes under a minute (17 s in the release run), and the seal ring, fill and
GDS of ``flow/final.tcl``, run unchanged on the ECO database, about 6 minutes.

.. list-table:: Cells of the register file's area, release 1.0 (left) and 1.1 (right); new cells red, removed cells orange, fillers dark grey
   :header-rows: 0

   * - .. image:: eco_before.png
          :width: 420
     - .. image:: eco_after.png
          :width: 420

Frozen figures and targets
--------------------------

The sign-off configuration of the ECO compares the final layout with the
final DEF of release 1.0, and keeps the pins, their order, the outline and
the placement of every 1.0 cell. The 14 removed gates are named in its
exceptions. The targets were set from the patch before the first sign-off
run of the ECO: 24 gates, four registers, one clock buffer and up to four
delay cells for hold. The fan-out buffer, found by the first sign-off run,
took one of the four places foreseen for delay cells. The bound on rerouted
nets, twice the 72 nets whose pins change, was set after a trial of the
frozen check alone had shown 102.

.. list-table:: Frozen figures of the ECO chip against its targets
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - cells added
     - at most 33
     - 30 (24 gates, 4 registers, the clock leaf buffer, the fan-out buffer)
   * - cells removed
     - at most 14
     - 14
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - at most 150
     - 103
   * - pins, pin order, outline, placement of the 1.0 cells
     - unchanged
     - 0 changes

Timing
------

The worst slack of every mode at every corner is that of release 1.0 to the
picosecond, except capture setup at the typical corner (1 ps less), because
the worst paths lie elsewhere. The new paths have over 2.7 ns of setup slack.

.. list-table:: Worst slack in ns, release 1.0 and the ECO chip
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func
     - slow
     - +0.211
     - +0.211
     - +0.321
     - +0.321
   * - func
     - typ
     - +0.759
     - +0.759
     - +0.186
     - +0.186
   * - func
     - fast
     - +1.088
     - +1.088
     - +0.103
     - +0.103
   * - bist
     - slow
     - +0.211
     - +0.211
     - +0.321
     - +0.321
   * - bist
     - typ
     - +0.759
     - +0.759
     - +0.186
     - +0.186
   * - bist
     - fast
     - +1.088
     - +1.088
     - +0.103
     - +0.103
   * - capture
     - slow
     - +0.445
     - +0.445
     - +0.198
     - +0.198
   * - capture
     - typ
     - +2.034
     - +2.033
     - +0.075
     - +0.075
   * - capture
     - fast
     - +2.531
     - +2.531
     - +0.002
     - +0.002
   * - shift
     - slow
     - +1.932
     - +1.932
     - +0.093
     - +0.093
   * - shift
     - typ
     - +4.914
     - +4.914
     - +0.075
     - +0.075
   * - shift
     - fast
     - +6.433
     - +6.433
     - +0.002
     - +0.002

Result of the release run
-------------------------

The whole sign-off run of commit ``7a749a1`` from a clean checkout
(``make -j2 signoff``, signoff 1.6d, 37 minutes) built release 1.0, then the
ECO on its routed database, and checked each with its own configuration:

.. code-block:: text

    SIGNOFF OPEN weaverbird (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN weaverbird-eco (not signed off): 30 passed; open: routing; not applicable: rebuilt, levels, faults

The one open check of both is the routing check's ``top_layer`` item, which
counts the bond-pad pins of the 42 signal pads on TopMetal2 as nets above
Metal5; it is a pending row of its own, retried in this run. For the ECO
chip: DRC ran 863 rules and density with no marker outside the kit's black
boxes; LVS passed 23 of 23 items (110,114 instances, 36,036 nets, 46 ports,
against 110,110 and 36,020 in release 1.0); static IR drop is 0.156% on VDD
and 0.167% on VSS; power on the workload is 65.58 mW (65.55 mW in 1.0);
coverage 99.63% of lines and 99.39% of branches; mutants 26 of 30 and 20 of
20 in control. The frozen check passed 5 of 5 items and the goals 9 of 9.
The ECO stage took 17 s and the seal ring, fill and GDS of the ECO 6 minutes
in this run.

What failed on the way
----------------------

- Sign-off's own timer cannot read the router's database (schema 0.139
  against 0.129), so the frozen check starts from the final DEF of release
  1.0, which holds the same layout.
- The first placement put the new cells about 640 um from the register file
  in both x and y, because a new cell's unplaced neighbours were counted at
  the origin.
- The nearest clock leaves were full, which led to the twin leaf above.
  Clock nets were first left out of the nets to route again, so the parent
  net would have kept its old wire without the new buffer's pin. That was
  mended before the first sign-off run.
- The first sign-off run of the ECO failed electrical (``_03222_/Y`` at nine
  sinks in every mode and corner), which the fan-out buffer mended. It also
  failed the bench, coverage, mutants and gate simulation, because the
  ``spi`` run writes 0xFFFF to IRQ_ENABLE and the testbench's models had
  five sticky bits. The models now have seven.
- Sign-off allows twelve bench runs. The new ``pilot_frame`` run is a run
  of its own, and the ``parity`` and ``ready`` runs of release 1.0 now
  share one (``+test=parity +seed=7 +then=ready +then_seed=8``), with a
  reset of the chip and of every model between them. ``ready`` gives the
  same results there as alone.
- The router's image writer cannot mark cells without a window, so the
  pictures are drawn from the DEF placements by ``flow/eco_picture.py``.

Not checked
-----------

The fill is outside sign-off's parasitics, as in release 1.0. The change of
coupling that the rerouted nets bring to their neighbours is in the
extracted parasitics. The ``pilot_frame`` run checks the cycle of
``servo_frame``'s first rise in every frame, but a PILOT_FRAME set one cycle
late is caught only in frames whose first bit leaves one core cycle after
the frame start, since in the others the late edge still fits the rule. It
does not check a clear one cycle before or after a frame start.
