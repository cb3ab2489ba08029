Antennas of the release 1.4 ECO
===============================

The metal-only ECO of release 1.4 may add no cell, so neither the new routes
nor the stricter deck's markers of release 1.3 can be mended with a diode.
This record gives the trials on the routed top (release 1.3's top-route-12
as start), in a scratch build, and what the ECO stage
(``flow/tfe_top/eco_change.tcl``) does now.

New routes and the technology LEF's rule
----------------------------------------

The first detailed route of the change left two or three of its own nets
over the LEF's cumulative ratio of 200, each at a gate that a long
lower-metal run reaches before the driver joins it:

.. code-block:: text

   u_centroid/detected      hold8937/A  Metal2 partial 392.48, Metal3 415.60
   u_regs/pen_detected_only spare nand2 and mux2 inputs, Metal4 130 to 210
   u_regs/access_read_data_2  u_reg_port/_679_/A  Metal4 partial 210.70

Two ways that route with the flow's own commands changed nothing:

- ``repair_antennas -jumper_only`` after the detailed route found the three
  violations (GRT-0012) and inserted no jumper. Called before the detailed
  route, with most nets routed in detail, it disturbed the whole design
  (1,830 violations, then DRT-1231 at a clock leaf's buffer).
- ``set_routing_layers -signal Metal4-Metal5`` and a second incremental
  global route, with the nets' wires taken off and a load taken off and on
  again, gave the same guides and the same three violations.

The stage now writes new guides for each such net: the lower layers only as
the via stack in each pin's routing cell, a Metal4 trunk in the driver's
column and a Metal5 branch along each load's row. A load then meets only its
own stack until Metal5 joins it to the driver. After the second detailed
route the LEF check reads 0 violations, and so does the sign-off command's
antenna check.

The stricter deck's markers of release 1.3
------------------------------------------

The README of release 1.3 put the deck's 6 markers at the clock pins of
three delta SRAMs. Tracing each marker's gate through the SRAM's own poly
and metal to its pin (KLayout, from the gate's polygon, Metal1 to Metal3
with their contacts and vias) and finding the owner of the Metal3 run at
that pin in the database gave three address pins instead:

.. list-table::
   :header-rows: 1

   * - Marker gate (um)
     - SRAM pin
     - Net and driver
     - Metal3 run at the pin
     - Ratio, Metal3 and cumulative to Metal4
   * - 442.255, 1301.865
     - ``u_delta0/u_macro/A_ADDR[5]``
     - ``u_delta0/net5098``, ``place5099`` at x = 1,000 um
     - 442.4 to 626.5 um
     - 183.4, 257.5
   * - 1245.775, 1297.63
     - ``u_delta2/u_macro/A_ADDR[4]``
     - ``u_delta2/net6541``, ``wire6542`` at x = 1,457 um
     - 1,249.4 to 1,411.7 um
     - 161.9, 232.4
   * - 2841.115, 1289.23
     - ``u_delta3/u_macro/A_ADDR[0]``
     - ``u_delta3/net5060``, ``place5061`` at x = 2,263 um
     - 2,656.8 to 2,843.5 um
     - 186.2, 235.3

In the SRAM's own GDS alone the same gates read a Metal2 ratio of 55 to 70
and no Metal3 (the deck with its bar lowered to 50, 11 s), so the Metal3
that counts is the top's run. Each run joins its driver only through Metal4
and Metal5, so no diffusion protects the gate at the Metal3 step. A jump to
a higher layer beside the pin, as the release 1.3 notes suggested, is what
the lift above gives these nets.

The first trial (top-eco-1) lifted ``A_ADDR[5]`` of ``u_delta0`` and
``u_delta2`` and ``A_CLK`` of ``u_delta3``, taken by the markers'
positions alone. The deck then read 20 markers on the two gates still on
their old routes (ratios 232.4 and 235.3), and 0 at ``u_delta0``. The stage
now names the three pins of the table, and the second trial (top-eco-2)
read 0 markers (596 s):

.. code-block:: text

   PASS antenna-strict: 0 markers, none over a ratio of 220 in 6_final.gds (31 rules read)

The kit's own deck
------------------

The kit's ``antenna.drc``, run as shipped on release 1.3's GDS (KLayout, 2
threads, 647 s), gives 0 markers: it takes a net as protected when a
diffusion joins it on any layer, so it passes these gates.
