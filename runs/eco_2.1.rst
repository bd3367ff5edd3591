ECO for release 2.1: programmable interrupt polarity
====================================================

Release 2.1 adds CONTROL bit 4 (IRQ_LOW), which makes ``irq`` active low
when set. It is built as a metal-only ECO on the routed base of release 2.1,
release 2.0 with spare cells (record "Spare cells of the release 2.1 base").
The ECO only rewires spare cells: no cell is added, removed, moved or
resized, and the masks from Via3 up and the base layers stay those of the
base. The RTL, testbench and interface chapter changes are the patch
``eco/irq_polarity.patch``, which ``eco/sources.py`` applies to a copy of the
sources in ``build/eco/src``. The ECO chip has its own sign-off
configuration, ``signoff/weaverbird_eco.toml``.

The change
----------

IRQ_LOW is a new register on the ungated ``core_clk`` with its own hold
multiplexer, selected by the CONTROL write, so that the spare flop keeps the
clock leaf that the base gave it. ``irq`` loads the old interrupt function
XOR IRQ_LOW, and CONTROL reads IRQ_LOW back in bit 4. The patch's bench run
``irq_polarity`` is chained after ``test_mode``, so sign-off still has
twelve runs.

Mapping onto spares
-------------------

The patched RTL is synthesized with the base's script and constraints.
``flow/eco_spares.py`` gives every register output, input pin and macro pin
one random value in 65,536 patterns, shared by the base's synthesized
netlist, the resynthesized one and the netlist of the routed base, and finds
the registers whose next state is new or changed. Each is written as one
spare cell between nets that the base already has, found by their
patterns: an XOR of the old next state and a new register, a 2-input
multiplexer between the old next state and a new register, or, for a new
register, a hold multiplexer between its own output and a base net. A
register that no such cell gives stops the stage. Nets with fewer than 16
ones or zeros in the patterns are never matched, and the routed netlist is
proved equal to the patched RTL afterwards (``make eco-equiv``, and
sign-off's equiv and rtl checks).

.. code-block:: text

    eco: 2 registers changed, 1 added, 4 spare cells
    eco: u_core.u_registers.irq: xor (A=_21703_, B=u_core.u_registers.irq_low)
    eco: u_core.u_registers.read_data[4]: mux (S=_11929_, A0=_12105_, A1=u_core.u_registers.irq_low)
    eco: u_core.u_registers.irq_low: flop (RESET_B=_00960_)
    eco: u_core.u_registers.irq_low: mux (S=_12330_, A0=u_core.u_registers.irq_low, A1=u_core.u_spi.request_data[4])

The spares are chosen by routed distance around the strips, measured on a
4 um grid over the cell rows (the grid of ``make spare-reach``): each cell
takes the free spare with the least sum of distances to the pins it joins,
and the cells that share the new register's output are placed around each
free spare flop in turn. A spare input that its tie net passes through to
reach another input can't leave the net alone, so such spares are not
taken: ``flow/eco_wire.py pins`` finds 255 of the 1,562 tied inputs so, in
152 spare cells. A scan hop is taken only where its scan data pin can be
cut.

.. list-table:: Spares taken, with the routed distance to the pins they join
   :header-rows: 1

   * - Spare
     - Takes
     - Joins
   * - ``spare_36_flop_0``
     - the IRQ_LOW register
     - reset (``net4633``) 20 um, ``scan_en`` tree (``net761``) 20 um,
       scan data from ``u_pilot.amplitude_1[23]`` 20 um
   * - ``spare_36_mux_1``
     - IRQ_LOW's hold multiplexer
     - CONTROL write select (``_12330_``) 128 um, SPI write data bit 4
       256 um, IRQ_LOW
   * - ``spare_36_xor_0``
     - the ``irq`` function
     - old next state (``_21703_``) 108 um, ``irq`` data pin 128 um
   * - ``spare_30_mux_1``
     - CONTROL read-back of bit 4
     - CONTROL read select (``_11929_``) 88 um, old next state
       (``_12105_``) and ``read_data[4]`` data pin 148 um

IRQ_LOW joins scan chain 1 between ``u_core.u_channel_a.u_pilot.amplitude_1[23]``
and ``u_core.u_channel_a.u_pilot.amplitude_2[23]``, whose scan data pin moves to
IRQ_LOW's output. The chains are 1,173, 1,175, 1,173 and 1,174 flops (0.17%
apart), and ``make eco-scan-shift`` shifts through all four on the ECO
netlist with no bit wrong.

Editing the wiring
------------------

The touched nets are not routed again. ``flow/eco_wire.py cut`` applies the
edits to the base's DEF and takes out, at each pin that leaves its net, only
the shapes below Via3 that served that pin alone. A spare input leaves its
tie net, and a register's data pin leaves its old next state. A pin that
takes the place of a cut one joins its net where the cut was, so the old
wiring up to there serves it and none of it is left hanging. Every other
new pin joins the nearest point of its net's Metal1 to Metal3 wiring.

``flow/eco_wire.tcl`` then loads the patched DEF in a scratch session, turns
the wiring of every net into special wiring that the router leaves alone, and
gives each join a connector net from the new pin to a block pin on the join
point. The connectors and the four new nets are routed on Metal1 to Metal3
alone. ``flow/eco_wire.py splice`` appends their wiring to the real nets,
and the wired design is checked with the router's rule check, the antenna
check and ``flow/eco_wire_check.py``, which compares it with the base: no
untouched net may change, a touched net may lose only pin-access shapes
below Via3 and gain only Metal1 to Metal3, no component may change, and
every pin of a changed net must be joined. ``make eco-wire-check-fails``
sees that check fail on a copy with a Metal4 segment of an untouched net
moved and on one with a piece of a new net taken out.

