Rule compliance of the routed levels
====================================

The routed checks (``flow/common/final_checks.tcl``, run by
``make slice-checks top-checks``) read each level's final database and judge
the manufacturability rules of the plan. ``make handoff`` gathers their lines,
with the commit and the database dates, into
``build/handoff/rule-compliance.txt`` for the chip. The lines below are copied
from the logs of the clean-checkout ``make signoff`` at 344bc2f: slice
route-7 and top-route-8 with its ECO. The floorplan check
(``make flow-check-routed``) passes on both routed databases as well, with
utilization 60.1% in the slice and 58.6% in the top, fill cells left out, and
channels of 39.06 to 39.84 um.

Sense slice
-----------

.. code-block:: text

   Clock wire, trunk nets (um): Metal1 0.0, Metal2 6.3, Metal3 130.6, Metal4 31028.5, Metal5 31580.5
   Clock wire, leaf nets (um): Metal1 0.0, Metal2 26562.3, Metal3 27689.8, Metal4 7612.9, Metal5 1019.5
   PASS trunk_layers: 514 trunk nets, 0 shapes off Metal4 and Metal5 away from their pins
   PASS reserved_tracks: 15991 Metal5 shapes (226 patches), 0 closer than the Metal5 spacing to a reserved track, 0 of them supply
   PASS padding: 4094 pin-dense cells, 0 without a free site each side
   PASS route_drc: 0 violations
   PASS antennas: 0 nets over the antenna ratio

Top
---

.. code-block:: text

   Clock wire, trunk nets (um): Metal1 0.0, Metal2 11.5, Metal3 95.9, Metal4 22401.8, Metal5 37508.6
   Clock wire, leaf nets (um): Metal1 0.0, Metal2 16273.9, Metal3 29919.1, Metal4 5005.3, Metal5 1795.1
   PASS trunk_layers: 392 trunk nets, 0 shapes off Metal4 and Metal5 away from their pins
   PASS reserved_tracks: 41672 Metal5 shapes (109 patches), 0 closer than the Metal5 spacing to a reserved track, 0 of them supply
   PASS padding: 2141 pin-dense cells, 0 without a free site each side
   PASS route_drc: 0 violations
   PASS antennas: 0 nets over the antenna ratio

Every rule passes at both levels. The trunk wire left on Metal2 and Metal3
(137 um in the slice, 107 um in the top) lies within 0.6 um of the trunks' own
pins, the room for their via stacks, and the router's patches are not read by
this check. Route-4 and top-route-3 had failed the trunk rule with 1,096 and
788 shapes (``runs/trunk-layers.rst``).
