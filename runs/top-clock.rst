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

From the clock tree stage of top-route-4 (clean-checkout ``make signoff``
at commit 90e5124)::

   Slice balance: insertion delay inside the slice 1.637 ns (slow view)
   slice         before ns     after ns   registers ns
   u_slice0          1.506        1.506          3.143
   u_slice1          1.526        1.526          3.163
   u_slice2          1.548        1.548          3.185
   u_slice3          1.193        1.514          3.151
   Slice balance: 2 buffers added, spread across the slice clock pins 0.042 ns, was 0.355 (slow, estimated)

After
-----

Flat timing (``make flat-timing``) of route-5 and top-route-4, extracted,
every mode at both corners::

   mode   corner   setup WNS  hold WNS   insert    skew  result
   func   slow         0.111     0.204    3.529   0.660  PASS
   func   fast         2.714     0.033    1.586   0.305  PASS
   slice clock pins, slow: 1.457 to 1.656 ns, spread 0.199 ns
   slice clock pins, fast: 0.658 to 0.769 ns, spread 0.111 ns

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - top-route-3 with ECO buffers
     - top-route-4
   * - Insertion delay, slow / fast
     - 3.497 / 1.568
     - 3.529 / 1.586
   * - Skew across partitions, slow / fast
     - 0.663 / 0.295
     - 0.660 / 0.305
   * - Slice clock pin spread, slow
     - not reported
     - 0.199
   * - Top's own sinks, slow (min to max)
     - 2.834 to 3.497
     - 2.869 to 3.529

The skew now comes from the top's own sinks: its earliest flop at 2.869 ns
and the delta SRAM clock pin of ``u_delta3`` at 3.529 ns. The slices' registers
lie between 2.939 and 3.434 ns. Once extracted, the slice clock pins spread by
0.199 ns where the tree's estimate gave 0.042 ns, with slice 0 the earliest,
so the estimate of the balance is still about 0.15 ns off the routes. The
margin to the limit is 0.040 ns at the slow corner.

Not done: the top's own tree was not tightened, and the balance step does not
use extracted parasitics.
