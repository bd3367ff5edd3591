Integration
===========

Weaverbird-RDC is one flat die on IHP SG13G2, 2,162 um square, with a single
ring of 58 pads: 42 signal pads and 16 supply pads, four supply pads on each
edge. Port functions and the board timing are defined in the interface
chapter.

Die and pads
------------

The die side is set by the west and east pad rows. Each holds 19 pad cells of
80 um and a filler of 1 um on either side of its I/O supply pad, 1,522 um in
all. The corner cells (180 um), the bond pads (70 um) and the seal ring band
(70 um) add 320 um at each end, which gives 2,162 um. The north and south rows
(11 and 9 pads) are centred on their edges. The core starts 50 um inside the
pad cells, on the cell row grid, and leaves that band to the core supply ring.

.. list-table:: Outline of the final layout, in um from the south-west die corner
   :header-rows: 1

   * - Item
     - Extent
   * - die
     - (0, 0) to (2,162, 2,162)
   * - seal ring band
     - the outer 70 um of each side
   * - bond pads
     - 70 to 140 um from the die edge, centres at 105 um
   * - pad cells and corners
     - 140 to 320 um from the die edge
   * - core
     - (370.08, 370.44) to (1,791.84, 1,787.94), 1,421.76 x 1,417.50 um

The seal ring is drawn by the kit's seal ring generator for the full die. Its
shapes lie between 25.0 and 36.4 um from the die edge.

Each pad cell has a bond pad of its own (bondpad_70x70) against its outer side,
centred on the pad cell. The bond pad is 70 x 70 um, stacked from Metal2 to
TopMetal2, with a passivation opening of 65.7 um square at its centre. The
wire lands on TopMetal2. The bond pad pitch is 80 um, and 81 um on either
side of each sg13g2_IOPadIOVdd pad, whose 1 um fillers clear the kit's contact
and via rules.

.. list-table:: Pad cells
   :header-rows: 1

   * - Cell
     - Use
     - Count
   * - sg13g2_IOPadIn
     - inputs
     - 24
   * - sg13g2_IOPadOut30mA
     - byte bus, servo link and their clocks (east)
     - 14
   * - sg13g2_IOPadOut16mA
     - ``spi_miso``, ``irq``, ``bist_done``, ``bist_fail``
     - 4
   * - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - core supply, one of each per edge
     - 4 and 4
   * - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - I/O supply, one of each per edge
     - 4 and 4
   * - sg13g2_Corner
     - corners
     - 4

The gaps between the pads are closed with the kit's pad fillers, so the pad
cells, fillers and corners form one continuous ring.

Pad list
--------

The table below is generated from the final layout by ``flow/pad_list.py``
(``make pad-list``), which also compares it with the port table of the
interface chapter and fails on any difference in the ports, their widths,
edges, directions or pad cells. Pads are numbered along each edge from the
corner named in the table title. The offset is the distance of the pad centre
from that corner, measured along the edge, and the bond pad centre is given in
die coordinates. Budgets and their reference clocks are those of the interface
chapter's board timing, which holds for a load of 10 pF on each output.

.. include:: pad_list.rst

Supply
------

The chip has two supplies. VDD and VSS feed the core, the SRAM macros and the
vdd and vss rails of the pad ring. IOVDD and IOVSS feed the pad drivers and
input stages through the iovdd and iovss rails.

.. list-table:: Supply voltages at the sign-off corners
   :header-rows: 1

   * - Corner
     - VDD (V)
     - IOVDD (V)
     - Temperature (C)
   * - slow
     - 1.08
     - 3.0
     - 125
   * - typical
     - 1.20
     - 3.3
     - 25
   * - fast
     - 1.32
     - 3.6
     - -40

The pad cells abut through the fillers and corners, so the four rails of the
pad ring run around the whole die. The I/O supply pads feed only these rails.
Each core supply pad also feeds the core ring through a strap of its own. The
ring is 15 um wide for each net on TopMetal1 and TopMetal2 and starts 4 um
outside the core, and the grid on the two top metals carries the supply on to
the cell rails and the macro straps.

.. list-table:: Supply pads by edge
   :header-rows: 1

   * - Edge
     - Core ring, VDD
     - Core ring, VSS
     - Pad ring only
   * - west
     - ``u_pad_west_vdd``, TopMetal2 strap
     - ``u_pad_west_vss``, TopMetal2 strap
     - ``u_pad_west_iovdd``, ``u_pad_west_iovss``
   * - east
     - ``u_pad_east_vdd``, TopMetal2 strap
     - ``u_pad_east_vss``, TopMetal2 strap
     - ``u_pad_east_iovdd``, ``u_pad_east_iovss``
   * - north
     - ``u_pad_north_vdd``, TopMetal2 strap
     - ``u_pad_north_vss``, TopMetal1 strap
     - ``u_pad_north_iovdd``, ``u_pad_north_iovss``
   * - south
     - ``u_pad_south_vdd``, TopMetal2 strap
     - ``u_pad_south_vss``, TopMetal1 strap
     - ``u_pad_south_iovdd``, ``u_pad_south_iovss``

