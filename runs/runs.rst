Runs
====

Each row is one run that decided something, with the stage that it reached.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.22 ns setup
uncertainty, from the flow's own timer with placement parasitics and ideal
clocks, in the functional mode unless stated. Area is the cell and macro area
over the core. Records of the runs are in the files named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 10 taps
     - synthesis
     - -0.97 (estimate)
     -
     -
     -
     -
     - 24,300 logic cells
     - sizing
   * - 14 taps
     - synthesis
     - -0.80 (estimate)
     - -59.6 (estimate)
     -
     -
     -
     - 27,399 logic cells
     - sizing
   * - macro strips, eight arrangements
     - global route
     -
     -
     -
     - 1 to 115 edges
     -
     -
     - floorplan
   * - placement, chains unbounded
     - placement
     - -0.90
     - -18.67
     - -0.50
     -
     -
     - 50.3%
     - placement
   * - placement, chains bounded
     - placement
     - +0.24
     - 0.00
     - -0.50
     -
     -
     - 50.3%
     - placement
   * - clock trees
     - clock tree
     - +0.16
     - 0.00
     - +0.13 (fast +0.02)
     -
     -
     -
     - clock_tree
   * - routed, repaired at both corners
     - GDS
     - +0.21 (sign-off)
     - 0.00
     - +0.32 (fast +0.10)
     - 1 edge, 1 track
     - 0 router, density and fill rules in the deck
     - 52.7%
     - layout
   * - routed, judged by group
     - sign-off
     - +0.211
     - 0.00
     - +0.002 (fast, capture and shift)
     -
     - 0 router; density and fill in the deck
     - 52.7%
     - signoff_groups
   * - fill out to the seal ring, whole run
     - sign-off
     - +0.211
     - 0.00
     - +0.002 (fast, capture and shift)
     -
     - 4,099 off grid, 3,431 width, 1,333 space (metal fill)
     - 52.7%
     - whole_run
   * - fill in rectangles, whole run
     - sign-off
     - +0.211
     - 0.00
     - +0.002 (fast, capture and shift)
     -
     - 0
     - 52.7%
     - whole_run
   * - memory fault run, whole run
     - sign-off
     - +0.211
     - 0.00
     - +0.002 (fast, capture and shift)
     -
     - 0
     - 52.7%
     - fault_run
   * - release 1.0, whole run
     - sign-off
     - +0.211
     - 0.00
     - +0.002 (fast, capture and shift)
     -
     - 0
     - 52.7%
     - release
   * - release 1.1 ECO, whole run
     - sign-off
     - +0.211
     - 0.00
     - +0.002 (fast, capture and shift)
     -
     - 0
     - 52.7%
     - eco
   * - 2.0 trial 1: wrappers, register file and marks gated
     - sign-off slack
     - +0.262
     - 0.00
     - -0.251 (slow, shift, scan inputs)
     -
     -
     -
     - power
   * - 2.0 trial 2: test-mode hold stage
     - sign-off slack, power 53.5 mW
     - +0.262
     - 0.00
     - -0.248 (slow, shift, scan inputs)
     -
     -
     -
     - power
   * - 2.0 trial 3: all gates, chains start on the ungated clock
     - sign-off slack, power 46.5 mW
     - +0.261
     - 0.00
     - -0.067 (slow, shift, scan input)
     -
     -
     -
     - power
   * - 2.0 trial 4: a dlygate4sd1 ahead of each chain head
     - sign-off slack
     - +0.003
     - 0.00
     - +0.090
     -
     -
     -
     - power
   * - 2.0 trial 5: two buf_1 ahead of each chain head
     - sign-off, all checks
     - +0.049
     - 0.00
     - +0.089; port skew 1.233 ns, load 306 fF
     -
     - 0
     -
     - power
   * - 2.0 trial 6: shorter wrapper chain, capacitance margin
     - sign-off slack, clocks, electrical
     - +0.049
     - 0.00
     - +0.090
     -
     -
     -
     - power
   * - release 2.0, whole run
     - sign-off
     - +0.049
     - 0.00
     - +0.090 (fast, capture and shift)
     -
     - 0
     - 52.7%
     - release_2.0
   * - 2.1 base: release 2.0 with 71 spare groups (``98be9f2``, clean clone)
     - sign-off, all checks
     - +0.052
     - 0.00
     - +0.087 (fast, capture and shift)
     -
     - 0
     - 51.3% (utilization check)
     - spares
   * - 2.1 ECO, wiring round 1
     - ECO wiring check
     -
     -
     -
     -
     - 1 (Metal2 spacing at a join)
     -
     - eco_2.1
   * - 2.1 ECO, wiring round 2, join moved
     - sign-off, all checks but DRC, LVS, coverage and mutants
     - +0.052
     - 0.00
     - +0.087
     -
     - 0
     -
     - eco_2.1
   * - 2.1 ECO, patched bench
     - sign-off gatesim
     -
     -
     -
     -
     -
     -
     - eco_2.1
   * - release 2.1, whole run (base and ECO chip)
     - sign-off
     - +0.052
     - 0.00
     - +0.087 (fast, capture and shift)
     -
     - 0
     - 51.3% (utilization check)
     - release_2.1
   * - 3.0, synthesis at 6.061 ns
     - synthesis
     - -1.21 (estimate)
     - -354 (estimate)
     -
     -
     -
     - 26,114 logic cells
     - closure_3.0
   * - 3.0, first placement at 6.061 ns
     - placement
     - -0.977 (scan input hops), -0.020 (SRAM read)
     -
     -
     -
     -
     - 49%
     - closure_3.0
   * - 3.0, ready capture clocked late alone
     - clock trees
     - -0.467 (ready to the streamer)
     -
     -
     -
     -
     -
     - closure_3.0
   * - 3.0, t1: ``ready_core``, ready capture behind 2.2 ns
     - sign-off timing, routed
     - -1.702 (``fmt_ready``)
     -
     - +0.034
     -
     -
     -
     - closure_3.0
   * - 3.0, t2: byte bus registers late as a group
     - sign-off timing, routed
     - -0.026
     -
     - +0.028
     -
     -
     -
     - closure_3.0
   * - 3.0, t3: one delay cell, repair on extracted wiring
     - sign-off timing, routed
     - +0.102
     -
     - -0.009 (shift, fast)
     -
     -
     -
     - closure_3.0
   * - 3.0, t4: test-mode hold repaired on extracted wiring
     - sign-off, all checks
     - +0.079
     -
     - +0.047
     -
     - 0
     -
     - closure_3.0
   * - 3.0, period 6.0605 ns, scan hops bounded, own byte bus root
     - sign-off timing, routed
     - +0.267
     -
     - -0.044 (shift, slow, scan input hop)
     -
     -
     -
     - closure_3.0
   * - 3.0, delay cell ahead of each rising-edge chain head
     - sign-off timing, routed
     - +0.227
     -
     - +0.127
     -
     -
     -
     - closure_3.0
   * - release 3.0, whole run
     - sign-off
     - +0.227
     - 0.00
     - +0.127 (fast)
     -
     - 0
     - 52.9% (utilization check)
     - release_3.0
   * - 3.1, recording run, 165 MHz
     - sign-off
     - +0.227
     - 0.00
     - +0.127 (fast)
     -
     - 0
     - 52.9% (utilization check)
     - release_3.1
   * - 3.1, recording run, 137.5 MHz
     - sign-off
     - +1.545
     - 0.00
     - +0.127 (fast)
     -
     - 0
     - 52.9% (utilization check)
     - release_3.1
   * - release 3.1, whole run, both grades
     - sign-off
     - +0.227 and +1.545
     - 0.00
     - +0.127 (fast)
     -
     - 0
     - 52.9% (utilization check)
     - release_3.1
   * - 3.2, delayed simulations, slow (both grades) and fast
     - gate level with delays
     - 0 violations outside the classes
     -
     -
     -
     -
     -
     - release_3.2
   * - 3.2, scan shift and capture with delays
     - gate level with delays
     - 9,392 bits equal, slow and fast
     -
     -
     -
     -
     -
     - release_3.2
   * - release 3.2, whole run, both grades, with the delayed simulations
     - sign-off
     - +0.227 and +1.545
     - 0.00
     - +0.127 (fast)
     -
     - 0
     - 52.9% (utilization check)
     - release_3.2
   * - 3.3, first layout of the new RTL, release 3.2 flow
     - sign-off slack, routed
     - -0.118 (capture, FIFO entry behind test hold padding)
     -
     - +0.128 (fast)
     -
     - 0
     - 49.8% placed (floorplan check; 49.5% in 3.2)
     - release_3.3
   * - 3.3, with the capture repair stage
     - sign-off slack, routed
     - +0.043 (capture)
     -
     - +0.128 (fast)
     -
     - 0
     - 49.8% placed
     - release_3.3
   * - 3.3, test hold repair at the core period
     - sign-off slack, routed
     - +0.399 (func), capture +0.405
     -
     - +0.128 (fast)
     -
     - 0
     - 49.8% placed
     - release_3.3
   * - release 3.3, recording run of 0520290, both grades
     - sign-off
     - +0.399 and +1.617
     - 0.00
     - +0.128 (fast)
     -
     - 0
     - 27,032 logic cells
     - release_3.3
   * - release 3.3, whole run of 5b4c11d, both grades, with the delayed simulations
     - sign-off; delayed simulations
     - +0.399 and +1.617
     - 0.00
     - +0.128 (fast)
     -
     - 0
     - 27,032 logic cells
     - release_3.3
   * - 3.4, streamer wait for head B
     - sign-off slack, routed
     - +0.357 (func), capture +0.153
     -
     - +0.128 (fast)
     -
     - 0
     - 26,927 logic cells
     - release_3.4
   * - release 3.4, recording run of 9fcb79a, both grades
     - sign-off; delayed simulations
     - +0.153 and +1.063
     - 0.00
     - +0.128 (fast)
     -
     - 0
     - 26,927 logic cells
     - release_3.4
   * - release 3.4, whole run of ab17185, both grades, with the delayed simulations
     - sign-off; delayed simulations
     - +0.153 and +1.063
     - 0.00
     - +0.128 (fast)
     -
     - 0
     - 26,927 logic cells
     - release_3.4
