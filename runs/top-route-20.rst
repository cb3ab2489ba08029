Top of release 1.5, fourth route
=================================

top-route-20 (f4b76ff) starts from top-route-17's placement, like
top-route-19, and adds one step to the tree: a leaf net whose buffer
stands more than 400 um from the centre of its register clock pins gets a
buffer at that centre (``flow/tfe_top/cts_balance.tcl``). The long run then
becomes a trunk, which the flow routes on Metal4 and Metal5, where a leaf
net runs on Metal2 and Metal3. In top-route-19 the sign-off run read
173.6 ps of clock slew at the typical corner, against 150 ps, at four
registers of such a net (``runs/top-route-19.rst``).

Tree and routes
---------------

.. code-block:: text

   Clock tree: clknet_4_12_0_u_centroid\/g_hold\[3\].hold_clk reached its 5 registers over 754 um, now through a buffer
   Clock tree: clknet_4_13_0_u_centroid\/g_hold\[3\].hold_clk reached its 4 registers over 434 um, now through a buffer
   Clock tree: clknet_4_14_0_u_centroid\/g_hold\[3\].hold_clk reached its 4 registers over 1031 um, now through a buffer
   Clock tree: clknet_4_15_0_u_centroid\/g_hold\[3\].hold_clk reached its 4 registers over 1021 um, now through a buffer
   Clock tree: clknet_4_6__leaf_u_centroid\/g_hold\[2\].hold_clk reached its 5 registers over 485 um, now through a buffer
   Clock tree: clknet_4_7__leaf_u_centroid\/g_hold\[2\].hold_clk reached its 5 registers over 545 um, now through a buffer
   Clock tree: clknet_4_7_0_u_centroid\/g_hold\[0\].hold_clk reached its 4 registers over 485 um, now through a buffer
   Clock tree: 7 leaf nets over 400 um gave their registers a buffer
   Slice balance: 4 buffers added, spread across the slice clock pins 0.006 ns, was 0.457 (slow, estimated)

The slice balance added the same four buffers ahead of slice 3 as in
top-route-19. Hold repair after the tree inserted 1,952 buffers, and 248
diodes were added after the global route's repair, the farthest 43.3 um
from its gate. Global route overflow 0, detailed route 0 violations,
16,287 standard cells, utilization 59%.

Flow timing of the routed database, extracted in one session for each
corner and mode: setup +0.316 ns (functional, slow), hold +0.041 ns (fast,
both modes). The worst register clock pin of the top, read on the flow's
slow extraction, is now ``u_centroid/g_hold[3].held_left[10]`` at
0.135 ns, behind one of the new buffers; in top-route-19 four pins read
0.215 ns there.

Sign-off
--------

``make signoff`` at f4b76ff ran the routed timing of both levels and the
own checks; it was stopped while the slice's sign-off run was still going,
before the top's. The stricter antenna deck read 0 markers, the hand-off
check passed (``core_clk`` through the views 2.884 to 3.853 ns against
2.871 to 3.853 ns flat, slow), and flat timing failed one net:

.. code-block:: text

   PASS insertion: core_clk 3.853 ns at the latest of 14338 sinks, limit 5.1 ns
   PASS skew: core_clk spread 0.679 ns over all partitions, limit 0.7 ns
   FAIL electrical: data slew over the limit at 6 of 414063 pins, worst place5643/A 1.2895 of 1.2600 ns (ratio 1.023)

The new buffers add about 0.15 ns to the registers behind them, which are
now the latest sinks (3.853 ns, against 3.707 ns in top-route-19), so the
skew margin fell from 0.166 to 0.021 ns.

The net ``net9193`` runs from ``update_pair[2]`` of the slot scheduler into
slice 1 and two port buffers, 190 fF of wire, driven by
``load_slew9194`` (``sg13g2_buf_1``) at 1.29 ns. The routed ECO's design
repair inserted that buffer. A net that the repair creates has no
parasitics in the ECO, which reads the extracted SPEF, so the repair sized
the buffer for its pin loads alone (``EST-0027``, wire load models). The
flow's own routed timing showed the same pin at 1.2897 ns, as a figure
that it does not judge.

top-route-21
------------

top-route-21 (28f884e) runs the routed ECO again on top-route-20's routes,
with ``sg13g2_buf_1`` kept out of its repair (``flow/tfe_top/eco_edits.tcl``).
The repair again inserted one buffer and resized one cell. The flow's
routed timing: setup +0.316 ns, hold +0.041 ns, worst data slew of the top
``u_centroid/_3110_/B1`` at 1.092 ns (ratio 0.866). Flat timing (``make
signoff`` at 28f884e) passed every mode and corner:

.. code-block:: text

   mode   corner      WNS setup   WNS hold    insert    skew   slew ratio   clock slew
   func   slow            0.280      0.203     3.853   0.679        0.874        0.280
   func   fast            2.773      0.039     1.767   0.323        0.478        0.187

   partition  sinks  srams   pin ns   min ns  mean ns   max ns
   top         1722      4        -    3.226    3.509    3.853
   u_slice0    3154      3    1.687    3.174    3.273    3.383
   u_slice1    3154      3    1.857    3.343    3.442    3.553
   u_slice2    3154      3    1.857    3.346    3.445    3.556
   u_slice3    3154      3    1.767    3.254    3.353    3.464

The sign-off figures of top-route-21 are in ``runs/signoff-clean.rst``.
