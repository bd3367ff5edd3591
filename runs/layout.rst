Clock tree to sign-off
======================

The placed design was taken through the clock tree, routing, fill, seal ring
and GDS with the functional constraints, repaired at both corners, and judged
by sign-off for slack, electrical limits, clocks, routing and antennas. The
memory clock offset that decided the tree is recorded in the memory clock
offset record.

.. image:: routed.png

Clock tree
----------

The balanced tree of ``core_clk`` reaches 4,681 sinks through 783 buffers in
up to 11 levels, with at most 8 loads on a leaf. ``afe_clk`` and ``spi_clk``
start at their pads and pass their test multiplexers, whose test inputs the
tree builder balances with ``core_clk``, so the test modes see one tree. The
divided clocks start at their multiplexers and reach the forwarded clock pads.
``scan_en`` keeps the buffer tree that repair built at placement, and sign-off
finds no fanout above 8.

.. list-table:: Mean clock arrival at the registers (sign-off, func)
   :header-rows: 1

   * - Clock
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - core_clk
     - 2.12
     - 1.35
     - 0.91
   * - afe_clk
     - 1.31
     - 0.83
     - 0.55
   * - spi_clk
     - 1.46
     - 0.94
     - 0.62
   * - div2_clk
     - 2.90
     - 1.84
     - 1.22
   * - div4_clk
     - 2.74
     - 1.74
     - 1.17

Sign-off gives a port skew of 0.90 ns (shift mode, slow corner, bound 1.2 ns)
and a worst clock slew of 88 ps at the typical corner. The registers on port
paths lie within 0.08 ns of each other in every clock of the functional mode at
the slow corner.

.. list-table:: Port registers, routed, slow corner
   :header-rows: 1

   * - Clock
     - Registers
     - First (ns)
     - Mean (ns)
     - Last (ns)
   * - afe_clk
     - 114
     - 1.189
     - 1.226
     - 1.232
   * - spi_clk
     - 36
     - 1.281
     - 1.318
     - 1.352
   * - div2_clk
     - 11
     - 2.397
     - 2.400
     - 2.401
   * - div4_clk
     - 2
     - 2.388
     - 2.388
     - 2.388

The macros lead their wrapper registers by 1.08 ns at the slow corner and
0.47 ns at the fast corner, both on the routed layout.

Repair
------

Hold repair found no repair for the scan data pin of
``u_core.u_streamer.fmt_data[4]``, which is driven by the divider register
``u_core.u_clocks.div2_q``. That register also feeds the ``div2_clk``
multiplexer, so its net is part of the clock network and repair does not
buffer it (-0.47 ns at the slow corner). The clock tree stage now puts a delay
cell ahead of any scan data pin that still misses hold after repair.

Routing
-------

Global routing on Metal1 to Metal5 started with 12,907 tracks of overflow on
9,779 gcell edges and ended with one edge over its adjusted capacity by one
track, with free tracks left. The tightest area, at (1,108.8, 662.4) um, is
80% of what detailed routing can fill. Antenna repair on the global routes
added 4 diodes. Filler cells (no decap) were placed before detailed routing,
which left 15,823 violations after its first pass and none after the second.
Its antenna cure added 132 jumpers and 3 diodes. ``check_antennas`` then finds
no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - signal wire
     - 1,858,500 um
   * - vias
     - 256,083
   * - router violations
     - 0
   * - antenna violations
     - 0
   * - utilization after the clock tree
     - 53%
   * - clock tree, route and final stages
     - 18 s, 35 s and 99 s

Timing
------

The flow's own figures use placement or global-route parasitics. The routed
figures are sign-off's, which extracts the layout afresh. TNS is 0 in every
row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - clock tree
     - func
     - +0.16
     - +1.06
     - +0.13
     - +0.02
   * - global route, repaired
     - func
     - +0.23
     - +1.09
     - +0.32
     - +0.10
   * - routed
     - func
     - +0.21
     - +1.09
     - +0.32
     - +0.10
   * - routed
     - bist
     - +0.21
     - +1.09
     - +0.32
     - +0.10
   * - routed
     - capture
     - +0.44
     - +2.53
     - +0.20
     - +0.002
   * - routed
     - shift
     - +1.93
     - +6.43
     - +0.09
     - +0.002

The worst setup path in func is the one-cycle bound from the scan input
``afe_b_sample[1]`` to a scan data pin in the pilot demodulator. Hold in
capture and shift is repaired by no step of the flow, which times func alone,
and is met by 2 ps at the fast corner.

The extraction of the flow's final stage reports every port net open between
the pad pin and the bond pad, and gives each about 1.8 pF. Its routed setup
figures are therefore 2 to 3 ns worse than sign-off's at the ports (sign-off
reads about 0.2 pF on the same nets), and they are not used here.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 72 of 72
   * - electrical
     - pass, 37 of 37
   * - clocks
     - pass, 35 of 35
   * - antenna
     - pass
   * - routing
     - fail, 5 of 6