The static drop below was computed with the four core supply pads of each
rail as its sources, so it assumes that all of them are bonded. The I/O
supply was not part of that analysis. The figures come from the whole
sign-off run of the release commit ``75b37b8``, recorded in the run record
"Release 1.0", at the workload's power.

.. list-table:: Power and static IR drop, sign-off run of ``75b37b8``
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - workload power
     - 65.5 mW, of which 20.5 mW in the pads
     -
   * - static drop on VDD
     - 1.88 mV (0.16%)
     - 3% (36 mV)
   * - static drop on VSS
     - 2.00 mV (0.17%)
     - 3% (36 mV)

Power-up, reset and clocks
--------------------------

The design sets no order between VDD and IOVDD beyond the reset rules of the
interface chapter, and the kit's pad documentation gives none. The chip has
no power-on reset, so its registers and outputs are undefined until
``rst_n`` is asserted. A board brings the chip up as follows:

1. Hold ``rst_n`` low while VDD and IOVDD come up, in either order.
2. Start ``core_clk`` and ``afe_clk``. The release of ``rst_n`` passes a
   two-flop synchronizer in each of these two clock domains, and ``afe_clk``
   must not stop while ``rst_n`` is high.
3. Release ``rst_n`` while ``spi_cs_n`` is high, and keep ``spi_cs_n`` high for
   1 us after the release. The first SPI frame after that is taken whole.

``rst_n`` is asserted asynchronously and must stay low for at least 16 ns.
Within 16 ns of its fall, and for as long as it stays low, ``fmt_valid``,
``fmt_block_start``, ``servo_frame``, ``servo_data``, ``spi_miso``, ``irq``,
``bist_done`` and ``bist_fail`` are low. The bound is the timer's 12.8 ns at
the slow corner into 10 pF plus 25%, and the delayed simulations check it at
every fall of ``rst_n``. ``fmt_clk`` and ``servo_clk`` run
while ``rst_n`` is high. The first sample taken after the release is the one on
the third rising edge of ``afe_clk``, or the fourth where the synchronizer
resolves late.

.. list-table:: Clocks at the pins
   :header-rows: 1

   * - Clock
     - Direction
     - Frequency
     - Waveform
   * - ``core_clk``
     - in
     - up to 165 MHz (6.0605 ns) and not slower than ``afe_clk``, 25 MHz
       for scan shift
     - 50% duty cycle in the constraints
   * - ``afe_clk``
     - in
     - up to 80 MHz, free running
     - high and low for at least 4 ns each
   * - ``spi_clk``
     - in
     - up to 10 MHz, only inside a frame
     - idle low (SPI mode 0), 50% duty cycle in the constraints
   * - ``fmt_clk``
     - out
     - 82.5 MHz at 165 MHz, ``core_clk`` divided by 2
     - from a divider register
   * - ``servo_clk``
     - out
     - 41.25 MHz at 165 MHz, ``core_clk`` divided by 4
     - from a divider register

The interface chapter bounds the duty cycle of ``afe_clk`` alone. The design
was timed with the other two input clocks at 50%.

In normal operation a board must not:

- drive ``test_mode`` or ``scan_en`` high, because the functional mode was
  timed and verified with both held low,
- stop ``afe_clk`` while ``rst_n`` is high,
- start an SPI frame within 1 us of the release of ``rst_n``, or hold
  ``spi_cs_n`` high for less than 200 ns between frames,
- raise ``head_switch`` less than 4,096 ``afe_clk`` periods after its last
  rising edge, or hold it high for less than two ``afe_clk`` periods,
- load an output beyond 10 pF, the load at which the board timing holds,
- wire ``irq`` with open-drain sources on a shared interrupt line. The pin
  is a push-pull output in both polarities and drives the line high while
  no interrupt is pending with IRQ_LOW set, so an active-low board gives it
  a line of its own. Such a board must ignore the line from the assertion
  of ``rst_n`` until firmware sets IRQ_LOW, because ``rst_n`` clears
  IRQ_LOW and the pin is then low.

Hand-off views
--------------

