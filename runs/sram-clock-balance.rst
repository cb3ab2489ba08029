Delta SRAM clock branches
=========================

The first clean run with the release 1.3 constraints and spare cells (commit
682bb66, slice route-9, top top-route-10) passed both sign-off runs, but
flat timing failed the skew target:

.. code-block:: text

   PASS insertion: core_clk 3.682 ns at the latest of 14337 sinks, limit 5.1 ns
   FAIL skew: core_clk spread 0.835 ns over all partitions, limit 0.7 ns

Both ends of the spread lay in the top. The earliest sinks were the slot
table registers behind ``u_regs/g_entry[5]``'s clock gate (2.847 ns), as in
release 1.2 (2.887 ns). The latest were two delta SRAMs, whose clock
branches the tree builder balances on a macro tree of their own:

.. list-table:: core_clk late arrival at the SRAM clock pins, slow corner, top-route-10
   :header-rows: 1

   * - Pin
     - Estimate after the tree (ns)
     - Extracted (ns)
   * - ``u_delta0/u_macro/A_CLK``
     - 3.333
     - 3.593
   * - ``u_delta1/u_macro/A_CLK``
     - 3.243
     - 3.417
   * - ``u_delta2/u_macro/A_CLK``
     - 3.431
     - 3.682
   * - ``u_delta3/u_macro/A_CLK``
     - 3.307
     - 3.360
   * - latest register of the top
     - 3.448
     - 3.487

The estimate after the tree put every SRAM before the latest register, and
the routes then made the SRAM branches up to 0.25 ns later against the
registers. The branch to ``u_delta2`` is a chain of 30 ``sg13g2_buf_16``
from the root, and its heavier stages (``delaybuf_84_core_clk`` at
0.308 pF, ``delaybuf_79_core_clk`` at 0.191 pF) carry the long runs to the
SRAM row.

A first try took buffers out of an SRAM's branch after the tree while its
estimated arrival was later than the latest register. It took none out,
since the estimate showed no SRAM late. The balance step after the tree
(``flow/tfe_top/cts_balance.tcl``) now allows for the estimate's error of
0.25 ns. It takes out the buffers nearest each SRAM, one at a time, while
the SRAM's estimated arrival is later than the top's latest register less
0.25 ns. Only a buffer that drives the SRAM pin alone comes out, so no other
sink moves. A routed ECO can't do this, because the branch above the last
buffer is a clock trunk with fixed wires on Metal4 and Metal5.

A trial from top-route-10's placement with the same slice (top-route-11)
took six buffers out:

.. code-block:: text

   SRAM balance: u_delta0/u_macro/A_CLK 3.333 ns, now 3.253 ns, latest register 3.448 ns (slow, estimated)
   SRAM balance: u_delta1/u_macro/A_CLK 3.243 ns, now 3.144 ns, latest register 3.448 ns (slow, estimated)
   SRAM balance: u_delta2/u_macro/A_CLK 3.492 ns, now 3.243 ns, latest register 3.448 ns (slow, estimated)
   SRAM balance: u_delta3/u_macro/A_CLK 3.307 ns, now 3.110 ns, latest register 3.448 ns (slow, estimated)
   SRAM balance: 6 buffers taken out: u_delta0/clkbuf_sinks_6990, u_delta1/delaybuf_6_core_clk, u_delta2/delaybuf_67_core_clk, u_delta2/delaybuf_66_core_clk, u_delta3/delaybuf_23_core_clk, u_delta3/delaybuf_22_core_clk

.. list-table:: Flat timing, slow corner
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-11 (trial)
   * - Insertion delay
     - 3.682 ns (``u_delta2``)
     - 3.517 ns (a slot table register)
   * - Spread over all sinks
     - 0.835 ns
     - 0.657 ns
   * - Spread at the fast corner
     - 0.401 ns
     - 0.292 ns
   * - Setup WNS, flat
     - +0.273 ns
     - +0.273 ns
   * - Hold WNS, flat, fast corner
     - +0.033 ns
     - +0.021 ns
   * - Top setup, func, slow (routed timing)
     - +0.369 ns
     - +0.384 ns

The trial's flat timing passed in every mode and corner. The SRAMs' read
paths start earlier, and their input paths, which have about 5 ns to spare,
lose the same time. The shift-mode hold of 0.021 ns is at the scan data
input of a frame writer register (``u_frame_writer/captured[95]``). The trial ran outside a clean checkout,
and its sign-off runs were not made. The clean run that followed at the
commit of this change gives the figures of the release.

Antenna at the SRAM clock pins
------------------------------

The clean run at 7a79c74 rebuilt the top as top-route-12, with the same DEF
as the trial, and its sign-off passed. The stricter antenna deck on the
top's GDS, which was not run on the trial, failed there:

.. code-block:: text

   antenna-strict: Ant.b_Metal4: 6 markers, 6 over 220, highest ratio 257.517
   FAIL antenna-strict: 30 of 30 markers over a ratio of 220 in 6_final.gds (31 rules read)

The six markers are two gates each at three places, around (442, 1303),
(1246, 1299) and (2841, 1290) um, at the clock pins of ``u_delta0``,
``u_delta2`` and ``u_delta3``. The balance took out the buffer right at
each of these pins, so the pin now hangs on the long net of a trunk buffer
with no diode near it, and that net's fixed trunk wires leave the routed
ECO no way to add one. The sign-off command's antenna check passes, and
whether the kit's own deck flags these gates was not checked.

A trial after the clean run (top-route-13, from top-route-10's placement)
kept the buffer at each SRAM's pin and took out the ones above it, whose
nets join one buffer to the next. The branch of ``u_delta0`` has no such
chain above its last buffer, and the others gave up one or two buffers:

.. code-block:: text

   SRAM balance: u_delta2/u_macro/A_CLK 3.431 ns, now 3.332 ns, latest register 3.448 ns (slow, estimated)
   SRAM balance: 4 buffers taken out: u_delta1/delaybuf_5_core_clk, u_delta2/delaybuf_66_core_clk, u_delta3/delaybuf_22_core_clk, u_delta3/delaybuf_21_core_clk
   FAIL skew: core_clk spread 0.769 ns over all partitions, limit 0.7 ns

``u_delta2`` then came out at 3.615 ns, so the skew target is missed again.
Its stricter antenna deck still failed, with 2 of 28 markers over 220 (up
to 234.5, against 257.5 in top-route-12), again at the clock pins of three
SRAMs. In top-route-10, without the balance, the deck had passed. The two targets are not met together in this round. A fix
would need room in the SRAM branches above their last buffer, or a diode
beside each SRAM clock pin placed before the trunks are routed.