The routing check counts the bond pad terminals as nets above Metal5::

    fail top_layer: 42 nets above Metal5: afe_a_gate on TopMetal2 at 105.000 1722.000 um, afe_a_sample[0] on TopMetal2 at 105.000 1242.000 um, ...

Each port's only pin is its bond pad on TopMetal2, so this holds for every
signal pad. The router's checker finds no marker, and no signal wire runs
above Metal5.

Sign-off also needs the pads and bond pads among its macros, or it cannot
read the DEF (``unknown library cell referenced (bondpad_70x70)``). The run
above used a copy of the configuration with ``sg13g2_IOPadIn`` (the kit's I/O
LEF and GDS) and ``bondpad_70x70`` added as macros. The pad placement gives
each terminal a pin on the pad cell and one on the bond pad, and the router's
checker refuses a terminal with two pins (``DRT-0302``), so the final stage
keeps the bond pad's pin alone.

GDS, seal ring and fill
-----------------------

The fill below was later replaced by one that passes the density and fill
rules, recorded with the whole sign-off run.

The final stage writes the DEF and the database before extraction, then the
kit's seal ring script draws a ring over the whole die (2,162 um), and the GDS
is merged in KLayout from the DEF, the kit's cell, pad and memory layouts and
the bond pad of the flow's platform. Seal ring and fill are plain shapes in
the top cell. Unused library cells are pruned, so ``weaverbird`` is the only
top cell.

Fill is drawn on a fixed grid of tiles, each kept whole and clear of other
metal by 1.2 um (3 um on the top metals), with small squares in the gaps the
tiles leave. Metal fill covers the pad ring, off the pads' own metal, but not
the macros. Activ and GatPoly fill go only where no cell stands, so only
around the core and the macro halos, because filler cells cover the rest of
the rows. The kit's density rules were run by sign-off on a first fill that
left the pad ring empty::

    'GFil.g', 'M1.j', 'M2.j', 'M1Fil.h', 17 x 'M2Fil.h', 4 x 'M3Fil.h', 3 x 'M4Fil.h', 3 x 'M5Fil.h'

The fill over the pad ring raised the global densities as follows, counted
over drawn and fill shapes of the whole die. The deck reads Metal1 lower
than this count (32.7% for the first fill, against 36.6%) and agrees within
0.3 points on Metal2 and GatPoly.

.. list-table:: Global density, percent of the die
   :header-rows: 1

   * - Layer
     - Rule
     - Pad ring empty
     - Pad ring filled
   * - Activ
     - 35 to 55
     - 35.1
     - 35.1
   * - GatPoly
     - at least 15
     - 12.5
     - 12.5
   * - Metal1
     - 35 to 60
     - 36.6
     - 42.6
   * - Metal2
     - 35 to 60
     - 25.1
     - 36.5
   * - Metal3
     - 35 to 60
     - 43.9
     - 44.8
   * - Metal4
     - 35 to 60
     - 44.3
     - 45.3
   * - Metal5
     - 35 to 60
     - 43.9
     - 44.9
   * - TopMetal1
     - 25 to 70
     - 50.3
     - 50.5
   * - TopMetal2
     - 25 to 70
     - 48.4
     - 50.8

GatPoly stays under its bound because the die is set by the pad rows and the
core is half filler cells, which carry no poly. Poly fill needs room in the
rows, for example by leaving filler cells out of long empty runs.

Decks
-----

The decks ran in a sign-off run of their own on the GDS with the first fill,
in 40 minutes. LVS passed (23 of 23 items, pads, bond pads and macros as the
kit's black boxes). DRC passed 3 of 13 items: the front-end, well and extra
rules found nothing. The back-end rules
found the following, besides the density rules above and the kit's bond pad
against its pad cell (``Pad.fR``), which sign-off notes and does not count:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Cause and fix
   * - ``gatpoly_filler_Offgrid``
     - 17,046
     - tile sizes and pitches were truncated to whole nanometres, one below
       the grid; they are now rounded
   * - ``TM1Fil.c``
     - 5
     - TopMetal1 fill within 3 um of pad metal, when the pads were kept out
       by their outlines plus 2 um; fill now keeps 3 um from the pads' own
       TopMetal1

The whole decks were not run again on the current fill. The kit's density
rules alone, run on it by the kit's own script, leave GatPoly (12.47%) and 14
windows of 800 um whose Metal2 to Metal5 cover lies under 25% (down to 18.1%
on Metal2)::

    'GFil.g', 4 x 'M2Fil.h', 4 x 'M3Fil.h', 3 x 'M4Fil.h', 3 x 'M5Fil.h'

These windows were not located further.

Not checked
-----------

The antenna check cannot see the inputs of the bond pads and the output pads,
whose LEF has no gate area. Hold in the test modes is met at sign-off but not
kept in hand by the flow.

The figures of this record come from the runs it describes, recorded at
commit ``f3c7e93``. The current sign-off figures are in ``runs/signoff.csv`` and
the record "Whole sign-off with the memory fault run".
