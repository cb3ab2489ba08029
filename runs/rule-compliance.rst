Rule compliance of the routed levels
====================================

The routed checks (``flow/common/final_checks.tcl``, run by
``make slice-checks top-checks``) read each level's final database and judge
the manufacturability rules of the plan. The lines below are copied from
their logs: slice route-4 (commit 4f66404) and top-route-3 with its ECO
(commit 133513f). The floorplan check (``make flow-check-routed``) passes on
both routed databases as well, with utilization 60.1% in the slice and 58.6%
in the top, fill cells left out, and channels of 39.06 to 39.84 um.

Sense slice
-----------

.. code-block:: text

   Clock wire, trunk nets (um): Metal1 0.0, Metal2 494.6, Metal3 1532.9, Metal4 30399.9, Metal5 30347.0
   Clock wire, leaf nets (um): Metal1 0.0, Metal2 26587.8, Metal3 27575.3, Metal4 7620.8, Metal5 1005.1
   FAIL trunk_layers: 514 trunk nets, 1096 shapes off Metal4 and Metal5 away from their pins
   PASS reserved_tracks: 15558 Metal5 shapes (221 patches), 0 closer than the Metal5 spacing to a reserved track, 0 of them supply
   PASS padding: 4094 pin-dense cells, 0 without a free site each side
   PASS route_drc: 0 violations
   PASS antennas: 0 nets over the antenna ratio

Top
---

.. code-block:: text

   Clock wire, trunk nets (um): Metal1 0.0, Metal2 627.3, Metal3 1336.6, Metal4 22001.1, Metal5 36061.5
   Clock wire, leaf nets (um): Metal1 0.0, Metal2 16961.5, Metal3 28547.4, Metal4 4467.9, Metal5 2093.0
   FAIL trunk_layers: 386 trunk nets, 788 shapes off Metal4 and Metal5 away from their pins
   PASS reserved_tracks: 41482 Metal5 shapes (122 patches), 0 closer than the Metal5 spacing to a reserved track, 0 of them supply
   PASS padding: 2141 pin-dense cells, 0 without a free site each side
   PASS route_drc: 0 violations
   PASS antennas: 0 nets over the antenna ratio

The trunk rule fails at both levels. Global routing holds every trunk net to
Metal4 and Metal5, but the detailed router still takes Metal2 and Metal3 for
short hops between clock buffers a few microns apart: 2.0 mm of 62.8 mm of
trunk wire in the slice and 2.0 mm of 60.0 mm in the top. A shape within
0.6 um of a trunk's own pin counts as its via stack and is allowed.
