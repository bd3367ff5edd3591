Spare cells of the release 2.1 base
===================================

The base layout of release 2.1 is release 2.0 with 71 groups of spare cells,
so that a later change can be made in the metal layers alone. The stage
``make spares`` adds them to the placed design, and the clock tree stage
reads its database in place of the placed one. The figures below come from
one run of ``make place spares cts test_hold route final`` on commit
``015a303`` with the spare stage in the working tree, followed by the
sign-off checks structure, equiv, placement, clocks, slack, electrical,
routing, antenna and power. The placed design of release 2.0 was taken as it
was, and no cell of it moved when the spares took their sites.

Groups
------

.. list-table:: One group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs
   * - flop
     - sg13g2_sdfrbpq_1
     - 1
     - D, SCD, SCE and RESET_B tied low, CLK on the core clock
   * - mux
     - sg13g2_mux2_1
     - 2
     - tied
   * - nand, nor, xor
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_xor2_1
     - 1 each
     - tied
   * - aoi
     - sg13g2_a21oi_1
     - 1
     - tied
   * - inv, buf
     - sg13g2_inv_1, sg13g2_buf_1
     - 1 each
     - tied
   * - delay
     - sg13g2_dlygate4sd3_1
     - 1
     - tied
   * - diode
     - sg13g2_antennanp
     - 1
     - open
   * - tielo, tiehi
     - sg13g2_tielo, sg13g2_tiehi
     - 2, 1
     - drive at most 8 inputs each

The 22 tied inputs of a group take three tie cells under the fan-out limit
of 8. Ten groups stand in the two wrapper channels (five each, at least two
beside each macro), 52 on the lattice and 9 in its holes. The 994 spare cells
take 13,800 um2 (0.7% of the core). Without buffers, delay cells, ties and
the diode a group holds eight logic cells, 568 in all, which is 2.2% of the
25,821 logic cells. After legalization the widest group spans 47.5 um, and
no group's centre is more than 31.9 um from its target::

    spares: 71 groups, 10 in the wrapper channels, 52 on a lattice at a pitch of 135.0 um, 9 in its holes
    spares: 71 groups of 14 cells, 994 cells in all, 71 flops on the core clock; widest group 47.5 um, farthest 31.9 um from its target

.. image:: spares.png
   :width: 480
   :alt: routed distance to the nearest spare group

The picture (``make picture-spares SPARE_DEF=build/final/weaverbird.def``)
shows the rows of the final layout coloured by the routed
distance to the nearest group, green at the group and orange at 150 um, with
the strips in grey and the groups as white squares. The blue square marks
the cell farthest from a group.

Reach
-----

``make spare-reach`` measures the distance on a 2 um grid over the rows,
around the strips. On the final layout the largest routed distance is
138.0 um, against the bound of 150 um::

    spare reach: 26248 logic cells, 71 groups of 14 cells (aoi buf delay diode flop inv mux mux nand nor tiehi tielo tielo xor), 1562 tied inputs, 10 macros, grid 2 um
    spare reach: largest routed distance 138.0 um, from _23658_ at (676.6, 1272.0) to group 34 at (629.8, 1182.3), bound 150 um

The same script finds every group complete, every tie net inside its group
and every spare flop on a clock leaf after routing and the final stage, so
neither repair, hold repair nor buffering touched them. ``make
spare-reach-fails`` removes the middle group of the north wrapper channel
from a copy, and 44 logic cells are then farther than 150 um, the worst a
wrapper register 202 um from group 3.

Sign-off
--------

Structure, equivalence (with ``scan_en`` low), placement, clocks, slack,
electrical limits, antennas and power pass. Routing is open on the bond pads
of the 42 signal pads alone, as in release 2.0. The worst slack by mode and
corner, the output paths included:

.. list-table:: Worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 2.0
     - Setup spares
     - Hold 2.0
     - Hold spares
   * - func, bist
     - slow
     - +0.049
     - +0.052
     - +0.291
     - +0.340
   * - func, bist
     - typ
     - +0.651
     - +0.652
     - +0.176
     - +0.196
   * - func, bist
     - fast
     - +1.016
     - +1.017
     - +0.095
     - +0.099
   * - capture
     - slow
     - +0.617
     - +0.713
     - +0.291
     - +0.308
   * - capture
     - typ
     - +2.250
     - +2.155
     - +0.161
     - +0.173
   * - capture
     - fast
     - +2.658
     - +2.608
     - +0.090
     - +0.087
   * - shift
     - slow
     - +1.804
     - +1.922
     - +0.113
     - +0.089
   * - shift
     - typ
     - +4.813
     - +4.907
     - +0.161
     - +0.173
   * - shift
     - fast
     - +6.352
     - +6.427
     - +0.090
     - +0.087

.. list-table:: Power on the workload (mW), from ``make power-groups``
   :header-rows: 1

   * - Class or unit
     - Release 2.0
     - With spares
   * - clock tree
     - 6.90
     - 7.59
   * - spare cells
     -
     - 0.41
   * - unit ``spares`` (spare cells and their share of the clock tree)
     -
     - 1.05
   * - core (at most 36.0)
     - 25.90
     - 27.00
   * - total with the pads
     - 46.43
     - 47.52

Nearly all of the spares' power is clock: the 71 flops switch their clock
pins and the leaves that reach them every cycle, although they hold their
reset. The project's own checks pass on the layout with spares: the scan
shift through the chains of 1,173, 1,174, 1,173 and 1,174 flops with the 71
spare flops counted apart, the four-state run on the netlist with spares,
the floorplan check on the placed and the spared design, and the clock
offset of at least 1.166 ns slow and 0.503 ns fast.

Not checked here: DRC, LVS, gate-level simulation, crossings, the RTL
comparison, IR drop and the other checks that the sign-off run left out.

Release 3.0: a tie cell for each input
--------------------------------------

In release 2.1, 255 of the 1,562 tied inputs were points that a tie net
passed through on its way to another input, so 152 spare cells could not
be taken alone. Release 3.0 gives each tied input a tie cell of its own, 16
tie-low and 6 tie-high cells a group, so that every tie net has one input
and no wire of it can pass through another. A group now holds 33 cells and
needs about 340 um2 of free sites, which the rows beside the datapath offer
only at some lattice points within 30 um, so the groups are packed in rows
30 um wide (20 um before) at the nearest place with room within 45 um (30
um before). The spare reach script now also fails on a tie net with more
than one input, and ``make spare-reach-fails`` shows it on a copy in which
one tie net reaches a second input.

.. list-table:: Release 3.0 build (whole sign-off run of the release commit)
   :header-rows: 1

   * - Figure
     - Release 2.1 base
     - Release 3.0
   * - spare cells, in 71 groups
     - 994
     - 2,343
   * - tie cells
     - 213
     - 1,562
   * - tied inputs that a tie net passes through
     - 255 (in 152 cells)
     - 0
   * - largest routed distance from a logic cell to a group (bound 150 um)
     - 138.0 um
     - 142.0 um
   * - spare cells' own power (cells and leakage)
     - 0.41 mW
     - 0.49 mW

The count of inputs that a tie net passes through comes from the ECO
scripts' pin survey (``flow/eco_wire.py pins``) on the routed layout of the
release build, which tries to take each spare pin off its net: all 3,195
spare pins came free, and none is a junction. The 15 junctions that the
survey reports are scan data pins of chain flops, which the ECO may rewire
too and which are no spares. With their clock leaves the spares draw
1.29 mW of the core's 31.11 mW at 165 MHz (1.05 of 27.00 in release 2.1).
