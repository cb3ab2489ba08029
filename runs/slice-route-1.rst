Slice: first pass from placement to GDS
=======================================

Run route-1 (commit 073b012) took the placed slice (``CHANNELS`` = 10, the placement of
place-4) through the clock tree, global and detailed routing, antenna repair,
fill and GDS with the flow's new stages (``make slice-final slice-checks``, six
threads, in a build folder of its own). The figures below are the flow's own
final report (``6_report``) and the project's routed checks
(``flow/common/final_checks.tcl``). The sign-off command has not been run on
this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
   * - Global route overflow
     - 0 (Metal2 54%, Metal3 46% used)
   * - Detailed route violations
     - 0
   * - Antenna violations
     - 0
   * - Setup WNS / TNS, slow corner, flow's report
     - +0.580 ns / 0
   * - Hold WNS, flow's report
     - -0.013 ns
   * - Clock skew inside the slice, flow's report
     - 1.50 ns (setup), 0.97 ns (hold)
   * - Utilization after the tree and repair
     - 59.7% (standard cells 53.2%)
   * - Reserved Metal5 tracks
     - 0 shapes on a reserved track (15,928 Metal5 shapes checked)
   * - Padding
     - 4,094 pin-dense cells, each with a free site on both sides

The routed checks fail on one rule:

.. code-block:: text

   FAIL trunk_layers: 501 trunk nets, 27 segments off Metal4 and Metal5 longer
   than 7.56 um: {u_accumulator/g_group\[1\].g_component\[0\].group_clk (11.04 um
   on Metal3)} {clknet_2_0_0_core_clk_regs (8.16 um on Metal3)} ...

So the clock trunks are not yet held to Metal4 and Metal5 throughout, and
the hold miss of 13 ps is not repaired. Insertion delay against 5.1 ns, skew
across partitions, IR drop and the whole sign-off run were not measured in
this run. The top has not been routed.

Route-2, with extracted parasitics
----------------------------------

The figures above come from the flow's own final report, which loads both
corners in one session and uses the platform's extraction rules. A later run
(route-2) repeated the stages with changes to the clock-tree, routing and
check scripts that are not committed yet: trunk-only clock layer range,
a hold margin of 0.08 ns and antenna repair after detailed routing. It was
timed with the kit's extraction rules, one OpenROAD session per corner and
mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - func, slow
     - +0.367 / 0
     - +0.118 / 0
   * - func, fast
     - +2.619 / 0
     - +0.030 / 0
   * - shift, slow
     - +4.207 / 0
     - -0.150 / -0.150
   * - shift, fast
     - +6.561 / 0
     - -0.104 / -0.119

Core clock insertion delay is at most 1.984 ns at the slow corner (limit
5.1 ns) with 0.307 ns of skew inside the slice. Route and antenna checks stay
at 0. Three rules still fail:

- Clock trunks: global routing holds them to Metal4 and Metal5, but the
  detailed router leaves 517 um on Metal2 and 1,378 um on Metal3 (against
  about 62 mm on Metal4 and Metal5). Three ways to hold them were tried and
  none was kept.
- Reserved Metal5 tracks: 4,564 TopVia1 pads on the rails 0.63 um from a
  track leave 0.22 um to a wire on it, where the LEF's spacing table asks
  0.24 um for a pad of that width. The rail joining of DR10 assumed 0.21 um,
  so the row origin and the power grid need changing.
- Shift-mode hold at the first flop of chains fed from ``scan_in``: the flow's
  SDC takes the functional SDC, which false-paths the scan ports, so the flow
  never repairs them.

The sign-off command, the KLayout DRC deck and LVS were not run on either
database.
