Whole sign-off from a clean checkout
====================================

Each run below started from a fresh clone with an empty build folder and
took the chip from the RTL to the sealed, filled GDS before every sign-off
check ran on it in one piece. The flow took about 9 minutes, of which 7.5
were the GDS and fill, and the sign-off checks about 48 minutes, of which
DRC took 40. A rebuild from the same commit in the working build gave the
same DEF and, since the GDS is written without time stamps, the same GDS.

Fill to the density rules
-------------------------

The earlier sign-off of the layout by groups failed the global GatPoly
density (12.5%, rule 15%) and 14 windows of 800 um on Metal2 to Metal5 under
the 25% coverage rule, all four central windows among them. The row cells'
own GatPoly, mostly in the filler cells, gives about 24% over the core, but
the die is set by the pad rows, and the pad ring, which carries no GatPoly,
covers about a third of it. The fill therefore now reaches out from 6 um
inside the seal ring (4.9 um is the rule between Activ and the ring), beside
the bond pads too, in rows of 4.4 x 3.4 um Activ and 5.0 x 3.4 um GatPoly
1.1 um apart. The core's routing left the central windows at 18 to 26% on
Metal2 to Metal5 after the tiles on the fixed grid, so a third pass puts
fill into the room that is left at 0.6 um from any metal.

The first whole run, at commit ``2b50d12``, passed the density rules
(GatPoly 15.69%, Activ 35.92%) but failed the fill rules of the extra deck
on the third pass, which had cut the room into pieces of any shape::

    FAIL  drc          3 of 14 items passed, 2887 s
            fail rule/M2Fil.a1: 519 of 'Min. Metal2:filler width = 1.00' at (1703.05, 1720.95) ...
            fail rule/M2Fil.b: 285 of 'Min. Metal2:filler space = 0.42' at (1791.20, 1227.40) ...
            fail rule/metal3_filler_Offgrid: 1360 of '3.1 metal3_filler_Offgrid: ...' at (2007.35, 1965.00) ...

Pieces that the sizing had left overlapping merged into shapes that
narrowed across a corner, pieces of neighbouring room faced each other
diagonally, and the slanted metal of the corner pads put fill corners off
the 5 nm grid. The third pass now draws rectangles alone: whole ones as they
are, and of other room the largest horizontal or vertical slabs that keep
0.6 um to each other, each drawn in to the grid, with any two pieces still
closer than 0.6 um dropped.

.. list-table:: DRC markers of the fill rules, whole runs
   :header-rows: 1

   * - Rule
     - ``2b50d12``
     - ``69cd7b1``
   * - Metal2 to Metal5 fill width (MxFil.a1)
     - 3,431
     - 0
   * - Metal2 to Metal5 fill space (MxFil.b)
     - 1,333
     - 0
   * - Metal3 to Metal5 fill off grid
     - 4,099
     - 0

The first run also failed ``record``: nine figures that the sign-off command
now records (the bench's three, the exceptions and the timed endpoints among
them) were not in ``runs/signoff.csv``. The second run was made with
``--record``.

Result
------

The second run, at commit ``69cd7b1`` with ``--record``, ends open, with
every failure listed in the open items::

    PASS  drc          3 of 3 items passed, 2690 s
    OPEN  mutants      1 of 2 items passed, 676 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    OPEN  routing      5 of 6 items passed, 538 s
            fail top_layer: 42 nets above Metal5: afe_a_gate on TopMetal2 at 105.000 1722.000 um, ...
    SIGNOFF OPEN weaverbird (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record

Lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals
pass. The DRC decks ran 863 rules and the density rules and found nothing;
the 760 markers where a bond pad meets its I/O cell lie inside the kit's
black boxes and are not counted.

.. list-table:: Global density (DRC deck), percent of the die
   :header-rows: 1

   * - Layer
     - Rule
     - Groups, first fill
     - Whole run
   * - Activ
     - 35 to 55
     - 35.08
     - 35.92
   * - GatPoly
     - at least 15
     - 12.47
     - 15.69
   * - Metal1
     - 35 to 60
     - 38.73
     - 38.73
   * - Metal2
     - 35 to 60
     - 36.35
     - 44.58
   * - Metal3
     - 35 to 60
     - 44.72
     - 51.66
   * - Metal4
     - 35 to 60
     - 45.25
     - 54.19
   * - Metal5
     - 35 to 60
     - 43.90
     - 52.48

Counted over the drawn and fill shapes of the GDS, the four central windows
of 800 um now hold 32.6 to 33.9% on Metal2, 33.9 to 34.6% on Metal3, 40.1
to 42.1% on Metal4 and 36.7 to 41.5% on Metal5, where the deck asks 25%.

.. list-table:: Slack (ns), whole run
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

Total negative slack is zero in every mode at every corner. The static drop
is 1.88 mV (0.16%) on VDD and 2.00 mV (0.17%) on VSS at the workload's
65.5 mW, of which 20.5 mW is in the pads. Coverage is 99.3% of lines and
98.8% of branches; the mutants caught are 25 of 30 over all modules and 17
of 20 in control logic.

Not checked
-----------

Fill lies in the GDS alone, so sign-off's extracted parasitics, and with
them the slack and power above, leave out its coupling. The third pass keeps
0.6 um from signal wires, against 0.21 um between the wires themselves.
``make fill-timing`` bounds the effect with the flow's own extraction and
timer at the slow corner: the 506,125 metal fill shapes become one grounded
net, where the real fill floats. The flow's extraction reads the port nets
far higher than sign-off does, so only the differences count::

    fill timing: without fill
    worst slack max -2.852
    core_clk worst: u_core.u_channel_a.u_pilot.in_phase_1[24]$_DFFE_PP0P_/D ...  0.448 (MET)
    hold: u_core.u_buffer_b.u_table.write_data_q[10]$_DFF_PP0_/SCD ...  0.334 (MET)
    fill timing: with 506125 fill boxes grounded
    worst slack max -3.010
    core_clk worst: u_core.u_channel_a.u_pilot.in_phase_1[24]$_DFFE_PP0P_/D ...  0.399 (MET)
    hold: u_core.u_buffer_b.u_table.write_data_q[10]$_DFF_PP0_/SCD ...  0.349 (MET)

The worst path between registers loses 0.049 ns of setup slack, and the
worst path of all, from the scan input ``afe_b_sample[1]`` to the pilot
demodulator (sign-off's worst at +0.211 ns), loses 0.158 ns. On sign-off's
figures that path would keep about +0.05 ns with grounded fill. The scan
data pin with sign-off's least hold slack (+0.002 ns at the fast corner in
capture and shift) gains 0.015 ns at the fast corner, because its clock and
data slow alike and the data path is the longer. These are estimates, not
sign-off results.
