Clock trunks on Metal4 and Metal5
=================================

The rule keeps every trunk net of the clock trees, from the root to the last
buffer level before the flops, on Metal4 and Metal5, with Metal1 to Metal3
only within 0.6 um of the trunk's own pins. In route-4 and top-route-3 the
routed check failed at both levels.

Before
------

Routed checks of route-4 (slice)::

   Clock wire, trunk nets (um): Metal1 0.0, Metal2 494.6, Metal3 1532.9, Metal4 30399.9, Metal5 30347.0
   FAIL trunk_layers: 514 trunk nets, 1096 shapes off Metal4 and Metal5 away from their pins

The top-route-3 top read 627 um on Metal2 and 1,337 um on Metal3 of 60.0 mm.

Diagnosis
---------

The guess to test was that a trunk whose pins share one global-routing cell
gets guides on its pin layer and the one or two above only, so that the clock
layer range never reaches it. The guides of route-4 show otherwise. Of the 514
slice trunks, 256 had shapes off the trunk layers, and only 2 of those had
all their pins in one 7.2 um cell. 177 of them spanned 50 um or more. The net
``clknet_3_5_0_u_accumulator/g_group[0].g_component[0].group_clk`` is typical:
three pins in three cells along 20 um, guides on Metal1 to Metal4 in each pin's
cell and on Metal5 between them, and yet the router laid 12.5 um of Metal3
through the middle cell, where only Metal5 was guided::

   guide Metal5 (432.00 568.80 453.60 576.00)
   wire Metal3 436.32,575.4 -> 448.8,575.4

The detailed router has no layer range for a net. It charges one unit of cost
for each unit of length outside a net's guides (the guide cost in its maze
cost), against four for a via, so for a short hop Metal3 beside the pins is
cheaper than a via stack to Metal4 and back, whatever the guides say. Guides
that the global router holds to the clock layers therefore can't hold a trunk,
and neither would guides rewritten to Metal4 and Metal5.

Fix
---

A new step after global routing (``flow/common/route_trunks.tcl``) routes the
trunks before the other nets, in sessions of their own:

1. Every trunk is detail-routed alone, with the guides of all other nets set
   aside, and Metal2 and Metal3 blocked everywhere except a window round each
   trunk pin. A window is the pin's box grown by the rule's 0.6 um and by the
   0.21 um Metal2/Metal3 spacing, since the router keeps that spacing to a
   blockage, and the gap between two windows of one net is blocked too. A port
   pin on the die's edge gets 0.6 um more, because its via stack's pads can't
   turn there.
2. A trunk can still pass through the window of another trunk's pin, such as
   a clock gate's clock input beside its gated output. Such trunks are cleared
   and routed again in further passes, a few at a time with no windows within
   1 um of each other, and only their own windows open.
3. Each routed trunk's wire is written again with the FIXED wire type, which
   the router neither rips up nor clears. The main detailed route then takes
   the other nets around them.

A later pass must also keep clear of the trunks routed before it. The router
did not: in top-route-4 and top-route-5 a trunk routed in the second pass ran
on Metal4 over ``clknet_5_26_1_core_clk_regs``, fixed since the first, at
(1840.80, 1775.13) um, a short that the router's own count missed and the
sign-off's routing and LVS checks found. Keeping the earlier trunks' guides
(commit 1a80169) did not change it. Later passes now also block the wires of
the trunks already routed, patches included, on Metal2 to Metal5; where a
trunk of the pass still can't keep clear, both it and the trunk in its way
are cleared and routed together in the next pass; and after every pass any
two trunks whose wires overlap are cleared as well (commit bd7bdb7). In a
scratch run of the top from top-route-5's tree the 393 trunks were routed in
four passes with no overlap and no violation.

Three earlier forms of the step failed and were dropped. Holding the other
nets back as special nets stopped the router: it reads special nets' guides
and found them unconnected (DRT-0218), and without their guides it lost their
pins' access points (DRT-0300) or crashed writing them. Windows grown by the
rule's margin alone left 30 spacing violations to the blockages after 60
iterations.

Two more changes came with the step. The antenna repair after detailed
routing leaves the fixed trunks out (its legalization had moved a diode on a
trunk, whose wire the router then could not route again, in a scratch run of
the top), and the diodes that the repair after global routing left within a
pin-dense cell's padding are moved before the trunks are routed. The top's ECO
no longer puts buffers on a clock net.

After
-----

Routed checks of route-7 and top-route-6, the clean-checkout ``make signoff``
at commit bd7bdb7::

   slice  Clock trunks, pass 1: 0 unrouted, 13 nets with 45 shapes off the trunk layers, 0 routing violations, 0 antenna violations
   slice  Clock trunks, pass 3: 514 trunk nets routed with fixed wires
   slice  Clock wire, trunk nets (um): Metal1 0.0, Metal2 6.3, Metal3 130.6, Metal4 31028.5, Metal5 31580.5
   slice  PASS trunk_layers: 514 trunk nets, 0 shapes off Metal4 and Metal5 away from their pins
   top    Clock trunks, pass 1: 0 unrouted, 19 nets with 74 shapes off the trunk layers, 0 routing violations, 0 antenna violations
   top    Clock trunks, pass 4: 0 unrouted, 0 nets with 0 shapes off the trunk layers, 0 routing violations, 0 antenna violations
   top    Clock wire, trunk nets (um): Metal1 0.0, Metal2 11.5, Metal3 95.9, Metal4 22401.8, Metal5 37508.6
   top    PASS trunk_layers: 392 trunk nets, 0 shapes off Metal4 and Metal5 away from their pins
   top    PASS  routing      6 of 6 items passed (sign-off run)

The global routing stage with the trunk passes took 494 s in the slice and
392 s at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-4
     - Slice route-7
     - Top top-route-3
     - Top top-route-6
   * - Trunk shapes off Metal4 and Metal5
     - 1,096
     - 0
     - 788
     - 0
   * - Trunk wire on Metal2 and Metal3
     - 2,028 um
     - 137 um, within the windows
     - 1,964 um
     - 107 um, within the windows
   * - Setup WNS, func slow (routed checks)
     - +0.410 ns
     - +0.395 ns
     - +0.160 ns
     - +0.213 ns
   * - Hold WNS, fast
     - +0.048 ns
     - +0.030 ns
     - +0.080 ns
     - +0.091 ns

Not checked by the routed check: the router's patches (min-area rectangles),
which the wire decoder's Tcl binding can't return. A Metal2 or Metal3 patch on
a via at a trunk pin can reach up to 0.57 um from the via's centre.
