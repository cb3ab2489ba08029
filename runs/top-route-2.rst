Top: first routed pass and first whole sign-off run
===================================================

Run top-route-2 (commit 64f47fb) took the top from synthesis to GDS on the
views of the routed slice (route-4), with the 60 um south channel of
top-route-1. Global routing ended without overflow, detailed routing without
a violation, and the antenna diodes at the slice edges landed at most 51 um
from their pins. The routed timing, with parasitics extracted by the kit's
rules one corner at a time, missed in three places:

.. code-block:: text

   Routed timing func slow: setup WNS -0.319 ns TNS -0.319 ns, hold WNS -0.110 ns TNS -0.110 ns
   Routed timing func fast: setup WNS 2.550 ns TNS 0.000 ns, hold WNS -0.013 ns TNS -0.013 ns

   Startpoint: frame_ready (input port clocked by core_clk)
   Endpoint: u_frame_writer/frame_data[27]$_DFFE_PP_
      1    0.173    2.215    1.781   10.743 ^ u_frame_writer/_1101_/Y (sg13g2_a21oi_1)

   u_delta0/u_macro/A_DIN[11]              0.60    0.76   -0.16 (VIOLATED)

The sign-off command, run whole on this database, agreed with these figures
(setup -0.319 ns and hold -0.110 ns at the slow corner, four SRAM data pins
over their 0.595 ns slew limit) and failed on three more items: one net over
the antenna ratio (frame_number[1], 203 against 200), five outputs that the
specification fixes at zero (listed since), and crossings, which had no
entries yet (listed since).

Flat timing of the whole block (``make flat-timing``) found every path across
a slice boundary met, and core clock insertion of at most 3.526 ns, but a
skew of 0.749 ns across partitions at the slow corner:

.. code-block:: text

   partition  sinks  srams   min ns  mean ns   max ns  latest sink
   top         1721      4    2.954    3.257    3.526  u_regs/g_entry[8].fields[16]$_DFF_PN0_/CLK
   u_slice0    3154      3    2.993    3.090    3.233  ...
   u_slice1    3154      3    3.097    3.195    3.337  ...
   u_slice2    3154      3    3.133    3.230    3.373  ...
   u_slice3    3154      3    2.777    2.874    3.017  ...

The three misses have one cause. The flow's estimates of wire delay are far
from the extracted ones on the top's long nets: a gate that drives 1 mm of
wire, an SRAM data pin fed across the band, and the clock branch to slice 3,
which stands alone over the keep-out. The platform's clock wire model has
four times the resistance of Metal4 and Metal5, where the trunks run, so the
tree builder took slice 3's long branch for slow and delayed the others to
match. The next run estimates clock wires as Metal4 while the tree is built,
and repairs the top with a setup margin of 0.45 ns, a hold margin of 0.2 ns
and a slew margin of 30%.
