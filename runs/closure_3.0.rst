Closure at 165 MHz
==================

Release 3.0 runs the core at 6.061 ns. The sources of release 2.1 with the
interrupt polarity folded in were synthesized and placed at the new period
first, with scan, clock gates, OCV and uncertainty in, and the failing paths
were listed by class at each stage (``flow/path_classes.tcl`` and
``flow/path_classes.py``). Then the layout was closed in four sign-off
timing runs (``signoff run ... --only slack,electrical,clocks``). Slack is at
the slow corner, in ns.

Synthesis
---------

Synthesis estimates wires by fan-out and clocks as ideal. At 6.061 ns it
reports a worst slack of -1.21 ns and a total of -354 ns, all inside the
pilot demodulator, the equalizer and the Viterbi detector::

    Endpoint u_core.u_channel_b.u_pilot.magnitude_q[23]$_DFF_PP0_/D, slack -1.2096, from u_core.u_channel_b.u_pilot.step[6]$_DFF_PP0_/CLK
    Endpoint u_core.u_channel_b.u_pilot.product[16]$_DFF_PP0_/D, slack -1.0168, from u_core.u_channel_b.u_pilot.coefficient[1]$_DFF_PP0_/CLK
    Endpoint u_core.u_channel_b.u_equalizer.g_level[8].g_column[10].bits[0]$_DFF_PP0_/D, slack -0.8170, from u_core.u_channel_b.u_equalizer.taps[1][0]$_DFF_PP0_/CLK
    Endpoint u_core.u_channel_b.u_pilot.amplitude_2[23]$_DFF_PP0_/D, slack -0.8049, from u_core.u_channel_b.u_pilot.magnitude_i[5]$_DFF_PP0_/CLK

Mapping for the shorter period takes 291 more logic cells than release 2.1
at 7.273 ns in this first synthesis (25,821 to 26,112 before the two new
registers), mostly NAND2, NOR2 and AOI21 in place of AOI22 and inverters,
and 409 more at the release's 6.0605 ns (record "Sizing the equalizer").

Placement and clock trees
-------------------------

.. list-table:: Failing classes, ideal clocks up to placement, propagated after the trees
   :header-rows: 1

   * - Stage
     - Class (start to end, clocks)
     - Endpoints
     - Worst
   * - placement
     - scan input pad to a chain head's scan data pin (afe_clk to core_clk)
     - 3
     - -0.977
   * - placement
     - SRAM ``A_DOUT`` to wrapper ``read_data`` (core_clk)
     - 11
     - -0.020
   * - clock trees
     - ``ready_q`` to the streamer's staging registers (div2_clk to core_clk)
     - 30
     - -0.467
   * - routed, flow's estimate
     - ``ready_q`` to the streamer's staging registers
     - 34
     - -0.425

No register path of the pilot demodulator, the equalizer or the Viterbi
detector failed at placement, after the trees or routed. On the routed
layout of the first sign-off run below, the nearest ones had +0.56 ns
(pilot, ``step[6]`` to ``magnitude_q[23]``) and more than +0.6 ns
(equalizer, Viterbi). Synthesis reads these paths more than 1.5 ns worse
than the layout does, and no stage was added to them. Two trials were
built and tested on the unit and chip testbenches, and not taken:

- One more equalizer stage (the tree register two levels higher and a
  register inside the final adder) took synthesis's estimate of the
  equalizer from -0.82 to -0.27 ns for 216 more flops over the two
  channels, and the writer's drain to exactly its bound of eight cycles.
- Two more pilot steps (the multiply in two halves, the accumulators in a
  ring so that the magnitude needs no tone select, the compare in a step of
  its own) took the pilot's worst estimate from -1.21 to -0.81 ns for 64
  more flops, and the servo latency from 15.27 to 17.21 cycles at 6.061 ns.

The three classes were fixed at their cause:

