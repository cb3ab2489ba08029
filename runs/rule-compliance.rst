Rule compliance of the routed levels
====================================

The routed checks (``flow/common/final_checks.tcl``, run by
``make slice-checks top-checks`` and, for the ECO's top,
``make top-eco-checks``) read each level's final database and judge the
manufacturability rules of the plan. ``make handoff`` and
``make handoff-eco`` gather their lines, with the commit and the database
dates, into ``rule-compliance.txt`` for the chip. The lines below are copied
from the release 1.4 hand-off (``build/handoff_eco``) of the clean-checkout
``make signoff`` at 13260bc: slice route-10 and the ECO's top top-eco-3. The
floorplan check (``make flow-check-routed-eco``) passes on both routed
databases as well, with channels of 39.06 to 39.84 um.

Sense slice
-----------

.. code-block:: text

   PASS trunk_layers: 505 trunk nets, 0 shapes off Metal4 and Metal5 away from their pins
   PASS padding: 4122 pin-dense cells, 0 without a free site each side
   PASS reserved_tracks: 16250 Metal5 shapes (247 patches), 0 closer than the Metal5 spacing to a reserved track, 0 of them supply
   Clock wire, trunk nets (um): Metal1 0.0, Metal2 7.3, Metal3 188.6, Metal4 31374.7, Metal5 31534.4
   Clock wire, leaf nets (um): Metal1 0.0, Metal2 25853.2, Metal3 28078.6, Metal4 8156.2, Metal5 1260.4
   PASS route_drc: 0 violations
   PASS antennas: 0 nets over the antenna ratio

Top
---

.. code-block:: text

   PASS trunk_layers: 383 trunk nets, 0 shapes off Metal4 and Metal5 away from their pins
   PASS padding: 2175 pin-dense cells, 0 without a free site each side
   PASS reserved_tracks: 43463 Metal5 shapes (113 patches), 0 closer than the Metal5 spacing to a reserved track, 0 of them supply
   Clock wire, trunk nets (um): Metal1 0.0, Metal2 14.6, Metal3 103.7, Metal4 21192.6, Metal5 36490.1
   Clock wire, leaf nets (um): Metal1 0.0, Metal2 16311.8, Metal3 29792.5, Metal4 4517.5, Metal5 3589.1
   PASS route_drc: 0 violations
   PASS antennas: 0 nets over the antenna ratio

Against release 1.3's top (top-route-12, the same as top-route-14) the ECO
added 42 Metal5 shapes, for the nets lifted to Metal4 and Metal5, none near
a reserved track, and 13 um of leaf clock wire on Metal2, for the new
register's clock. The trunks are unchanged.

Every rule passes at both levels. The trunk wire left on Metal2 and Metal3
(196 um in the slice, 118 um in the top) lies within 0.6 um of the trunks' own
pins, the room for their via stacks, and the router's patches are not read by
this check. Route-4 and top-route-3 had failed the trunk rule with 1,096 and
788 shapes (``runs/trunk-layers.rst``).
