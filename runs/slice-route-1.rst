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
