Release 3.0
===========

Release 3.0 is commit ``078828e``, tagged ``v3.0``. It was built from a
clean clone beside the locked files with an empty build folder, and
``make signoff SIGNOFF_FLAGS=--record`` took the chip from the RTL to the
sealed, filled GDS, ran the project's own checks (clock offset, scan shift,
four-state, pad list and its planted faults, spare reach and its two planted
faults, the proof of the shift exception and its planted fault), every
sign-off check, then the fill estimate and the workload at 7.273 ns.

Result
------

The run took 88 minutes, DRC 58 of them. It ends open on the routing check
alone, the bond pads of the 42 signal pads on TopMetal2::

    PASS  lvs          23 of 23 items passed, 1810 s
    PASS  drc          3 of 3 items passed, 3499 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN weaverbird (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The lock check compared the locked files and passed (3 of 3). With
``--record`` the run wrote ``runs/signoff.csv`` instead of comparing it, so
the record check was not applied in this run. The layout is the one that the
last closure run judged (t6 in record "Closure at 165 MHz"), with the same
slack to the picosecond.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Release 2.1 base
     - Release 3.0
   * - core clock
     - 137.5 MHz (7.2727 ns)
     - 165 MHz (6.0605 ns)
   * - core power (goal at most 36.0 mW)
     - 27.00 mW
     - 31.11 mW
   * - power with the pads
     - 47.52 mW
     - 54.95 mW
   * - static drop, worst rail
     - 0.11%
     - 0.13%
   * - DRC markers outside the kit's black boxes
     - 0
     - 0
   * - LVS
     - 23 of 23
     - 23 of 23
   * - coverage, lines and branches
     - 99.64%, 99.40%
     - 99.65%, 99.40%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - logic cells (size check)
     - 25,821
     - 26,232
   * - registers
     - 4,694
     - 4,696
   * - scan chains
     - 1,173, 1,174, 1,173, 1,174
     - 1,174, 1,174, 1,174, 1,174
   * - SRAM clock offset, slow and fast
     - 1.166, 0.503 ns
     - 1.255, 0.543 ns
   * - servo latency, drain, self-test (bench)
     - 16.92 cycles, 2.000, 5,140
     - 15.27 cycles, 2.000, 5,140
   * - largest distance to a spare group
     - 138.0 um
     - 142.0 um
   * - utilization
     - 51.3%
     - 52.9%

Timing
------

.. list-table:: Worst slack in ns, 2.1 base and 3.0
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 2.1 base
     - Setup 3.0
     - Hold 2.1 base
     - Hold 3.0
   * - func
     - slow
     - +0.052
     - +0.227
     - +0.340
     - +0.387
   * - func
     - typ
     - +0.652
     - +2.199
     - +0.196
     - +0.231
   * - func
     - fast
     - +1.017
     - +3.142
     - +0.099
     - +0.127
   * - bist
     - slow
     - +0.052
     - +0.227
     - +0.340
     - +0.387
   * - bist
     - typ
     - +0.652
     - +2.199
     - +0.196
     - +0.231
   * - bist
     - fast
     - +1.017
     - +3.142
     - +0.099
     - +0.127
   * - capture
     - slow
     - +0.713
     - +0.333
     - +0.308
     - +0.387
   * - capture
     - typ
     - +2.155
     - +1.719
     - +0.173
     - +0.231
   * - capture
     - fast
     - +2.608
     - +2.109
     - +0.087
     - +0.127
   * - shift
     - slow
     - +1.922
     - +1.673
     - +0.089
     - +0.333
   * - shift
     - typ
     - +4.907
     - +4.728
     - +0.173
     - +0.231
   * - shift
     - fast
     - +6.427
     - +6.294
     - +0.087
     - +0.127

Setup in func and bist at the slow corner was a scan input hop in release
2.1; in release 3.0 those hops are bounded by the ``afe_clk`` period, and
the worst path is ``fmt_ready`` into its capture register (+0.227 ns). The
worst path between registers is the equalizer's last tree stage in capture
(+0.333 ns). Shift setup is set by ``spi_miso`` against the tester's strobe.
The least hold slack, +0.127 ns, is at the fast corner in every mode.

Fill estimate
-------------

``make fill-timing`` takes sign-off's worst setup path of each mode at the
slow corner and times it again in the flow's own extraction and timer,
once without and once with the GDS's 500,346 fill shapes as grounded
neighbours. This is the flow's estimate, not sign-off. The loss is the
difference of the two readings, and what remains is sign-off's slack less
that loss::

    mode      sign-off    loss  remains  endpoint
    func         0.227   0.114    0.113  u_core.u_streamer.ready_q$_DFF_PP0_/D
    bist         0.227   0.114    0.113  u_core.u_streamer.ready_q$_DFF_PP0_/D
    capture      0.333   0.216    0.117  u_core.u_channel_a.u_equalizer.out_sample[6]$_DFF_PP0_/D
    shift        1.673   0.221    1.452  spi_miso

Every remainder is positive. ``make fill-timing-fails`` shows the table
failing when func's sign-off slack is set below its loss. The flow's timer
reads the two paths that start from a forwarded clock (``fmt_ready`` against
``fmt_clk``, ``spi_miso``) about 3.2 ns worse than sign-off, with or without
fill, so its absolute figures for them are not used, only the difference.
The estimate covers each mode's worst path alone; a path with more sign-off
slack and a larger loss is not judged. These figures are from a second run
of ``make fill-timing`` on the release build with the timer loading the slow
corner alone (commit after the release); the run inside the release gave
the same losses.

Power
-----

The power record gives the classes and units against release 2.1 (section
"Release 3.0"). The core draws 31.11 mW, 15% more at a clock 20% faster.

Hand-off views
--------------

``make handoff`` on the release build wrote the views of release 3.0:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``weaverbird.gds``
     - 126,662,908
   * - ``weaverbird.lef``
     - 509,238
   * - ``weaverbird.v``
     - 4,962,128
   * - ``weaverbird.spef``
     - 47,947,442
   * - ``weaverbird_slow.lib``
     - 109,366
   * - ``weaverbird_fast.lib``
     - 108,172
   * - ``weaverbird.sdc``
     - 11,716

The workload at 7.273 ns (``make workload-137``, in the same run) passed
with a drain of 2.000 cycles a byte and a servo latency of 16.92 cycles,
13,056 bytes and 17 servo frames without an error.

Not checked
-----------

- Fill is outside sign-off's parasitics; the fill table is the flow's
  estimate on one path a mode.
- Glitch power is left out, since the activity comes from a run without cell
  delays.
- 18 of 15,504 compare points of the RTL comparison rest on 20,000 random
  cycles, not a proof (the pilot's product bits).
- The record check was not applied in this run (``--record``); the figures
  it wrote are those of the closure run t6.
- ``make ci`` at the release commit fails the floorplan check on a repeater
  ahead of the ``fmt_data[1]`` pad, which the check did not yet trace; the
  check was corrected afterwards, with no change to the layout.
