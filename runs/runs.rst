Runs
====

Each row is one run of the flow at the slow corner (1.08 V, 125 C) with 5%
derates and 0.26 ns setup uncertainty. Slack is the functional mode's, with
ideal clocks, from the level's placed timing report. Hold before a clock tree
is not meaningful and is left out. Overflow is the global router's total, where
global routing was run. Route-1 is the first run through detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Cells
     - Utilization
     - Record
   * - place-1
     - 9fed4a9
     - slice, C = 12
     - detailed placement
     - +0.673
     - 0
     - not run
     - 29,079
     - 56.2%
     - trial-synthesis.rst
   * - place-1
     - 9fed4a9
     - top, C = 12
     - detailed placement
     - +0.774
     - 0
     - not run
     - 11,852
     - 57.5%
     - trial-synthesis.rst
   * - place-2
     - 4cdf5e1
     - slice, C = 12
     - detailed placement
     - +0.334
     - 0
     - not run
     - 25,929
     - 54.1%
     - trial-synthesis.rst
   * - place-3
     - 7a03c51
     - top, C = 10
     - detailed placement
     - +1.063
     - 0
     - not run
     - 10,663
     - 57.6%
     - top-band.rst
   * - place-4
     - c7563f8
     - slice, C = 10
     - detailed placement
     - +0.572
     - 0
     - not run
     - 25,033
     - 54.1%
     - trial-synthesis.rst
   * - place-4
     - c7563f8
     - top, C = 10
     - detailed placement, global route in a scratch session
     - +0.714
     - 0
     - 246
     - 11,052
     - 57.7%
     - top-band.rst
   * - place-5
     - 6f94367
     - top, C = 10
     - detailed placement, global route in a scratch session
     - +0.939
     - 0
     - 0
     - 11,040
     - 57.7%
     - top-band.rst
   * - route-1
     - 073b012
     - slice, C = 10
     - GDS
     - +0.580
     - 0
     - 0
     - 0 DRC
     - 59.7%
     - slice-route-1.rst
