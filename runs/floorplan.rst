Floorplan and placement
=======================

The layout was taken to placement and global routing on a synthesis netlist of
21,947 cells (3,628 registers), with the functional constraints. The die is
2,162 um square. It is set by the west and east pad rows: 19 pads of 80 um and a
1 um filler on each side of the I/O supply pad make 1,522 um, and the seal ring,
the bond pads and the corners add 320 um at each end. The cells at their scan
size (408,133 um2) and the macros (452,162 um2) would need a die of only
2,014 um at 53% utilization. The core starts 50 um inside the pads, so it is
1,421.76 x 1,417.50 um and holds cells and macros at 44.2% after placement.

.. image:: placement.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,162.00 x 2,162.00 um
   * - core
     - (370.08, 370.44) to (1,791.84, 1,787.94) um
   * - utilization after placement
     - 44.2%
   * - placement density target
     - 0.60
   * - scan chains
     - 4 x 907 flops, 91 mm between flops
   * - global routing, usage
     - 7.63%
   * - global routing, overflow
     - 2 gcell edges, 2 tracks, all with free tracks
   * - worst setup slack of core_clk, ideal clocks
     - +0.37 ns
   * - drop on VDD, VSS (vectorless, 136 mW of which 84 mW in pads)
     - 0.91%, 0.73%
   * - run time, floorplan to placement
     - 12 s

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - ``u_core.u_buffer_a.u_track_0.u_macro``
     - MX
     - (939.30, 1,578.44)
   * - ``u_core.u_buffer_a.u_track_1.u_macro``
     - MX
     - (1,375.14, 1,578.44)
   * - ``u_core.u_buffer_a.u_track_2.u_macro``
     - R0
     - (682.98, 1,452.10)
   * - ``u_core.u_buffer_a.u_track_3.u_macro``
     - R0
     - (1,118.82, 1,452.10)
   * - ``u_core.u_buffer_a.u_table.u_macro``
     - R0
     - (1,554.66, 1,452.10)
   * - ``u_core.u_buffer_b.u_track_0.u_macro``
     - R0
     - (939.30, 461.16)
   * - ``u_core.u_buffer_b.u_track_1.u_macro``
     - R0
     - (1,375.14, 461.16)
   * - ``u_core.u_buffer_b.u_track_2.u_macro``
     - MX
     - (682.98, 587.50)
   * - ``u_core.u_buffer_b.u_track_3.u_macro``
     - MX
     - (1,118.82, 587.50)
   * - ``u_core.u_buffer_b.u_table.u_macro``
     - MX
     - (1,554.66, 587.50)

Macro arrangement
-----------------

The strips were first centred on the core with 4.8 um between macros. Global
routing then showed its tightest spots in the narrow gaps between neighbouring
macros, where the vertical layers are blocked on both sides. Wider
gaps let vertical wires pass between the strips, and moving both strips against
the east edge gave the least overflow of the first routes. Each row below is one
run of the whole flow.

.. list-table::
   :header-rows: 1

   * - Strips
     - Gap (um)
     - First-route overflow (tracks)
     - Final overflow (edges)
     - Usage
     - Wire (um)
   * - centred
     - 4.8
     - 14,699
     - 4
     - 8.15%
     - 1,978,660
   * - west
     - 4.8
     - 14,507
     - 1
     - 8.13%
     - 1,981,288
   * - east
     - 4.8
     - 14,881
     - 26
     - 8.32%
     - 2,020,881
   * - centred
     - 19.2
     - 14,084
     - 1
     - 7.67%
     - 1,893,441
   * - west
     - 19.2
     - 13,817
     - 36
     - 7.64%
     - 1,887,523
   * - east
     - 19.2
     - 13,103
     - 2
     - 7.63%
     - 1,891,015
   * - centred
     - 38.4
     - 13,631
     - 14
     - 7.51%
     - 1,864,584
   * - east
     - 38.4
     - 13,369
     - 115
     - 7.46%
     - 1,860,760

Wrapper channels of 60 and 120 um instead of 90 um changed the first-route
overflow by less than 6% either way. Fencing each wrapper's cells into the
area in front of its macro raised the routed wire by a fifth to a quarter and the
first-route overflow to between 18,000 and 25,000 tracks, so the wrappers are
left to the placer. Their cells then lie between 35 um (inner strip) and 85 um
(outer strip) from the pin edge on average.

Supply pads
-----------

With the ring drawn by ``add_pdn_ring -connect_to_pads``, no strap reached any
pad of the north and south rows or the VDD pads of the west and east rows,
because the strap of the other net already took the pad's width::

    north vdd MX own-net shapes on pad: 0
    west vdd MXR90 own-net shapes on pad: 0
    west vss MXR90 own-net shapes on pad: 1

The grid stage therefore draws a strap of its own from each core supply pad to
its ring, on TopMetal2, or on TopMetal1 where it must pass under the other
ring. The first version put its vias on top of those of an existing strap, and
the router's checker found 894 faults (787 TopVia2 spacing, 106 TopVia2 short,
one TopMetal2 spacing). Keeping 5 um from every shape already drawn, and using
the existing strap where one joins the pad, left none. The places where the
straps meet the pads are written to ``build/pdn/sources.csv`` and serve as the
supply sources of the drop analysis.

Pad spacing
-----------

A DRC run of the kit's deck on every pair of abutting pad cells flagged Cnt.b
on the side of ``sg13g2_IOPadIOVdd`` that faces its neighbour, whatever that
neighbour is, and TV2.b between two ``sg13g2_IOPadVdd``, between
``sg13g2_IOPadVdd`` and ``sg13g2_IOPadIOVdd``, and the other way round. With a
``sg13g2_Filler200`` (1 um) between them both faults were gone.

Not checked
-----------

The full DRC deck was not run on the pad ring or the supply grid. Only the
router's own checker and the pairs of pads above were run. Setup fails in the
functional mode on scan paths into ``afe_clk`` registers (-0.90 ns), because the
chains cross domains by location and the scan data pins are timed although
``scan_en`` is held low. Hold into the macros (-0.48 ns) is left to the clock
tree, which must clock the macros ahead of their wrapper registers (Specification,
Memories). The
netlist was not yet complete, so the figures will move.

The figures of this record come from the runs it describes, recorded at
commit ``650efa0``. The current sign-off figures are in ``runs/signoff.csv`` and
the record "Whole sign-off with the memory fault run".
