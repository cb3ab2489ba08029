Flat electrical check at the slice boundary
===========================================

Flat timing of ``tfe_top`` with its four slices (``make flat-timing``) judges
the electrical limits of every pin of the flat netlist, in each mode and
corner, and the slew of every clock tree pin. OpenSTA's ``report_check_types``
gives each pin's slew, capacitance and fanout against the tighter of the
Liberty limit and the constraints' limit (``set_max_transition`` on the
design, any ``set_max_capacitance``), and each pin is judged by the ratio of
value to limit. OpenSTA applies a ``set_max_transition -clock_path`` limit to
ideal clocks only. On the propagated trees it gave every pin the 1.26 ns data
limit, so the script applies the constraints' clock-path limit (0.5 ns) to the
clock tree pins itself. A session fails when a section of that report is
missing, a line of it can't be parsed, no clock tree pin is read, or a
register or SRAM clock pin lies on no clock tree.

The antenna diodes that the session puts back into the netlist count as
capacitance on their nets, as OpenSTA counts them, and are left out of the
fanout. OpenSTA's own count put five drivers over the limit of 8, each only
through its diodes (``place5041/X`` has 9 loads, 4 of them diodes).

Cause
-----

In release 1.2 (slice route-7, top top-route-8) the port buffer
``u_slice3/output220`` (``sg13g2_buf_1``, max_capacitance 0.30 pF) drives
``pen_valid`` of slice 3 to the GATE pin of the clock gate
``u_centroid/g_hold[3].u_gate.u_cell``, 1.65 mm away in Manhattan distance.
Flat timing reads 0.388 pF on the buffer at the slow corner, and the top's
SPEF puts 0.381 pF of it on the top's net ``pen_valid_slice[3]``. The port
buffer of ``pen_right[1]``, ``u_slice3/output211``, drives 0.335 pF. Neither
level's sign-off saw these buffers overloaded. The slice's constraints loaded
every output with 20 fF, so the slice timed alone saw a light load. The
slice's Liberty views carried no max_capacitance or max_transition on their
pins, so the top found no limit at the slice pin that drives the route. The
slow edge reaches the GATE pin at 2.496 ns, against the cell's 2.507 ns.

Release 1.3 puts boundary limits in the slice's timing views, sizes the
slice's outputs for a load of 0.45 pF (``set_load 0.450`` in the slice's
constraints), and sets transition limits of 1.26 ns on data and 0.5 ns on
clock paths in the constraints of both levels and modes.

Runs
----

``make flat-timing`` was run on the release 1.2 databases twice, written to
a scratch folder. The first run read the working tree's constraints, which
already carry the release 1.3 transition limits. The second read release
1.2's constraint files (commit 2f9a6c1) through ``FLAT_CONSTRAINTS``, with
``FLAT_CLOCK_SLEW_LIMIT=0.5`` because those files set no clock-path limit.
Both runs fail. Each session took 104 to 121 s, about 20 s of it for the new
checks. Release 1.2's constraints, func mode, slow corner:

.. code-block:: text

   PASS electrical: data slew within the limit at 376164 pins, worst u_centroid/g_hold[3].u_gate.u_cell/GATE 2.4955 of 2.5074 ns (ratio 0.995)
   PASS electrical: clock path slew within the limit at 27593 pins, worst u_slice3/clkbuf_0_adc_clk/A 0.2558 of 0.5000 ns (ratio 0.512)
   FAIL electrical: capacitance over the limit at 2 of 115193 pins, worst u_slice3/output220/X 0.3878 of 0.3000 pF (ratio 1.293)
   FAIL electrical: capacitance at u_slice3/output211/X 0.3353 of 0.3000 pF (ratio 1.118)
   PASS electrical: fanout within the limit at 114745 pins, worst u_slice0/_06883_/Y 8 of 8 (ratio 1.000)
   PASS clock_slew: 27593 clock tree pins read, 16118 of 16118 register and SRAM clock pins among them, worst u_slice3/clkbuf_0_adc_clk/A 0.2558 ns, limit 0.500 ns (FLAT_CLOCK_SLEW_LIMIT)

