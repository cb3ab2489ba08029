Top: clock wire model, repair margins and the routed ECO
========================================================

Run top-route-3 rebuilt the top from synthesis with the fixes that
top-route-2 called for. While the tree is built, clock wires are estimated
as Metal4, where the trunks run, instead of the platform's clock wire model,
which has four times Metal4's resistance. Repair at the tree and at global
route keeps setup, hold and slew margins of 0.45 ns, 0.2 ns and 30%.
Global routing ended without overflow and detailed routing without a
violation.

The routed database then needed three rounds of a scripted ECO
(``flow/tfe_top/eco.tcl``, stage ``make top-eco``), each judged on extracted
parasitics and, for the last, on flat timing of the whole block:

.. list-table::
   :header-rows: 1

   * - Round, commit
     - Edit
     - Result
   * - before the ECO
     - none
     - two SRAM data pins over the 0.595 ns slew limit (0.667 ns), hold
       -0.019 ns at a delta SRAM data pin (fast corner)
   * - 1, 06c7847
     - a buffer under each of the 128 delta SRAM data pins
     - slews met, but hold still -0.018 ns: the sharper edge raised the
       SRAM's hold time by as much as the buffer's delay. A delay cell
       (``sg13g2_dlygate4sd1_1``) then gave hold +0.042 ns, with the
       rerouted nets' antennas repaired.
   * - 2, 70362c1
     - a delay cell in front of the first register of the top's own chains
     - shift hold at the fast corner +0.043 ns (was -0.007 ns at one chain)
   * - 3, 133513f
     - two buffers in front of slice 3's clock pin, and the next delay cell
       (``sg13g2_dlygate4sd2_1``) under the SRAM data pins
     - flat skew 0.663 ns (was 0.793 ns), flat hold +0.018 ns (was
       -0.003 ns)

The Metal4 wire model did not, by itself, bring slice 3 into line. Slice 3
stands alone over the keep-out, and its registers still came out 0.31 to
0.45 ns ahead of the other slices' once extracted, so the third round
delays its clock pin by 0.35 ns (estimated at the slow corner).

Routed timing of the top alone, extracted, one session for each corner and
mode (``make top-checks``):

.. code-block:: text

   Routed timing func slow: setup WNS 0.160 ns TNS 0.000 ns, hold WNS 0.283 ns TNS 0.000 ns
   Routed timing shift slow: setup WNS 4.315 ns TNS 0.000 ns, hold WNS 0.283 ns TNS 0.000 ns
   Routed timing func fast: setup WNS 2.782 ns TNS 0.000 ns, hold WNS 0.080 ns TNS 0.000 ns
   Routed timing shift fast: setup WNS 6.610 ns TNS 0.000 ns, hold WNS 0.080 ns TNS 0.000 ns

Flat timing of the whole block (``make flat-timing``), both levels' final
netlists and extracted parasitics, figures in ns:

.. code-block:: text

   mode   corner   setup WNS   hold WNS   s->top setup   top->s setup   s->top hold   top->s hold   insert   skew
   func   slow         0.052      0.171          4.530          4.006         0.347         0.918    3.497   0.663
   func   fast         2.722      0.018          7.040          6.691         0.072         0.295    1.568   0.295
   shift  slow         1.393      0.171         35.835         35.311         0.347         0.918    3.497   0.663
   shift  fast         5.544      0.018         38.345         37.996         0.072         0.295    1.568   0.295

   partition  sinks  srams   min ns  mean ns   max ns   (func, slow)
   top         1721      4    2.834    3.240    3.497
   u_slice0    3154      3    3.010    3.108    3.250
   u_slice1    3154      3    3.084    3.181    3.324
   u_slice2    3154      3    3.149    3.246    3.389

Flat setup slack (+0.052 ns) is lower than either level's own (+0.160 ns at
the top, +0.410 ns in the slice). The worst flat paths lie inside the slices
(``u_magnitude.coarse_q[3][3]`` in each of the four), where the slice's own
routed timing and its sign-off run read +0.410 ns. The 0.36 ns between the
two analyses of the same path has not been traced. A likely cause, not
checked, is clock pessimism on the top's part of the tree, which a slice
timed alone does not see.

The top has 15,424 standard cells (1,197 antenna diodes among them) and
58.6% utilization with the slices and SRAMs. The trunk rule is still open,
as in the slice (``runs/rule-compliance.rst``).