Where new wiring breaks a rule, its place is kept for the next round, which
keeps the router off it and joins elsewhere; the stage allows three rounds.
The first round left one Metal2 spacing fault between the connector of the
SPI write data bit 4 and a via of ``u_pilot.phase_2[6]``, at the sink pin
access where it joined. The second round joined 0.8 um away on the same
net's Metal2 and was clean.

.. list-table:: New wiring
   :header-rows: 1

   * - Net
     - Metal2 (um)
     - Metal3 (um)
     - Via1, Via2
   * - ``irq_low`` (new)
     - 151.8
     - 154.9
     - 5, 8
   * - ``irq_eco_xor`` (new)
     - 51.3
     - 76.1
     - 2, 2
   * - ``read_data_4_eco_mux`` (new)
     - 64.9
     - 80.2
     - 2, 2
   * - ``irq_low_eco_mux`` (new)
     - 4.2
     - 6.7
     - 2, 2
   * - ``_21703_`` (old ``irq`` next state)
     - 49.2
     - 78.2
     - 1, 3
   * - ``_11929_`` (read select)
     - 26.1
     - 62.3
     - 1, 3
   * - ``_12105_`` (old ``read_data[4]`` next state)
     - 63.1
     - 82.3
     - 1, 5
   * - ``net4633`` (reset)
     - 9.4
     - 7.6
     - 1, 1
   * - ``_12330_`` (write select)
     - 110.2
     - 19.2
     - 1, 4
   * - ``request_data[4]``
     - 56.8
     - 209.2
     - 1, 4
   * - ``amplitude_1[23]`` (scan data)
     - 8.7
     - 37.4
     - 1, 1
   * - ``net761`` (``scan_en``)
     - 5.1
     - 20.6
     - 1, 1

Metal1 gains 0.3 um. The cuts take out 20.9 um of Metal1 to Metal3 and
their vias, on the tie nets of groups 30 and 36, the old data nets of
``irq`` and ``read_data[4]`` and the scan hop into ``amplitude_2[23]``.
Wiring on Metal4 and above that led to a cut pin stays, as the rules ask,
and now ends in the Metal3 stub where the new wiring joins it. Fill is made
again on Metal1 to Metal3 (GDS layers 8, 10 and 30) and kept from the base
on every other layer.

The stage takes about 1.5 minutes: 1.5 for the plan, 0.5 a round for the
scratch route and the checks.

New paths
---------

No hold cell was needed. ``make eco-paths`` times the five pins that the ECO
connects anew with the flow's own timer and extraction (not sign-off's), in
func and shift, setup at the slow corner and hold at the fast one:

.. code-block:: text

    u_core.u_registers.read_data[4]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.904    4.896    2.008 (MET)   func, SPI path bound
    u_core.u_registers.irq$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.375    5.993    4.382 (MET)   func, core_clk
    u_core.u_channel_a.u_pilot.amplitude_2[23]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    1.435    1.655    0.220 (MET)   hold
    spare_36_flop_0/SCD (sg13g2_sdfrbpq_1)    1.422    1.664    0.242 (MET)   hold

The least setup slack of a new path is +2.008 ns and the least hold slack
+0.220 ns, both well clear of the chip's worst paths, so sign-off's worst
figures are those of the base.

Sign-off
--------

The whole run of the release commit (record "Release 2.1") ends SIGNOFF OPEN
for the ECO chip with 30 checks passed and routing open on the bond pads
alone. The frozen check finds no change in the base layers, the clock tree,
the pins, the pin order, the outline or any layer from Via3 to TopMetal2, and
the goals set before the first ECO run hold: 0 cells added, removed, moved
and resized, 16 nets rewired against at most 16 (four new nets, eight
joined nets and four tie nets of groups 30 and 36). DRC finds no marker,
LVS matches 23 of 23 items, the static drop is 0.10% on VDD and 0.11% on
VSS, and core power is 27.00 mW. Slack and hold by mode and corner for
release 2.0, the base and the ECO chip are in the release record; they
differ from the base's by at most 9 ps.

What failed on the way
----------------------

- The first placement of the cells around a single group put the XOR 395 um
  from the ``irq`` register; the cells were then placed one by one around
  each free spare flop.
- A cut register pin whose old next state ran on Metal4 and Metal5 left that
  wiring hanging when the replacing cell joined elsewhere (19 dead ends).
  The replacing cell now joins where the cut was.
- The cut leaves a Metal3 patch at such a via, which the join could not use
  as a point of the wiring (77 faults, one pin open); the join now ends on
  the via itself.
- With the read-back multiplexer beside IRQ_LOW, the old ``read_data[4]``
  net got 221 um of new Metal3 and broke the antenna ratio (201.7 against
  200). The choice now counts the distance from a replacing cell to the cut
  pin, which puts the multiplexer beside the register.
- The wiring scripts first used two commands of the place-and-route tool
  that OpenROAD lacks; they now use OpenROAD's rule check and the project's
  own connectivity check.
- Gate-level simulation of the patched bench failed every run: its check
  that ``irq`` stays low while ``rst_n`` is low fired at time 0 on the
  register's random power-up value. The check now starts 1 ns after
  ``rst_n`` falls, as the bench's output check does.

