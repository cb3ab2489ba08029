Top of release 1.5, first route
================================

The top was laid out again from ``rtl/`` at d75a012, which holds the
``pen_detected_only`` field and the register port that answers a transfer
only while its request stands. The slice was rebuilt from the same inputs
as before (route-11), and its sign-off run gave SIGNOFF PASS with the
figures of route-10.

top-route-15 routed clean (0 overflow, 0 DRC, 0 antenna violations by the
flow's checker) and met timing in every mode and corner, setup +0.405 ns
and hold +0.043 ns. The stricter antenna deck passed (10 markers, highest
ratio 202.1, none over 220). Flat timing failed in both modes at the slow
corner:

.. code-block:: text

   FAIL skew: core_clk spread 0.742 ns over all partitions, limit 0.7 ns
   FAIL clock_slew: 4 of 27461 clock tree pins over 0.500 ns (tfe_top.func.sdc), worst u_slice3/clkbuf_0_core_clk/A 0.6160 ns
   FAIL clock_slew: clkbuf_balance_6854/X 0.6144 ns

Diagnosis
---------

The spread runs from the registers behind the clock gate of slot table
entry 1 (3.003 ns) to slice 3's latest register (3.745 ns). The top's own
registers alone spread from 3.003 to 3.701 ns (entry 10), and below
3.25 ns there are only two groups, each behind one gate:

.. list-table:: core_clk late arrival, slow corner, extracted
   :header-rows: 1

   * - Sinks
     - Registers
     - Arrival (ns)
   * - ``u_regs/g_entry[1]``
     - 19
     - 3.003 to 3.012
   * - ``u_centroid/g_hold[3]``
     - 68
     - 3.080 to 3.228
   * - latest top register, ``u_regs/g_entry[10]``
     -
     - 3.701
   * - slice clock pins
     -
     - 1.667 to 1.849

The tree builder balances a gated branch against the others coarsely: entry
1's gate sits behind 8 delay buffers and entry 10's behind 16. The estimate
after the tree put the latest register at 3.679 ns, within 0.03 ns of the
routes, so the top's own spread can be judged and mended at the tree.

The slice balance had put one ``sg13g2_buf_1`` in front of slice 3's clock
pin, the size that left the smallest estimated spread. It drives the slice
pin's 0.094 pF at 0.61 ns, over the constraints' clock-path limit of
0.5 ns, and it made slice 3 the latest partition.

Fix
---

``flow/tfe_top/cts_balance.tcl``:

- The slice balance takes no buffer size whose estimated slew at the slice
  pin passes 0.4 ns.
- A new clock gate balance puts ``sg13g2_buf_16`` buffers in front of a
  gate's clock pin, one at a time, while the earliest register behind the
  gate is more than 0.45 ns ahead of the top's latest register and its
  latest stays 0.05 ns short of it.

SRAM input diodes
-----------------

The stricter deck passed on top-route-15, but release 1.3's top had failed
it at the address pins of three delta SRAMs (257.5), where a Metal3 run
joins its driver only through Metal4 and Metal5. A trial from
top-route-15's tree (top-route-16) gave each driven input of the four delta
SRAMs a diode at the pin before global routing (176 diodes,
``flow/tfe_top/slice_diodes.tcl``). The deck then read 0 markers, against 10
markers up to 202.1 without the diodes. The flow's routed timing gave setup
+0.229 ns and hold +0.060 ns. The diodes are kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-15
     - top-route-16 (SRAM diodes)
   * - Setup WNS, func, slow (ns)
     - +0.405
     - +0.229
   * - Hold WNS, fast (ns)
     - +0.043
     - +0.060
   * - Stricter antenna deck
     - 10 markers, up to 202.1
     - 0 markers
   * - Standard cells
     - 15,862
     - 16,006
   * - Antenna cells
     - 1,180
     - 1,332

Flat timing was not run on top-route-16, whose tree is top-route-15's.
