The top's clock tree across the slices
======================================

Skew across partitions was 0.663 ns in top-route-3 against the limit of
0.7 ns, and the last 0.13 ns of it had come from two buffers that the routed
ECO put in front of slice 3's clock pin. This record covers moving that
balance into the top's tree, so that it holds through a rebuild.

Before
------

Flat timing of route-4 and top-route-3 (commit 133513f), before the ECO's
slice 3 buffers: slice 3's registers 0.3 to 0.45 ns ahead of the other
slices', skew across partitions 0.793 ns at the slow corner. After them: 0.663
ns. The tree builder had balanced the branch to slice 3, which sits alone at
the end of the longest branch, with clock wires estimated as Metal4, while
more than half of the top's routed trunk wire is on Metal5, whose capacitance
in the platform's wire model is half of Metal4's.

Fix
---

- The top's tree estimates clock wires as Metal4 upright and Metal5 across
  (``set_wire_rc -clock -layers {Metal4 Metal5}``), the layers that the trunks
  are routed on.
- The tree builder takes each slice clock pin as a sink with the insertion
  delay of the slice's slow timing view (1.637 ns in route-5). All four
  slices have the same, so after the tree is built a step of the top's flow
  (``flow/tfe_top/cts_balance.tcl``) puts buffers in front of the earliest
  slice's clock pin, one at a time and of the size that narrows the spread
  most, while the spread of the estimated arrivals at the four pins shrinks.
- The ECO no longer buffers any clock net.

From the clock tree stage of top-route-6 (clean-checkout ``make signoff``
at commit bd7bdb7)::

   Slice balance: insertion delay inside the slice 1.637 ns (slow view)
   slice         before ns     after ns   registers ns
   u_slice0          1.504        1.504          3.141
   u_slice1          1.524        1.524          3.161
   u_slice2          1.546        1.546          3.183
   u_slice3          1.191        1.512          3.149
   Slice balance: 2 buffers added, spread across the slice clock pins 0.042 ns, was 0.354 (slow, estimated)

After
-----

Flat timing (``make flat-timing``) of route-7 and top-route-6, extracted,
every mode at both corners::

   mode   corner   setup WNS  hold WNS   insert    skew  result
   func   slow         0.213     0.206    3.516   0.630  PASS
   func   fast         2.766     0.033    1.575   0.286  PASS
   slice clock pins, slow: 1.467 to 1.642 ns, spread 0.175 ns
   slice clock pins, fast: 0.661 to 0.737 ns, spread 0.076 ns

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - top-route-3 with ECO buffers
     - top-route-6
   * - Insertion delay, slow / fast
     - 3.497 / 1.568
     - 3.516 / 1.575
   * - Skew across partitions, slow / fast
     - 0.663 / 0.295
     - 0.630 / 0.286
   * - Slice clock pin spread, slow / fast
     - not reported
     - 0.175 / 0.076
   * - Top's own sinks, slow (min to max)
     - 2.834 to 3.497
     - 2.886 to 3.516

The skew now comes from the top's own sinks: its earliest flop at 2.886 ns
and the delta SRAM clock pin of ``u_delta3`` at 3.516 ns. The slices' registers
lie between 2.948 and 3.372 ns. Once extracted, the slice clock pins spread by
0.175 ns where the tree's estimate gave 0.042 ns, with slice 0 the earliest,
so the estimate of the balance is still about 0.13 ns off the routes. The
margin to the limit is 0.070 ns at the slow corner. The first clean run
(top-route-4, commit 90e5124) read 0.660 ns of skew with the same tree.

Not done: the top's own tree was not tightened, and the balance step does not
use extracted parasitics.
