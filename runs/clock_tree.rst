Memory clock offset
===================

The SRAM macros need their clock pins to lead the wrapper registers by at
least 0.75 ns at the slow corner and 0.35 ns at the fast corner (Specification,
Memories). The offset is measured by ``make clock-offset`` at each corner in a
run of its own. It is taken as a hold check sees it, from the latest edge
at the macro pin to the earliest edge at any register that drives the macro's
inputs on that clock or captures its read data, so the 5% derates count
against it. The figures below are the worst of the ten macros.

Branch from the root
--------------------

Both macro clock pins (``A_CLK`` and ``A_BIST_CLK`` behind the self-test clock
gate) are taken off the clock net before the tree is built. Handed back to the
tree builder as a net of their own, they came out five levels deep, and the
``A_BIST_CLK`` pins arrived at 2.50 ns at the slow corner, later than the
registers. The branch was therefore built by hand from the pad: one buffer
beside the pad, a repeater halfway to each head, and one buffer in front of
the pin edge of each strip. The self-test clock gate stands beside the pad,
on the pad's own net.

That branch is about as fast as the trunk of the balanced tree. The trunk runs
1.5 mm from the north-west pad to head B in both cases, and only the last
levels of the tree make up the difference::

    u_core.u_buffer_b.u_track_0.u_macro      A_BIST_CLK     46    1.967    2.044    0.077
    FAIL: u_core.u_buffer_b.u_track_0.u_macro A_BIST_CLK ahead by 0.077 ns at the slow corner (at least 0.75)

Delay at the root of the tree
-----------------------------

Delay cells between the pad and the root of the balanced tree, behind the point
where the branch leaves it, met the offset at the clock tree stage. Sign-off
then failed hold in the shift mode at the pads. Every flop is on ``core_clk``
there and every input is driven 1.5 ns after the clock edge at its pin, so a
later tree is a hold miss at every input::

    fail hold/shift/slow_1p08V_125C: -1.2402 ns (at least 0), afe_b_sample[1] to u_core.u_channel_a.u_pilot.amplitude_1[0]$_DFFE_PP0P_/SCD; 121 of 9327 endpoints miss, by 112.4 ns in all
    fail removal/shift/slow_1p08V_125C: -0.36904 ns (at least 0), rst_n to u_core.u_clocks.u_afe_reset_sync.stage[1]$_DFF_PN0_/RESET_B; 5 of 4678 endpoints miss, by 0.7393 ns in all

The worst of these paths cannot take a delay cell, because the same scan input
reaches the same pin in the functional mode under the one-cycle bound on
``afe_clk`` to ``core_clk`` paths, which leaves it 0.26 ns.

Delay at the wrapper registers
------------------------------

The tree keeps its latency, and the registers around each macro are moved
behind a chain of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_4``. Each chain serves the wrapper registers of one leaf net, so
1,412 registers sit behind 725 chains. Hold repair then pads the paths into
these registers. A second ``sg13g2_dlygate4sd3_1`` in place of the shorter
delay cell on the self-test registers put them 1.27 ns past the mean register
arrival in the shift mode, over sign-off's 1.2 ns bound on port registers, so
one chain serves both pins.

.. list-table::
   :header-rows: 1

   * - Clocking
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Stage
     - Sign-off
   * - branch from the pad
     - 0.08
     - -0.04
     - clock tree
     -
   * - one ``dlygate4sd3`` at the root
     - 0.87
     - 0.30
     - clock tree
     -
   * - ``dlygate4sd3`` and ``dlygate4sd1`` at the root
     - 1.04
     - 0.37
     - clock tree
     -
   * - two ``dlygate4sd3`` at the root
     - 1.41
     - 0.53
     - clock tree
     - shift hold -1.24 ns
   * - wrapper chains, self-test chain with two ``dlygate4sd3``
     - 1.32
     - 0.58
     - routed
     - shift port skew 1.27 ns
   * - wrapper chains, one chain for both pins
     - 1.05
     - 0.39
     - clock tree
     -
   * - the same
     - 1.08
     - 0.47
     - routed
     - see the record "Clock tree to sign-off"

The placement estimate is pessimistic on the long branch wires, which the
router lays on Metal4 and Metal5. The macro pins of head B arrive 0.8 ns
earlier at the slow corner once the layout is extracted.

Release 2.0: one chain a wrapper
--------------------------------

Release 2.0 gates the wrapper's address, data and read data registers, so
the chains on the leaf nets would sit behind the clock gates, one for each
leaf of each gated branch. Instead, before the tree is built, every clock
sink of a wrapper on the core clock (its ungated enable registers and the
clock pins of its three gates) is moved onto a root buffer of its own
(``sg13g2_buf_4`` at the sinks' centre). The tree builder then builds and
balances the wrapper's sub-tree below that buffer, and after the tree one
delay chain goes in ahead of it, so the chain also sits ahead of the
wrapper's clock gates. Ten chains of three cells replace 725 chains of three,
2,175 cells in all. The tree builder copies a buffer that feeds a sub-tree
unless told not to, and the first trial chained only one of the copies, so
the tree is built with ``-no_gate_clones``.

.. list-table::
   :header-rows: 1

   * - Chain ahead of each wrapper root
     - Offset, slow (ns)
     - Offset, fast (ns)
     - Stage
     - Sign-off
   * - ``dlygate4sd3``, ``dlygate4sd1``, ungated RTL
     - 0.93
     - 0.27
     - clock tree
     -
   * - ``dlygate4sd3``, two ``dlygate4sd1``, ungated RTL
     - 1.11
     - 0.35
     - clock tree
     -
   * - two ``dlygate4sd3``, ``dlygate4sd1``, ungated RTL
     - 1.48
     - 0.51
     - clock tree
     -
   * - the same, gated RTL
     - 1.50
     - 0.65
     - routed
     - shift port skew 1.23 ns
   * - ``dlygate4sd3``, two ``dlygate4sd1``, gated RTL
     - 1.15
     - 0.50
     - routed
     - met

With two ``dlygate4sd3`` the self-test address registers under their gate
arrived 1.23 ns after the mean register arrival in the shift mode, over
sign-off's 1.2 ns bound on port registers::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2331 ns (at most 1.2), u_core.u_buffer_a.u_track_1.bist_address_q[6]$_DFF_PP0_/CLK at 3.491, mean 2.258; 40 of 4694 port registers over

The gates lengthen the wrapper's sub-tree, so the shorter chain, which was
short of the fast-corner offset on the ungated RTL, meets it once gated
(1.15 ns slow, 0.50 ns fast, routed, release 2.0 build).

Fault check
-----------

``make clock-offset-fails`` moves ``A_CLK`` of
``u_core.u_buffer_a.u_track_0.u_macro`` onto the leaf net of its own
``write_q`` register and expects the check to fail on that macro::

    FAIL: u_core.u_buffer_a.u_track_0.u_macro A_CLK ahead by -0.383 ns at the slow corner (at least 0.75)

On the release 2.0 tree, where ``write_q`` hangs below the wrapper's root
buffer, the same edit gives::

    FAIL: u_core.u_buffer_a.u_track_0.u_macro A_CLK ahead by -0.559 ns at the slow corner (at least 0.75)

The figures of this record up to release 2.0 come from the runs it
describes, recorded at commit ``a62f546``, and those of release 2.0 from the
trial builds of the gated RTL recorded in the run table. The current
sign-off figures are in ``runs/signoff.csv`` and the record of the release
2.0 run.
