Top: the band between the slices and the delta SRAMs
=====================================================

Run place-4 (commit c7563f8) placed the top with the delta SRAMs 37.8 um above
the slices' north edge, in a band sized for the frame writer alone. Placement
met timing (WNS +0.714 ns in func mode, ideal clocks), but the global placer
kept a routability overflow near 1,100, and a global route of the placed
database in a scratch session (4 threads) ended in congestion:

.. code-block:: text

   Metal2          601278        119411           19.86%             0 /  2 / 81
   Metal3          742181        174033           23.45%             3 /  0 / 139
   Metal4          631237         38689            6.13%             0 /  1 / 17
   Metal5          643203         52719            8.20%             2 /  0 /  9
   Total          2617899        384852           14.70%             5 /  3 / 246
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 227 congested cells in the report, 219 lay between x = 1,800 and
2,200 um and y = 1,000 and 1,200 um: the middle of the die, where the centroid,
the scheduler and the registers gather, squeezed between the slices' north
pins and ``u_delta1``. 207 of them had a capacity of 0, which means the router
had pushed wires over slice 1 itself to get round the full band.

The fix sizes the band for all of the top's standard cells at 40% density
over the width of the slice row (``flow/tfe_top/macros.tcl``), which raised the
SRAMs to 136.08 um above the slices. Run place-5 (commit 6f94367) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - Global route overflow
     - 246
     - 0
   * - Global route wire length
     - 3,084,789 um
     - 2,129,508 um
   * - Placed WNS, func, slow corner
     - +0.714 ns
     - +0.939 ns
   * - Placed cells
     - 11,052
     - 11,040

The global route was a scratch session on the placed database, not a flow
stage, so it has no clock tree and no antenna or detailed routing behind it.