``make handoff`` writes the views of release 3.1 into ``build/handoff`` from
the final database (``build/final``). The router reads the final database once for each corner,
with the Liberty views of that corner and the constraints of the functional
mode, so the timing views hold the functional mode alone. The slow run
also writes the views that do not depend on the corner, and a run for each
grade writes that grade's constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - Made by
   * - ``weaverbird.gds``
     - the final layout with seal ring and fill
     - none
     - copied from the final stage
   * - ``weaverbird.lef``
     - abstract of the die: a 2,162 um square block with its pins on
       TopMetal2 at the bond pads, and obstructions over the rest
     - none
     - the router's abstract writer, in the slow run
   * - ``weaverbird.v``
     - netlist of the final database, with the pad cells, macros, tap cells
       and clock tree, without the core fillers, bond pads, corners and pad
       fillers
     - none
     - the router's netlist writer, in the slow run
   * - ``weaverbird.sdc``, ``weaverbird-137.sdc``
     - the functional constraints of the 165 MHz and the 137.5 MHz grade as
       the timer read them, board loads of 10 pF included, the board's input
       driver left out (see below)
     - none
     - the timer, in a run of its own for each grade
   * - ``weaverbird_slow.lib``, ``weaverbird_fast.lib``
     - timing model of the chip at its pins, with the clock trees propagated
       and the wires of ``weaverbird.spef``
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - the timer, from the final database, one run for each corner
   * - ``weaverbird.spef``
     - parasitics of the routed nets, coupling included
     - one for both corners
     - extraction of the final database with the platform's RC rules, in the
       slow run
   * - ``slow.log``, ``fast.log``, ``weaverbird.log``, ``weaverbird-137.log``
     - the log of each run
     -
     -

The views leave out the following:

- The metal fill lies in the GDS alone and is in none of the other views, so
  the SPEF has no coupling to it. The effect on the worst path is estimated in
  the run record "Whole sign-off from a clean checkout" (section Not checked).
- The platform has one set of extraction rules, so the SPEF carries no RC
  corner of its own. Sign-off extracts its slow and fast corners with maximum
  and minimum RC instead, so the views' delays can differ slightly from
  sign-off's.
- The Liberty models leave out the path exceptions that name a ``-through`` or
  ``-to`` point, such as the bounds on the static outputs and on the clock
  crossings, so they can be tighter than the chip.
- The SRAM timing comes from the kit's Liberty views of the macros. The slow
  run uses their 1.08 V, 125 C view and the fast run their 1.32 V,
  -55 C view.
- Each output drives 10 pF, above the Liberty capacitance limit of its pad
  (2.1 pF for the 16 mA and 2.6 pF for the 30 mA pads at the slow corner) but
  inside the pads' delay tables (15 and 30 pF). The Liberty models keep the
  pads' own limits.
- The constraints drive every input from an sg13g2_buf_4 as a stand-in for
  the board. The hand-off runs read them without that driver, so the SDC
  view has no driving cell and the board gives its own. The Liberty models
  came out byte for byte the same with and without it (release 1.1 build of
  commit ``7a749a1``, slow corner; not compared again for release 2.0), so the timer's model writer does not put
  the input driver into the arcs; only the path report in ``slow.log``
  changes (``fmt_valid`` arrives at 9.895 ns without the driver, 12.075 ns
  with it on ``core_clk``).
- The LEF gives each supply net one pin, on its west bond pad. The
  other three bond pads of each supply are in the pad list.

Releases
--------

Release 2.0 is a new layout of the whole chip with register clock gating.
The die, the outline, the pad ring, the bond pads and the pin order are
those of releases 1.0 and 1.1: the pad list generated from the release 2.0
layout (``make pad-list``) is the same as before, and a board designed for
an earlier release takes a release 2.0 part unchanged. The board timing,
supplies, power-up, reset and clock rules above hold for all three
releases. The core draws less: 25.9 mW on the workload run against 45.1 mW
(sign-off power check, pads left out), so the core supply current falls by
about 16 mA at 1.2 V.

The views change in their contents, not in their kind. The netlist holds 78
more clock gate cells (``sg13g2_slgcp_1``) and ten SRAM delay chains of three
cells in place of 725, and its cell count falls from the removed
multiplexers. The Liberty models have the same pins and arcs; their delays
follow the new clock trees (``fmt_valid`` arrives at 9.857 ns on
``core_clk`` at the slow corner, 9.895 ns in release 1.1). View sizes of the
release 2.0 build: LEF 501,851 bytes, netlist 4,593,798, SPEF 44,321,325,
slow Liberty 109,794, fast Liberty 108,296, GDS 125,214,398. The SDC view is
11,183 bytes, as in release 1.1.

Release 1.1 added the pilot frame interrupt (STATUS bits 13 and 14 and their
enables in IRQ_ENABLE) by an ECO on the routed database of release 1.0, with
no change at the pins.

Release 2.1 is an ECO on a new base layout. The base is release 2.0 with 71
groups of spare cells (994 cells) and nothing else changed: the RTL, the
outline, the pad ring, the pin order and the four modes are those of release
2.0, and its spare cells are on no scan chain. The ECO adds CONTROL bit 4
(IRQ_LOW), which sets the polarity of ``irq``, by rewiring four spare cells.
It changes only Metal1, Via1, Metal2, Via2 and Metal3 and their fill; every
other mask, the base layers included, is that of the base. The pins and the
board rules are those of release 2.0 except the ``irq`` polarity rule above.