The working tree's constraints, func mode, slow corner (the capacitance,
fanout and clock lines are the same as above):

.. code-block:: text

   FAIL electrical: data slew over the limit at 510 of 408658 pins, worst u_centroid/g_hold[3].u_gate.u_cell/GATE 2.4955 of 1.2600 ns (ratio 1.981)
   FAIL electrical: data slew at slice_diode_947/A 2.4955 of 1.2600 ns (ratio 1.981)
   FAIL electrical: data slew at u_slice3/output220/X 2.4496 of 1.2600 ns (ratio 1.944)
   FAIL electrical: data slew at u_frame_writer/_1165_/A 2.3445 of 1.2600 ns (ratio 1.861)
   FAIL electrical: data slew at u_frame_writer/_1162_/Y 2.3429 of 1.2600 ns (ratio 1.859)
   PASS clock_slew: 27593 clock tree pins read, 16118 of 16118 register and SRAM clock pins among them, worst u_slice3/clkbuf_0_adc_clk/A 0.2558 ns, limit 0.500 ns (tfe_top.func.sdc)

Shift mode gives the same figures as func mode at each corner. Ratios are
value over limit. The release 1.3 column is the flat run of the clean-checkout
``make signoff`` at 7a79c74 (route-9 and top-route-12). Its worst pins lie at
the slice's SRAM pins, whose own limits are the tightest, and the slice 3
port buffer of ``pen_valid`` is now a ``sg13g2_buf_4`` of 1.2 pF.

