Top of release 1.5, third route
================================

top-route-19 (762af63) starts from top-route-17's placement and carries two
flow changes, both traced on top-route-17's routed database:

- The slice balance reads the four slice clock pins with the nets into them
  estimated on the trunk layers. The placement estimate times the net into
  a slice clock pin with the signal wire model, not the clock model: the
  1.36 mm net from ``max_length6845`` to slice 3's pin took 0.51 ns from
  the buffer's output under each of four clock wire models (the platform's,
  Metal4, Metal5, and Metal4 with Metal5), and 0.14 ns once signals were
  also estimated on Metal4 and Metal5, where the router lays that net. The
  pin then read 1.282 ns against 1.260 ns extracted, where the stock signal
  model gave 1.670 ns (``flow/tfe_top/cts_balance.tcl``).
- After the global route's timing repair, a diode goes beside every slice
  input pin and every top gate driven by a slice that has no diode of its
  own net within 20 um (``flow/tfe_top/slice_diodes.tcl``,
  ``flow/tfe_top/post_global_route.tcl``). The repair puts hold buffers on
  slice nets after the diodes are placed, and in top-route-17 the hold
  buffer ``u_centroid/hold8990`` on ``pen_left[6]``, which the stricter
  deck read at 324.1, stood 125 um from the net's nearest diode.

Tree and global route
---------------------

The tree builder gave the same tree as in top-route-17. The slice balance
printed:

.. code-block:: text

   slice         before ns     after ns   registers ns
   u_slice0          1.734        1.734          3.343
   u_slice1          1.730        1.730          3.339
   u_slice2          1.736        1.736          3.345
   u_slice3          1.279        1.735          3.344
   Slice balance: 4 buffers added, spread across the slice clock pins 0.006 ns, was 0.457 (slow, estimated)
   Slice balance: added clkbuf_balance_6854 (sg13g2_buf_2 for u_slice3)
   Slice balance: added clkbuf_balance_6855 (sg13g2_buf_2 for u_slice3)
   Slice balance: added clkbuf_balance_6856 (sg13g2_buf_4 for u_slice3)
   Slice balance: added clkbuf_balance_6857 (sg13g2_buf_16 for u_slice3)

The SRAM and gate balances took out and added the same buffers as in
top-route-17. Hold repair after the tree inserted 1,958 buffers (1,948 in
top-route-17). Before global routing the flow placed 1,038 diodes at the
slice edges, the farthest 42.4 um from its pin or gate. After the global
route's repair:

.. code-block:: text

   Slice diodes: 221 added where no diode of the net stood within 20 um
   Slice diodes after repair: farthest 43.3 um from its pin or gate (slice_diode_1241)

Global route overflow 0, detailed route 0 violations, 16,241 standard cells
(16,055 in top-route-17), utilization 59%.

Results
-------

Flow timing of the routed database, extracted in one session for each
corner and mode: setup +0.362 ns (functional, slow), hold +0.054 ns (fast,
both modes). The routed checks passed (trunk layers, reserved tracks,
padding, route DRC, antennas).

Flat timing (``make flat-timing`` into a scratch folder) passed in every
mode and corner: setup +0.281 ns (slow), hold +0.039 ns (fast), insertion
3.707 ns, clock slew worst 0.233 ns at ``u_slice3/clkbuf_0_adc_clk/A``.

.. code-block:: text

   partition  sinks  srams   pin ns   min ns  mean ns   max ns
   top         1722      4        -    3.232    3.497    3.707
   u_slice0    3154      3    1.687    3.173    3.272    3.383
   u_slice1    3154      3    1.834    3.321    3.420    3.531
   u_slice2    3154      3    1.808    3.297    3.396    3.506
   u_slice3    3154      3    1.757    3.244    3.343    3.454
   PASS skew: core_clk spread 0.534 ns over all partitions, limit 0.7 ns

Slice 3's pin now lies within the other three (1.687 to 1.834 ns). In
top-route-17 it came at 1.279 ns, and the spread over all sinks was
0.826 ns. The four pins spread by 0.148 ns extracted, which the estimate
does not see: it reads them within 0.006 ns.

The stricter antenna deck (``make antenna-strict`` into a scratch folder,
1,285 s) read 0 markers, against 18 with 10 over 220 in top-route-17.

The hand-off check (``make handoff`` and ``make handoff-check``) passed.
``core_clk`` through the views: 2.884 to 3.708 ns at the slow corner against
2.871 to 3.708 ns flat, 0.013 ns apart (0.093 ns in top-route-17); 1.313 to
1.660 ns against 1.306 to 1.660 ns at the fast corner. In top-route-17 the
earliest arrivals were in slice 3, whose pin was driven over the 1.36 mm
net with a slow edge; it is now driven by ``clkbuf_balance_6857``
(``sg13g2_buf_16``) beside the pin.

Sign-off
--------

``make signoff`` at 8a6ae95 (flow inputs of 762af63) passed the slice's
sign-off run, flat timing, the stricter antenna deck and the final scan
shift simulation. The top's sign-off run failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 786 s
           fail slew/func/typ_1p20V_25C: 173.6 ps (at most 150), u_centroid/g_hold[3].held_channel[1]$_DFF_P_/CLK; 4 of 1812 pins over
           fail slew/shift/typ_1p20V_25C: 173.6 ps (at most 150), u_centroid/g_hold[3].held_channel[1]$_DFF_P_/CLK; 4 of 1812 pins over

The four registers hang on the leaf net
``clknet_4_14_0_u_centroid/g_hold[3].hold_clk``, whose ``sg13g2_buf_16``
stands 1,031 um west of them, and the net runs on Metal2 and Metal3 (wire
218 fF, 214.6 ps at the slow corner in the flow's extraction). The tree
builder left seven leaf nets of the pen centroid's gated branches over
400 um from their registers. The run was stopped at that point, with the
top's design rule deck, the reset simulation and the hand-off not run;
the fix is in ``runs/top-route-20.rst``.
