Slice: reserved tracks, scan ports and the first whole sign-off run
===================================================================

Runs route-3 and route-4 took the slice from synthesis to GDS and its
hand-off views with the fixes for two of the three rules that route-2 left
open. Timing is the project's own routed report (``make slice-checks``):
extraction with the kit's rules, one OpenROAD session for each corner and
mode, the sign-off constraints.

Route-3 (commit f6c745d) moved the TopVia1 pads of the kept rail stacks, and
the grid's Metal5 patches under them, 0.03 um away from the nearest reserved
track. The pads are 0.62 um tall and sit on rails 0.63 um from a track, so
they left 0.22 um to a wire on it where the LEF's spacing table asks 0.24 um
beside a shape wider than 0.39 um. The rule generator now writes that row of
the table, and the floorplan and routed checks apply it. The flow's
constraints also stopped treating the scan ports as false paths, so hold
repair reached the first flop of each chain.

Route-4 (commit 4f66404) buffers the scan ports. The flow buffers the ports
before global placement, but the chains are stitched after it, so 8 scan
ports met a register directly, and the sign-off command's electrical check
failed on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3
     - route-4
   * - Setup WNS, func, slow (ns)
     - +0.367
     - +0.352
     - +0.410
   * - Hold WNS, func, fast (ns)
     - +0.030
     - +0.029
     - +0.048
   * - Hold WNS, shift, slow / fast (ns)
     - -0.150 / -0.104
     - +0.083 / +0.018
     - +0.215 / +0.048
   * - Core clock insertion, slow (ns)
     - 1.984
     - 1.902
     - 1.910
   * - Skew at the slice's sinks, slow (ns)
     - 0.307
     - 0.237
     - 0.240
   * - Metal5 shapes too near a reserved track
     - 4,564
     - 0
     - 0
   * - Trunk wire on Metal2 / Metal3 (um)
     - 517 / 1,378
     - 541 / 1,412
     - 495 / 1,533
   * - Route and antenna violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Sign-off electrical
     - not run
     - 8 ports without a buffer
     - 19 of 19 items

Route-4 has 26,632 instances and 619,946 um2 of cells and macros, 60.1% of
the core (53.7% in standard cells). The tree and its fixes hold 1,232 clock
buffers, and hold and setup repair 2,867 buffers.

The first whole sign-off run (on route-3) also failed on crossings, because
the configuration listed none. The reset synchronizers, the Gray write
pointer and the FIFO words behind it are now listed, and crossings passes.

One routed rule is still open. The clock trunks hold about 61 mm of wire on
Metal4 and Metal5, but the detailed router still puts about 2 mm on Metal2
and Metal3 (1,096 shapes on 514 trunk nets). Most of them are short hops
between clock buffers a few microns apart, which the router takes on Metal2
and Metal3 to save the via stacks to Metal4. Global routing holds every
trunk to Metal4 and Metal5, and the detailed router has no per-net layer
range.

.. code-block:: text

   Clock wire, trunk nets (um): Metal1 0.0, Metal2 494.6, Metal3 1532.9, Metal4 30399.9, Metal5 30347.0
   FAIL trunk_layers: 514 trunk nets, 1096 shapes off Metal4 and Metal5 away from their pins
   PASS reserved_tracks: 15558 Metal5 shapes (221 patches), 0 closer than the Metal5 spacing to a reserved track
   PASS padding: 4094 pin-dense cells, 0 without a free site each side
