Top of release 1.5, second route
=================================

top-route-17 (dc25e78) carries the fixes of top-route-15: the clock gate
balance, the slew bound of the slice balance and the diodes at the delta
SRAM inputs. It routed clean and met timing in every mode and corner
(setup +0.404 ns, hold +0.021 ns at the fast corner). The gate balance
printed:

.. code-block:: text

   Slice balance: 0 buffers added, spread across the slice clock pins 0.074 ns, was 0.074 (slow, estimated)
   Gate balance: u_centroid/g_hold\[3\].u_gate.u_cell 3 buffers, registers 2.996 to 3.240 ns, now 3.298 to 3.543 ns, latest register 3.677 ns (slow, estimated)
   Gate balance: u_regs/g_entry\[1\].u_gate.u_cell 2 buffers, registers 3.026 to 3.031 ns, now 3.237 to 3.242 ns, latest register 3.677 ns (slow, estimated)

Flat timing (a run of ``make flat-timing`` into a scratch folder) passed the
clock slew check, worst 0.330 ns at ``u_slice3/clkbuf_0_core_clk/A``, and
failed the skew target:

.. code-block:: text

   PASS insertion: core_clk 3.704 ns at the latest of 14338 sinks, limit 5.1 ns
   FAIL skew: core_clk spread 0.826 ns over all partitions, limit 0.7 ns

.. list-table:: core_clk late arrival, slow corner, flat
   :header-rows: 1

   * - Partition
     - Clock pin (ns)
     - Registers (ns)
   * - top
     - 
     - 3.222 to 3.704
   * - ``u_slice0``
     - 1.686
     - 3.172 to 3.382
   * - ``u_slice1``
     - 1.836
     - 3.322 to 3.532
   * - ``u_slice2``
     - 1.821
     - 3.310 to 3.520
   * - ``u_slice3``
     - 1.279
     - 2.878 to 3.088

The top's own registers now spread by 0.482 ns, against 0.698 ns in
top-route-15. Slice 3 is 0.45 ns early.

Diagnosis
---------

Slice 3's clock pin hangs on one net of 1.36 mm from ``max_length6845``
(``sg13g2_buf_16``) at x = 2,778 um to the pin at x = 4,139 um. The same
database timed with three parasitic models, slow corner:

.. list-table:: core_clk late arrival (ns)
   :header-rows: 1

   * - Pin
     - Placement estimate
     - Global route estimate
     - Extracted
   * - ``u_slice0/core_clk``
     - 1.735
     - 1.763
     - 1.671
   * - ``u_slice1/core_clk``
     - 1.731
     - 1.816
     - 1.822
   * - ``u_slice2/core_clk``
     - 1.737
     - 1.776
     - 1.808
   * - ``u_slice3/core_clk``
     - 1.670
     - 1.417
     - 1.260
   * - ``max_length6845/A``
     - 1.017
     - 1.026
     - 0.981

Up to the last buffer the three agree within 0.05 ns. The placement
estimate, which the slice balance reads, puts the long net at 0.65 ns, the
global route at 0.39 ns and the extracted route at 0.28 ns. The balance
therefore saw slice 3 only 0.07 ns early and added no buffer, where the
routes needed about 0.45 ns more. In top-route-15 it had added a
``sg13g2_buf_1`` whose slow edge made up the same error by chance.

Trial
-----

A trial (top-route-18, from top-route-17's placement) read the slice pins
from a global route in the slice balance: ``global_route -allow_congestion``
on Metal2 to Metal5 and ``estimate_parasitics -global_routing`` for every
arrival it compares. Each route took about 1.5 minutes on the loaded
machine. After seven routes the estimate had lost the routes of some nets,
and the tree step stopped:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin input159/X in net net159.
   [ERROR EST-0104] inconsistent parasitics state

The trial stopped before the balance ended, so it shows nothing about the
fix. A balance that reads routed parasitics needs an incremental global
route around each trial buffer, or a placement estimate whose clock wire
model matches the extracted long runs. Neither was built in this round, and
the skew target stays missed (``signoff/pending``).