.. list-table::
   :header-rows: 1

   * - Flat figure
     - Release 1.2, its own constraints
     - Release 1.2, working tree's constraints
     - Release 1.3
   * - Worst capacitance, slow
     - ``u_slice3/output220/X`` 0.388 of 0.300 pF (1.293)
     - ``u_slice3/output220/X`` 0.388 of 0.300 pF (1.293)
     - ``u_slice0/u_node_odd/u_macro/A_DOUT[9]`` 0.045 of 0.064 pF (0.706)
   * - Worst capacitance, fast
     - ``u_slice3/output220/X`` 0.306 of 0.300 pF (1.019)
     - ``u_slice3/output220/X`` 0.306 of 0.300 pF (1.019)
     - ``u_slice0/u_node_odd/u_macro/A_DOUT[9]`` 0.036 of 0.064 pF (0.569)
   * - Pins over their capacitance limit, slow and fast
     - 2 and 1
     - 2 and 1
     - 0 and 0
   * - Worst data slew, slow
     - GATE of ``u_centroid/g_hold[3]`` 2.496 of 2.507 ns (0.995)
     - GATE of ``u_centroid/g_hold[3]`` 2.496 of 1.260 ns (1.981)
     - ``u_slice0/u_node_even/u_macro/A_DIN[17]`` 0.520 of 0.595 ns (0.874)
   * - Worst data slew, fast
     - ``u_slice0/u_node_even/u_macro/A_DIN[10]`` 0.191 of 0.380 ns (0.503)
     - ``u_slice2/scan_port_buffer_2/A`` 1.060 of 1.260 ns (0.842)
     - ``u_slice0/u_node_even/u_macro/A_DIN[17]`` 0.182 of 0.380 ns (0.478)
   * - Pins over their data slew limit, slow and fast
     - 0 and 0
     - 510 and 0
     - 0 and 0
   * - Data pins with a slew limit
     - 376,164
     - 408,658
     - 414,238
   * - Worst clock tree slew, slow and fast
     - ``u_slice3/clkbuf_0_adc_clk/A`` 0.256 and 0.170 ns of 0.5 ns
     - ``u_slice3/clkbuf_0_adc_clk/A`` 0.256 and 0.170 ns of 0.5 ns
     - ``u_slice3/clkbuf_0_adc_clk/A`` 0.238 and 0.160 ns of 0.5 ns
   * - Clock tree pins read
     - 27,593, with 16,118 of 16,118 register and SRAM clock pins
     - 27,593, with 16,118 of 16,118 register and SRAM clock pins
     - 27,441, with 16,118 of 16,118 register and SRAM clock pins (the 146 spare flops' tied clock pins aside)
   * - Worst fanout without the diodes
     - ``u_slice0/_06883_/Y`` 8 of 8
     - ``u_slice0/_06883_/Y`` 8 of 8
     - ``clkbuf_1_0_0_u_centroid/g_hold[1].hold_clk/X`` 8 of 8
   * - Verdict
     - FAIL, capacitance
     - FAIL, capacitance and data slew
     - PASS

Release 1.2's own constraints give fewer data pins a slew limit because the
cells' output pins have none in Liberty and only ``set_max_transition`` on
the design gives them one.

Each level's routed timing session now prints one line with its worst
capacitance ratio and its worst slew ratios on data and clock paths, and adds
it to its timing report. The line never fails the session. On the release
1.2 databases, func mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Level, constraints
     - Worst capacitance
     - Worst data slew
     - Worst clock path slew
   * - Slice, release 1.2
     - ``slot_cancel_q$_DFF_PN0_/Q`` 0.139 of 0.300 pF (0.464)
     - ``u_node_even/u_macro/A_DIN[10]`` 0.549 of 0.595 ns (0.922)
     - no clock-path limit
   * - Slice, working tree
     - ``output226/X`` 0.512 of 0.300 pF (1.707)
     - ``rb_data[14]`` 3.211 of 1.260 ns (2.549)
     - ``clkbuf_0_core_clk/A`` 0.174 of 0.500 ns (0.349)
   * - Top, release 1.2
     - ``input283/X`` 0.297 of 0.300 pF (0.989)
     - GATE of ``u_centroid/g_hold[3]`` 2.487 of 2.507 ns (0.992)
     - no clock-path limit
   * - Top, working tree
     - ``input283/X`` 0.297 of 0.300 pF (0.989)
     - GATE of ``u_centroid/g_hold[3]`` 2.487 of 1.260 ns (1.974)
     - ``u_slice3/adc_clk`` 0.241 of 0.500 ns (0.482)

Neither level alone reaches ``u_slice3/output220``. With the working tree's
0.45 pF load, release 1.2's slice port buffers are overloaded in the slice
itself, which the rebuilt slice must repair.

Faults
------

``make flat-timing-fault`` on the release 1.2 databases with the working
tree's constraints fails as it must, and each fault is caught by its own
check in func mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Result
   * - Slice 3's SPEF left out
     - annotation
     - 26,553 unannotated and 249 partially annotated drivers
   * - Insertion limit at 1.0 ns
     - insertion
     - 3.511 ns
   * - 1.0 pF more on the ``pen_valid`` port
     - electrical
     - ``output389/X`` (``sg13g2_buf_2``) 1.058 of 0.600 pF (1.764), the worst pin
   * - Clock-path limit at 0.1 ns
     - clock_slew
     - 275 of 27,593 clock tree pins over, worst 0.256 ns

Note that the electrical check already fails on these databases without the
extra load, so there the electrical fault shows only that the load is read
and its driver named. Its pass-to-fail change can only be seen on databases
that pass.

Not checked
-----------

* The release 1.3 databases, for the last column.
* Minimum slew and capacitance limits. Only the maximum limits are judged.
* The level line was run on the release 1.2 databases in a scratch work
  folder, func mode at the slow corner only. The level figures with release
  1.2's constraints come from a separate session that read the flow's SPEF,
  because the routed timing session reads the working tree's constraints.
* The routed length of ``pen_valid_slice[3]``. The 1.65 mm is the Manhattan
  distance between its pins.
* The typical corner, and the development targets (``make flat-timing-dev``).
* A clock tree is what OpenSTA traces as clock network from the clock
  sources. No clock mux or inverter lies on a tree in these databases, so
  that part of the tracing was not exercised.
