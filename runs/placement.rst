Placement timing
================

The first placement of the complete netlist (14 taps, 4,678 scan flops in
four chains) missed setup by 0.90 ns in the functional mode, with a total of
-18.67 ns. Every failing endpoint was a scan data pin (``SCD``) of an
``afe_clk`` flop, mostly FIFO entries::

    u_core.u_channel_b.u_fifo.entries[7][7]$_DFFE_PP0P_/SCD  399.42  400.31  -0.90 (VIOLATED)
    u_core.u_channel_a.u_fifo.write_gray[0]$_DFF_PP0_/SCD    399.42  400.31  -0.90 (VIOLATED)
    u_core.u_clocks.head_switch_last$_DFF_PP0_/SCD           399.42  400.31  -0.89 (VIOLATED)

The chains are stitched by location and so pass from ``core_clk`` flops into
``afe_clk`` flops. Holding ``scan_en`` low by case analysis does not remove
the setup check on a scan data pin, so the timer took these as functional
paths between two unrelated clocks at their closest edges. No functional path
enters the ``afe_clk`` domain, so these paths are now bounded to one core
cycle like the other crossings, with the reason beside the exception.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS before (ns)
     - Setup WNS after (ns)
     - Hold, slow (ns)
     - Setup WNS, fast (ns)
     - Hold, fast (ns)
   * - func
     - -0.90
     - +0.24
     - -0.50
     - +1.10
     - -0.21
   * - bist
     - -0.90
     - +0.24
     - -0.50
     - +1.10
     - -0.21
   * - capture
     -
     - +0.74
     - +0.35
     - +2.49
     - +0.11
   * - shift
     -
     - +4.28
     - +0.35
     - +7.25
     - +0.11

The worst remaining setup path is the pilot demodulator's amplitude register
(+0.24 ns through a scan data pin, +0.74 ns on the functional data pins). The
hold misses in func and bist are the SRAM inputs, whose clock pins are not
yet clocked ahead of the wrapper registers. That offset comes with the clock
tree and is not judged here. Clocks are ideal, so no insertion delay or skew
is included. TNS is 0 in every mode after the fix.

The figures of this record come from the runs it describes, recorded at
commit ``650efa0``. The current sign-off figures are in ``runs/signoff.csv`` and
the record "Whole sign-off with the memory fault run".