- The scan input hops carry no data in func and bist, where ``scan_en`` is
  0. The three hops into a chain head on ``core_clk`` were first cut there,
  each found from its pad in the constraints. Sign-off's crossing check then
  failed them as afe_clk to core_clk paths without a bound (a false path
  overrides the crossing's bound), so they are bounded by the 12.5 ns
  ``afe_clk`` period instead, which they meet. The hop into the
  falling-edge ``spi_miso`` head stays timed as before, and shift times all
  four.
- The SRAM read paths gain the wrapper clock offset once the trees are
  built (1.17 ns at the slow corner, as in release 2.1).
- The late ready capture clock leaves the staging logic too little of its
  core cycle, so ready now passes through a ``core_clk`` register
  (``ready_core``) ahead of it. One more byte may follow a drop of ready:
  two at most in the streamer's unit testbench, against the three that the
  interface allows.

Sign-off timing runs
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
     - Clocks
   * - t1
     - ready capture register alone behind three sg13g2_dlygate4sd3_1 (2.2
       ns), ``ready_core``, one tie a spare input
     - -1.702 (``fmt_ready``)
     - +0.034
     - port skew of div2_clk 1.57 ns (bound 0.5), of shift 1.50 ns (bound 1.2)
   * - t2
     - the 11 byte bus registers as one group behind two delay cells on
       their own branches, ``fmt_ready`` cut in shift
     - -0.026 (SRAM read data to the streamer)
     - +0.028
     - port skew of shift 1.47 ns
   * - t3
     - one sg13g2_dlygate4sd2_1; repair on the extracted routed wiring
     - +0.102
     - -0.009 (shift and capture, fast)
     - pass
   * - t4
     - hold repaired once more with the shift constraints on the extracted
       wiring
     - +0.079
     - +0.047
     - pass
   * - t5
     - core period 6.0605 ns, scan input hops bounded by 12.5 ns, byte bus
       registers on a root buffer of their own
     - +0.267
     - -0.044 (shift, slow, a scan input hop)
     - pass
   * - t6
     - a delay cell ahead of each rising-edge chain head in place of two
       small buffers (the release layout)
     - +0.227 (``fmt_ready``)
     - +0.127
     - pass

In t1 the ready path failed by more than the plan's margin, because the
flow's hold repair with the shift constraints had put five delay cells
(2.98 ns at the slow corner) on ``fmt_ready``. In shift the tester holds
the pin 1.5 ns after the edge, and the capture register's clock came 2.2 ns
late. Its port skew failed too, since sign-off holds the port registers of
one clock within 0.5 ns of their mean (1.2 ns in shift), which a delay on
one register of the bus cannot meet. From t2 on, every byte bus register
is clocked late by the same delay, and ``fmt_ready`` is cut in shift, where
its only load, the capture register, takes its scan data
(``make shift-exception`` proves that from the netlist, and fails on a
scan input).

t2 showed the delay larger than needed, ``fmt_ready`` at +1.29 ns with two
delay cells: the forwarded clock reaches its pin 4.2 ns after the
``div2_clk`` edge at the registers, not the plan's 5.4 ns, and the timer
credits the shared clock path. One cell of about 0.4 ns keeps +0.49 ns of
setup and 1.56 ns of hold at the fast corner, and shift's port skew within
its bound. The -0.026 ns path of t2 was an AOI22 of the streamer's read
multiplexer driving 151 fF at a slew of 1.94 ns, which the global route had
not shown. A repair stage on the extracted wiring (``flow/repair.tcl``)
resizes such gates and routes only the nets that it touched. Its hold
repair sees only the functional constraints, which left the chain hop of
t3 at -9 ps, so a second pass with the shift constraints follows it
(``flow/test_repair.tcl``).

A full sign-off of the t4 layout then failed two constraint checks. At
6.0606 ns the divided clocks came out at 12.1212 and 24.2424 ns, over the
locked 12.121 and 24.242 ns, so the core period became 6.0605 ns. The
crossing check took the false paths on the scan input hops for unbounded
afe_clk to core_clk crossings, so those hops got the 12.5 ns bound instead.
In the new layout the tree builder gave the ``fmt_clk`` pad a leaf shared
with registers, so the byte bus registers now get a root buffer of their own
before the tree is built. With the hop's functional bound relaxed, the two
small buffers ahead of each rising-edge chain head became one delay cell,
which cleared the shift hold miss of t5. In the release layout (t6)
``fmt_ready`` keeps +0.227 ns of setup, with ``fmt_clk`` at its pin 4.3 ns
after the ``div2_clk`` edge at the registers, and 1.63 ns of hold.

Unchecked here: the flow's timer in a two-corner session gives the
forwarded clock the slow corner's latency at the fast one, so its own
report shows ``fmt_ready`` at -2.8 ns; the figures above are sign-off's,
which times one corner at a time.