The views of release 2.1 are those of the ECO chip. The netlist holds the
spare cells, four of them now in use (``spare_36_flop_0`` is the IRQ_LOW
register, on scan chain 1), and the Liberty models follow the base's clock
trees, which now also balance the spare flops. The other spare cells stay in
the layout for later changes in the metal layers alone. View sizes of the
release 2.1 ECO chip (``make handoff`` at ``79ff938``): LEF 522,307 bytes,
netlist 4,685,669, SPEF 45,760,644, slow Liberty 109,632, fast Liberty
108,440, SDC 11,183 and GDS 125,126,854.

Release 3.0 is a new layout of the whole chip for a 165 MHz grade. The die,
the outline, the pad ring, the bond pads and the pin order are those of the
earlier releases, and the pad list generated from its layout is the same.
Its sources are those of release 2.1 with IRQ_LOW folded in, so ``irq``
keeps the polarity rule above, and the IRQ_LOW register is an ordinary
register of the register file (``u_core.u_registers.irq_low``) on scan
chain 1 rather than a spare flop.

.. list-table:: Grades
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - ``fmt_clk``
     - ``servo_clk``
     - Releases
   * - 137.5 MHz
     - 7.2727 ns
     - 68.75 MHz
     - 34.375 MHz
     - 1.0 to 2.1, and from 3.1
   * - 165 MHz
     - 6.0605 ns
     - 82.5 MHz
     - 41.25 MHz
     - from 3.0

From release 3.1 both grades are signed off on the one layout of release
3.0: 165 MHz as ``weaverbird`` and 137.5 MHz as ``weaverbird-137``. The
netlist, GDS, LEF, SPEF and Liberty views are the same for both, and only
the constraints differ. ``make handoff`` writes ``weaverbird.sdc`` for the
165 MHz grade and ``weaverbird-137.sdc`` for the 137.5 MHz grade, which
differ in the core period (6.0605 and 7.2725 ns) and the bounds that follow
it. The bit clock, the SPI clock, scan shift, every board budget and the
scan input hops (12.5 ns) are the same in both. The servo latency bound is
in core cycles, so it is longer in time at 137.5 MHz.

At the pins, one more byte may follow a drop of ``fmt_ready`` than in
earlier releases, because ready passes through a second register inside the
chip. A formatter must take every byte that the interface chapter allows
after a drop. The views change in their contents: the netlist holds the
ready register ``u_core.u_streamer.ready_core``, the byte bus clock's root
buffer and delay cell (``byte_bus_clock_root_buffer``, ``byte_bus_delay*``),
and 2,343 spare cells, each tied input with a tie
cell of its own, and the Liberty models give the timing at 165 MHz. View
sizes of the release 3.0 build (``make handoff`` at ``078828e``): LEF
509,238 bytes, netlist 4,962,128, SPEF 47,947,442, slow Liberty 109,366,
fast Liberty 108,172, SDC 11,716 and GDS 126,662,908. The core draws 31.1
mW on the workload at 165 MHz (27.0 mW in release 2.1 at 137.5 MHz), about
3.4 mA more from the 1.2 V core supply.

The views of release 3.1 (``make handoff`` at ``849ef84``) equal those of
release 3.0, and ``weaverbird-137.sdc`` has 11,716 bytes. At 137.5 MHz the
core draws 27.85 mW on the workload.

Release 3.3 is a new layout with the outline, pads, pin order and board
timing of release 3.0, so the pad list is unchanged. Its detector takes one
more core cycle, which moves the byte bus by a core cycle at most, and a
channel stopped in mid-track no longer writes that track after an enable,
as the interface chapter requires. The netlist has 42 more flops and the
spare cells of release 3.0. The core draws 31.57 mW on the workload at 165 MHz
and 28.29 mW at 137.5 MHz.

Release 3.4 is a new layout with the outline, pads, pin order and board
timing of release 3.0, so the pad list is unchanged. Where both heads end a
track on the same head switch, head A's half is now sent first whatever the
phase of ``afe_clk``, as the interface chapter states, so a formatter can
take the halves by their place in the order. A half of head B alone starts
two core cycles later than before. The core draws 31.49 mW on the workload
at 165 MHz and 28.22 mW at 137.5 MHz.

Open items
----------

The sign-off of each grade has one open item, which changes neither the
outline, the pads nor the board timing. The routing check counts the bond
pad of each of the 42 signal pads, which is on TopMetal2, as a signal net
above Metal5. The project's top layer check on the final layout finds no
signal wire or via above Metal5, so this is a fault of the check.
