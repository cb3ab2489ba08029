Jubail-TFE integration
======================

Jubail-TFE is the pen-touch sensing scheduler and mutual-capacitance image
front end of a touch and stylus controller, built on IHP SG13G2 with a
115 MHz core clock. You place it on the chip as one hard block, ``tfe_top``.
The block holds four hardened sense slices (``tfe_slice``, instances
``u_slice0`` to ``u_slice3``) and 16 SRAMs of the kit, three in each slice and
four delta SRAMs in the top. It takes four ADC buses from the AFE, drives the
AFE's slot controls, streams delta frames and pen reports to the MCU, and is
configured through a four-phase register port. The ports and registers are
specified in the Jubail-TFE interface, and the design in the Jubail-TFE plan.

These notes describe release 1.5. Both levels are built from ``rtl/`` as it
stands, and the register field ``CONTROL[2]`` (``pen_detected_only``), which
release 1.4 added to the routed top from spare cells, is now an ordinary
register of the register block. The slice is built from the same inputs as
that of release 1.4 (|slice_run|), and the top is laid out again from
synthesis (|top_run|). One ``make signoff`` at commit |top_commit| runs the
sign-off command on each level, the project's own checks and the hand-off
on these databases. In that run the top's routed repair ECO and the flow
stages after it ran again, and every other flow stage of both levels was
found up to date with the sources of that commit. The sign-off command ends
in SIGNOFF PASS on both levels, with |slice_signoff_passed| checks passed on
the slice and |top_signoff_passed| on the top. The project's own checks
pass, among them flat timing of the whole block with its core clock skew
across partitions (see Skew), the stricter antenna deck (see Open items and
estimates), the hand-off check (see Hand-off views) and the sum of both
levels' IR drop (see Supplies and IR drop), and each fails on its bad input
as it must. The block is signed off by this run. After routing it holds
|cells_total| standard cells, |cells_split| in the four slices and the top.

For your integration, release 1.5 differs from release 1.4 as follows.

- The register port raises ``reg_ack`` only for a request that is still
  high and has not fallen since the block took it. If you lower ``reg_req``
  before its ``reg_ack``, the access may still be made, but it gets no
  ``reg_ack`` and ``reg_rdata`` is not loaded. Your next request waits until
  that access has finished, so allow it the longer bound that the interface
  gives after a withdrawn request (Jubail-TFE interface, section Register
  port).
- The top is a new layout, so its GDS, netlists, parasitics and timing
  views are new, and the top's figures in these notes are those of
  |top_run|. The ports, the outline, the supply pins and the places of the
  slices and the delta SRAMs are those of release 1.4. On the north edge
  the pins of the register port, the frame stream and the pen reports,
  ``reg_rst_n`` among them, lie at new places, and on the west edge the
  ``scan_out`` pins are closer together (see Outline and pins).
- The register of ``CONTROL[2]`` is a scan flop on one of the top's chains
  like every other register (see Scan chains). No spare cell is in use.
- You take the views from ``build/handoff/``, which ``make handoff`` writes
  and ``make handoff-check`` reads back (see Hand-off views).

Every measured figure in these notes names the run it comes from, with the
run names of the project's runs table. Figures that are set by the
constraints or the flow settings name no run.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``, from the routed
database (``6_final.odb``) of each level. The slice is handed off first, and the top's views are then written
against the slice's hand-off views, so both folders describe the same
slice. The target fails when a view is missing or empty, when a level's
SPEF is older than its database, or when a file in a folder has no recorded
source.

You need ``build/handoff/tfe_top/`` to place the block.
``build/handoff/tfe_slice/`` holds the same set of views for the slice,
which you need only if you time or verify the top hierarchically.
``make handoff-check`` reads the views back. It compares each level's
LEF with the shapes of its routed database, loads each SDC alone and
compares its slacks at every port with those of the project's constraints
at the same corner, and times the top's views as a black box against flat
timing of the whole block, both under the hand-off SDC of the corner.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File in ``tfe_top/`` (``tfe_slice/`` alike)
     - Contents
     - Made from
   * - ``tfe_top.gds``
     - Layout of the whole block, with the four slices and the kit's SRAM
       layouts merged in
     - Copy of the flow's ``6_final.gds``
   * - ``tfe_top.lef``
     - Abstract with the outline, the signal and supply pins, the gate and
       diffusion areas of each signal pin, and obstructions that leave the
       reserved Metal5 tracks and the keep-out open
     - Pins of ``write_abstract_lef`` of ``6_final.odb``, with the antenna
       areas of the cell pins on each port's net added. The obstructions are
       written by the hand-off from the routed shapes.
   * - ``tfe_top.v``
     - Netlist without supplies and without fill and decap cells, antenna
       diodes kept (|top_v_instances| instances)
     - ``write_verilog`` of ``6_final.odb``
   * - ``tfe_top.pg.v``
     - Netlist with supply pins and every cell, for LVS
       (|top_pg_instances| instances)
     - ``write_verilog -include_pwr_gnd`` of ``6_final.odb``
   * - ``tfe_top_slow_late.lib``, ``tfe_top_slow_early.lib``, and the same
       for ``typ`` and ``fast``
     - Timing models of one corner each with the block's on-chip variation,
       the late view for the longest paths and the early view for the
       shortest (see Timing views), with ``VDD`` and ``VSS`` as supply pins
       and the limits of the port cells on the signal pins
     - ``write_timing_model`` of ``6_final.odb`` with the corner's SPEF, the
       functional constraints and propagated clocks, every cell and net
       delay derated
   * - ``tfe_top_slow.spef``, ``tfe_top_typ.spef``, ``tfe_top_fast.spef``
     - Extracted parasitics of each corner
     - Slow and fast are copies of the flow's routed extraction. The typical
       SPEF is extracted by the hand-off, since the top's flow runs no
       typical session. The slice's three come from its flow.
   * - ``tfe_top_slow.func.sdc``, ``tfe_top_slow.shift.sdc``, and the
       same for ``typ`` and ``fast``
     - Constraints of the functional and the scan shift mode at one corner
       each, which need no other file (see Skew)
     - ``write_sdc`` after the project's constraints are read on
       ``6_final.odb`` with the corner's SPEF and propagated clocks, each
       port budget then counted from the block's clock pin
   * - ``MANIFEST.txt``
     - Size, SHA-256 and source of every file, the date of the source
       database, and the commit and state of the tree
     - Written last by the target
   * - ``../rule-compliance.txt``
     - Trunk layers, padding and reserved tracks of both levels, with the
       route DRC and antenna counts
     - The routed checks of both levels

.. list-table:: Corners of the views
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The views described here come from |slice_run| (database of
|slice_odb_date|) and |top_run| (database of |top_odb_date|).
``make handoff`` wrote them in the sign-off run, and each
``MANIFEST.txt`` records commit |handoff_commit| and a tree that was
|handoff_dirty|.
``make handoff-check`` passed on these views. Read through the views' clock
tree paths, ``core_clk`` arrives at its sinks |handoff_core_slow| ns after the
port at the slow corner, against |handoff_core_flat_slow| ns in flat timing,
and |handoff_core_fast| against |handoff_core_flat_fast| ns at the fast corner.
Check the hashes in the manifest before you take the files.

Note the following before you read the views into your own tools.

- Each corner has its own SDC of each mode, and you read it with the views
  of the same corner. The SDC files need no other file. Each was written by
  ``write_sdc`` from a session that read the project's constraints on the
  routed database at that corner alone, with propagated clocks. Every
  constraint is given with its value, and every port budget counts from the
  clock edge at the block's clock pin, so no constraint names a pin inside
  the block (see Skew).
- The Liberty models carry the block's clock trees as minimum and maximum
  clock tree paths on ``core_clk``, ``reg_clk`` and ``adc_clk``, from the
  pin to the earliest and the latest sink of the whole block, a register
  inside a slice included. The minimum is taken at the early derate and the
  maximum at the late one.
- The LEF obstructs each layer that the block uses over the whole outline,
  except for a corridor along each reserved Metal5 track (see Reserved Metal5
  tracks) and the keep-out, where only the block's own shapes are obstructed
  (see Keep-out).
- Of the top's |top_signal_pins| signal pins, |top_gate_pins| carry a gate
  area and |top_diff_pins| a diffusion area for your antenna check.

Timing views
~~~~~~~~~~~~

Each corner has a late and an early view of the block, and you need both.
Read the late view for the longest paths (setup) and the early view for the
shortest paths (hold) of the same corner, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -max tfe_top_slow_late.lib
   read_liberty -min tfe_top_slow_early.lib

The two views have the same pins, arcs and clock tree paths. They differ in
the clock-to-output arcs, which give the latest arrival at each output in
the late view and the earliest in the early view, and by the guard band in
the setup and hold constraints. These
views replace ``tfe_top_slow.lib``, ``tfe_top_typ.lib`` and
``tfe_top_fast.lib`` of earlier hand-offs, which carried no on-chip
variation and read the block's long input paths optimistic against flat
timing of the whole block.

The views carry the on-chip variation of the block's constraints, a derate
of 0.95 on the shortest and 1.05 on the longest delay of every cell and net
inside the block. A setup arc holds the late data path against the early
capture clock, and a hold arc the early data path against the late clock.
The derates are applied to the delays before the models are written,
because a setup or hold arc is the difference of a data path and a clock
path inside the block, and a derate on the arc can't stand in for 5% of
each path. Set the derates of the block's own arcs to 1.0, so that yours
don't act on them a second time, for example with the block placed as
``u_tfe``:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_tfe]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_tfe]

Each view also carries a guard band of 5 ps toward its pessimistic side,
later outputs and larger setup constraints in the late view, earlier
outputs and larger hold constraints in the early view, which covers the
interpolation of the tables. Your derates still apply to your nets up to
the block's pins and to your drivers. The views were written with the driving cells and loads of Port
budgets. The delay of each driving cell into the pin's own capacitance is
left to your tool, which adds it when it times your driver into the block,
and each output's delay table matches the routed net at the 20 fF load.

To time the block's boundary alone, place the black box in a netlist that
has the block's ports and read the constraints of the same corner on it as
they are, for example at the fast corner with the wrapper ``tfe_wrap`` and
the instance ``u_tfe``:

.. code-block:: tcl

   read_liberty -max tfe_top_fast_late.lib
   read_liberty -min tfe_top_fast_early.lib
   read_verilog tfe_wrap.v
   link_design tfe_wrap
   read_sdc tfe_top_fast.func.sdc
   set_propagated_clock [all_clocks]
   set_timing_derate -early -cell_delay 1.0 [get_cells u_tfe]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_tfe]

``make handoff-check`` reads the views in exactly this way at the slow and
the fast corner, and times the whole block flat under the same SDC. It fails
when the black box reads any compared arc more optimistic than
flat timing, or when the clock's arrival at its earliest or latest sink,
read through the views' clock tree paths, lies more than 0.05 ns from flat
timing. That is the hold uncertainty of the constraints, which the budgets
leave for the clock at the far side of a port. Read this way, ``frame_ready``
has a hold slack of |frame_ready_hold_fast| at the fast corner, and flat
timing gives |frame_ready_hold_fast_flat|.

Each signal pin carries the limit of the cell behind it: ``max_capacitance``
on an output from the cell pin that drives its port, and ``max_transition``
on an input from the smallest limit of the cell pins that its port drives.
An output whose driver allows more than the view's delay tables reach is
held to the tables' last load index, with a comment on the pin. Your tool
reports a load or slew over these limits at the block's pins as a design
rule violation.

The slice's views in ``tfe_slice/`` are written in the same way, except
that each of the slice's inputs is driven with the slews that the top's
routed database gives at the slice's pins, the slowest of the four
instances for the late view and the fastest for the early view. The
slice's own constraints drive its inputs with a ``sg13g2_buf_4``, whose
slews lie far below those of the top's routes into the slice. The slice's
views therefore hold for the slice inside this top, and the top's views
were written with them.

Outline and pins
----------------

.. list-table:: Outline of ``tfe_top``
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Die
     - |die_width| x |die_height| um (|die_aspect|), origin at (0, 0)
     - |top_run|
   * - Die area
     - |die_area| um2, against the specification's goal of at most
       8,720,000 um2
     - |top_run|
   * - Core
     - |core_width| x |core_height| um, margins of 15.36 um in x and
       15.12 um in y
     - |top_run|
   * - Keep-out, south-east corner
     - |keepout_width| x |keepout_height| um (see Keep-out)
     - |top_run|
   * - Slice outline
     - |slice_width| x |slice_height| um
     - |slice_run|

The outline is a rectangle in the LEF (``SIZE``). The slices and the delta
SRAMs are placed as follows, all in R0. You need the positions only to read
the block's DRC and LVS reports.

.. list-table:: Macros inside the block, |top_run|
   :header-rows: 1

   * - Instance
     - Origin (um)
   * - ``u_slice0``, ``u_slice1``, ``u_slice2``
     - |slice0_origin|, |slice1_origin|, |slice2_origin|
   * - ``u_slice3``
     - |slice3_origin|
   * - ``u_delta0``, ``u_delta2``, ``u_delta1``, ``u_delta3`` (west to east)
     - |delta0_origin|, |delta2_origin|, |delta1_origin|, |delta3_origin|

Every signal pin is a rectangle on the die edge, 0.20 um wide and 0.72 um
deep. The LEF gives the rectangle of each pin. The table gives the span of
each group along its edge, as pin centres in x for the north and south edges
and in y for the west edge, read from the routed database of |top_run|.

.. list-table:: Pins of ``tfe_top`` by edge, |top_run|
   :header-rows: 1
   :widths: 10 44 10 10 26

   * - Edge
     - Ports
     - Layer
     - Pins
     - Span along the edge (um)
   * - South
     - ``adc0_valid``, ``adc0_data[47:0]``
     - Metal2
     - 49
     - |pin_adc0|
   * - South
     - ``adc_clk``, ``adc_rst_n``
     - Metal2
     - 2
     - |pin_adc_clock|
   * - South
     - ``adc1_valid``, ``adc1_data[47:0]``
     - Metal2
     - 49
     - |pin_adc1|
   * - South
     - ``adc2_valid``, ``adc2_data[47:0]``
     - Metal2
     - 49
     - |pin_adc2|
   * - South
     - ``afe_drive_en``, ``afe_beacon``, ``afe_drive_sel[4:0]``,
       ``afe_slot_strobe``, in the pocket west of the keep-out
     - Metal2
     - 8
     - |pin_afe|
   * - South
     - ``adc3_valid``, ``adc3_data[47:0]``
     - Metal2
     - 49
     - |pin_adc3|
   * - North
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``reg_rst_n``
     - Metal2
     - 84
     - |pin_reg|
   * - North
     - ``frame_ready``, ``frame_valid``, ``frame_data[31:0]``
     - Metal2
     - 34
     - |pin_frame|
   * - North
     - ``reg_clk``
     - Metal2
     - 1
     - |pin_reg_clk|
   * - North
     - ``pen_valid``, ``pen_data[63:0]``
     - Metal2
     - 65
     - |pin_pen|
   * - North
     - ``core_clk``
     - Metal2
     - 1
     - |pin_core_clk|
   * - North
     - ``core_rst_n``
     - Metal2
     - 1
     - |pin_core_rst|
   * - West
     - ``test_mode``, ``scan_en``
     - Metal3
     - 2
     - |pin_test|
   * - West
     - ``scan_in[42:0]``
     - Metal3
     - 43
     - |pin_scan_in|
   * - West
     - ``scan_out[42:0]``
     - Metal3
     - 43
     - |pin_scan_out|
   * - East
     - none
     -
     -
     -

The west pins are 0.72 um deep along x and 0.20 um wide along y. The supply
pins are described in Supplies and IR drop.

Keep-out
--------

The south-east corner of the outline is kept out for the chip's fuse bank. Its
size is set in the top's floorplan settings as one sixth of the die width by
one third of its height, which gives |keepout_width| x |keepout_height| um
from (|keepout_x|, 0) to (|die_width|, |keepout_height|) in |top_run|. Slice 3
stands above it with a channel of |slice3_channel| um, and the AFE control
pins sit in the pocket between slice 2 and the keep-out's west edge.

The flow puts a hard placement blockage over the keep-out and routing
obstructions on Metal1 to Metal4, so no cell and no wire of those layers of
the block lies in it. Metal5, TopMetal1 and TopMetal2 of the block may cross
it. In the routed database of |top_run| only the block's supply grid
does, with |keepout_topmetal1| TopMetal1 straps, |keepout_topmetal2|
TopMetal2 straps and |keepout_topvia2| TopVia2 cuts between them. There is no Metal2 to Metal5
shape in it. The Metal1 rail and the cell edges of the row along its north
edge reach |keepout_overhang| um into it. The reserved Metal5 tracks run
across it as across the rest of the block.

In the keep-out the LEF obstructs only these shapes: the strip of the Metal1
rail (|keepout_metal1_area| um2), the TopMetal1 and TopMetal2 straps and the
TopVia2 cuts. Metal2 to Metal5 are open over the whole keep-out, and Metal1,
TopMetal1 and TopMetal2 are open wherever the block has no shape. Whatever
you place in the keep-out must stand under the block's straps and keep its
spacing from them and from the rail strip.

Reserved Metal5 tracks
----------------------

One Metal5 track in four is kept empty across both levels for the chip's AFE
control routes. Metal5 runs horizontally on a 0.42 um track pitch with its
origin 0.21 um above the level's lower edge, and tracks 0, 4, 8 and so on
are reserved. The reserved tracks therefore lie at y = 0.21 + 1.68 n um from
the block's origin.

.. list-table::
   :header-rows: 1

   * - Level
     - Reserved tracks
     - First and last centre (um)
     - Extent in x (um)
     - Metal5 shapes within spacing of a reserved track
   * - ``tfe_top``
     - |top_reserved_tracks|
     - |top_reserved_span|
     - 0 to |die_width|, the whole width
     - 0 of |top_metal5_shapes| (|top_run|)
   * - ``tfe_slice``
     - |slice_reserved_tracks|
     - |slice_reserved_span|
     - 0 to |slice_width|, the whole width
     - 0 of |slice_metal5_shapes| (|slice_run|)

The slices' origins lie on multiples of 1.68 um in y, so their reserved
tracks continue the top's. Both levels are 0.42 + 1.68 k um high, so the
pattern is the same counted from either edge, and it holds when you place the
block mirrored in y (MX). Place the block so that its reserved tracks fall on
yours. If your reserved tracks are counted like the block's, 0.21 um above a
multiple of 1.68 um, the block's y origin must lie on a multiple of 1.68 um.

Each reserved track carries a 0.20 um Metal5 routing obstruction in the
routed databases. A block shape clears a track when it keeps the Metal5
spacing from a minimum-width wire on it (0.21 um, or 0.24 um beside a shape
wider than 0.39 um over a run of 1 um or more). Your AFE control routes may
take any reserved track at minimum width. The block's Metal5 straps over the
SRAMs are at most 1.0 um wide and stand midway between two reserved tracks.

The hand-off LEF of each level leaves every reserved track open in a
corridor 0.62 um high across the whole level, which is the 0.20 um track
with the 0.21 um Metal5 spacing on each side. Metal5 is obstructed between
the corridors, in strips 1.06 um high. The corridors keep the minimum
spacing only. A router that applies the 0.24 um wide-metal spacing to the
obstruction itself won't accept a minimum-width wire on a track. The LEF
gives no ``DESIGNRULEWIDTH`` on the obstruction, and no route through a
corridor has been tried with the hand-off LEF.

Supplies and IR drop
--------------------

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
the top's horizontal TopMetal2 straps, which form the main grid across the
block and join each slice's TopMetal1 supply pins through TopVia2.

.. list-table:: Supply pins, |top_run|
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Extent in x (um)
     - Centres in y (um)
   * - ``VSS``
     - TopMetal2
     - |supply_straps|
     - 4.0
     - |strap_x_span|
     - |vss_strap_centres|
   * - ``VDD``
     - TopMetal2
     - |supply_straps|
     - 4.0
     - |strap_x_span|
     - |vdd_strap_centres|

The straps stay 4 um wide, below the 5 um width from which the kit asks for
5 um of space along parallel runs of over 50 um (rule TM2.bR). If you run a
TopMetal2 line wider than 5 um beside a strap for more than 50 um, keep it
5 um away. ``make topmetal2-check`` finds no line wider than 5 um in
|top_run|.

The sign-off IR analysis of the top feeds each strap at both ends, at
x = |feed_x| um on the strap's centre line, which gives |top_feed_points|
feed points for each net. The slice's analysis feeds it at the top's TopVia2
cuts over its TopMetal1 straps (|slice_feed_points| for each net). Connect
your grid to every strap at both ends. If you feed the block in another way,
the figures below no longer hold and the analysis must be repeated with your
feed points.

The plan gives each rail a static drop of at most 3% (36 mV), 2.0% (24 mV)
to the slice from its pins to its cells and 1.0% (12 mV) to the top from its
supply pins to the slice pins and its own cells.

.. list-table:: Static IR drop, worst point of each rail
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``tfe_slice``
     - 2.0%
     - |ir_slice_vdd|
     - |ir_slice_vss|
     - whole sign-off run on |slice_run| (commit |slice_signoff_commit|)
   * - ``tfe_top``
     - 1.0%
     - |ir_top_vdd|
     - |ir_top_vss|
     - whole sign-off run on |top_run| (commit |top_commit|)
   * - Both, added (``make ir-total``)
     - 3.0%
     - |ir_total_vdd|
     - |ir_total_vss|
     - the two runs above

The top's run counts each slice with the power of the slice's own run and
draws the slices' current at their supply pins, so its figure covers the
top's grid under the load of the whole block. Its worst points lie on the
slices (|ir_top_vdd_at| for VDD, |ir_top_vss_at| for VSS). The power of the
bench's workload run (func mode, typical corner, activity without cell
delays, so glitch power is left out) is |power_top| for the whole block, in
which each slice counts with the |power_slice| of its own run.

Clocks
------

Each clock enters at its own port. There is no clock mux and no divided
clock. The three clocks are asynchronous to each other in ``func``, and in
``shift`` each runs at 40 ns from its own port.

.. list-table:: Clock ports, pins of |top_run|
   :header-rows: 1

   * - Clock
     - Pin
     - ``func`` period
     - ``shift`` period
     - Flops
   * - ``core_clk``
     - north, x = |pin_core_clk| um
     - 8.695 ns (115 MHz)
     - 40.0 ns
     - all processing, both levels
   * - ``reg_clk``
     - north, x = |pin_reg_clk| um
     - 41.666 ns (24 MHz)
     - 40.0 ns
     - register half of the register port, top only
   * - ``adc_clk``
     - south, x = |pin_adc_clk| um
     - 166.666 ns (6 MHz)
     - 40.0 ns
     - write side of each sample FIFO, slices only

Both constraint files set a clock uncertainty of 0.26 ns for setup and
0.05 ns for hold on every clock, and derates of 0.95 (early) and 1.05 (late)
on cells and nets. The sign-off runs time both modes at the slow, typical and
fast corners.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival from each clock port, in ns, with the
derates of the constraints. A range runs from the earliest to the latest
sink.

.. list-table:: Clock insertion from the port (ns)
   :header-rows: 1
   :widths: 12 34 12 12 12 18

   * - Clock
     - To
     - slow
     - typ
     - fast
     - Run
   * - ``core_clk``
     - latest sink of the whole block (a register of ``u_centroid`` in the top)
     - |ins_core_flat_slow|
     - not reported
     - |ins_core_flat_fast|
     - |flat_run|
   * - ``core_clk``
     - latest sink of the top timed alone
     - |ins_core_top_slow|
     - not reported
     - |ins_core_top_fast|
     - |top_run|
   * - ``core_clk``
     - mean over the top's registers, the reference of the port budgets
     - |mean_core_slow|
     - |mean_core_typ|
     - |mean_core_fast|
     - sign-off run on |top_run|
   * - ``core_clk``
     - minimum and maximum clock tree path of the Liberty view (rise)
     - |lib_core_slow|
     - |lib_core_typ|
     - |lib_core_fast|
     - hand-off of |top_run|
   * - ``reg_clk``
     - its |reg_clk_sinks| sinks
     - |ins_reg_slow|
     - not reported
     - |ins_reg_fast|
     - |top_run|
   * - ``reg_clk``
     - mean over the top's registers, the reference of the port budgets
     - |mean_reg_slow|
     - |mean_reg_typ|
     - |mean_reg_fast|
     - sign-off run on |top_run|
   * - ``reg_clk``
     - minimum and maximum clock tree path of the Liberty view (rise)
     - |lib_reg_slow|
     - |lib_reg_typ|
     - |lib_reg_fast|
     - hand-off of |top_run|
   * - ``adc_clk``
     - the four slices' ``adc_clk`` pins
     - |ins_adc_top_slow|
     - not reported
     - |ins_adc_top_fast|
     - |top_run|
   * - ``adc_clk``
     - minimum and maximum clock tree path of the Liberty view (rise)
     - |lib_adc_slow|
     - |lib_adc_typ|
     - |lib_adc_fast|
     - hand-off of |top_run|

Inside a slice, from the slice's own clock pins:

.. list-table:: Clock insertion from the slice's pins (ns)
   :header-rows: 1
   :widths: 12 34 12 12 12 18

   * - Clock
     - To
     - slow
     - typ
     - fast
     - Run
   * - ``core_clk``
     - the slice's sinks
     - |ins_core_slice_slow|
     - not reported
     - |ins_core_slice_fast|
     - |slice_run|
   * - ``core_clk``
     - mean over the slice's registers
     - |mean_slice_core_slow|
     - |mean_slice_core_typ|
     - |mean_slice_core_fast|
     - sign-off run on |slice_run|
   * - ``adc_clk``
     - the sample FIFO's |adc_clk_sinks| flops
     - |ins_adc_slice_slow|
     - not reported
     - |ins_adc_slice_fast|
     - |slice_run|
   * - ``adc_clk``
     - mean over the slice's registers
     - |mean_slice_adc_slow|
     - |mean_slice_adc_typ|
     - |mean_slice_adc_fast|
     - sign-off run on |slice_run|

The plan limits the core clock insertion to 5.1 ns at the slow corner. No run
reports the ``adc_clk`` insertion from the top's port to the FIFO flops in
one figure. The Liberty's clock tree paths start at the pin, after your
driver, and run to the earliest and latest sink of the whole block, through
a slice's own tree where that sink lies in a slice. They therefore lie below
the flat figures by the driver's delay into the pin, which your tool adds.
OpenSTA's timing model picks the latest sink with the slice's own tree but
writes only the path up to the slice's pin, so the hand-off writes each path
again with the tree inside the slice. Without that, the fast views of
release 1.3 gave ``core_clk`` a maximum rise path of 0.719 ns, below its
minimum of 1.108 ns, and their ``adc_clk`` paths stopped at the slices'
pins.

Skew
~~~~

Each port budget is counted from the clock's arrival at a reference
register of the top, the one nearest the mean arrival over the top's own
registers (``at_mean_arrival`` in the project's constraints), and not from
the edge at the clock port. The
block therefore assumes that the register on the far side of each port is
clocked at that mean arrival, within the clock uncertainty of 0.26 ns for
setup and 0.05 ns for hold. Balance your clock tree with the block's clock
port as a sink that lies the mean arrival deeper than the pin. The top has no
``adc_clk`` registers of its own, so the ADC budgets count from the
``adc_clk`` edge at the port.

The reference register's arrival differs from corner to corner, and so does
the choice of register. The hand-off SDC of each corner therefore gives
every budget from the clock edge at the block's pin, with the arrival at
that corner's reference register taken in: added to an input's delay and
taken off an output's, the late arrival in a ``-max`` delay and the early
one in a ``-min`` delay. The fast SDC, for example, gives ``frame_ready``
an input delay of |frame_ready_min_fast| (``-min``) and
|frame_ready_max_fast| (``-max``). Read at its own corner on the block's
netlist, each file gives every port the slack of the project's constraints
to within 1 ps. Release 1.3 handed off one SDC of each mode, with the
reference registers of the slow corner, and read with it at the fast corner
the black box gave ``frame_ready`` a hold slack of -0.249 ns.

Inside the block, the top's clock tree takes each slice's clock pin as a
sink with the slice's own insertion delay, so that it reaches the pin early
by that delay, and it balances the four slice clock pins itself. That
balance reads the nets into the slice pins as estimated on the trunk
layers, where the router lays them, and takes no buffer whose estimated
slew at the slice pin exceeds 0.4 ns, to stay clear of the clock-path slew
limit of 0.5 ns. In |top_run| it puts |slice_balance_buffers| ahead of the
clock pin of ``u_slice3``, which the tree alone reaches early. The tree then
loses buffers in the delta SRAMs' own clock branches, so the latest sink of
the block is a register of the top and not an SRAM clock pin. Last, a clock
gate whose earliest register is more than 0.45 ns ahead of the top's latest
register gets ``sg13g2_buf_16`` buffers ahead of its clock pin, up to 0.05 ns
short of that register. A leaf net whose buffer stands more than 400 um from
the centre of its registers gets a buffer at that centre, so that the long
run becomes a trunk on Metal4 and Metal5, and a register of ``u_centroid``
behind such a buffer is the latest sink of the block. No cell of the flow's routed repair ECO stands on a
clock net. The plan allows 0.7 ns of core clock skew across partitions at
the slow corner, and flat timing gives |spread_core_flat_slow| ns (|flat_run|).
The clock trunks of both levels,
from the root of each tree to its last buffer level before the flops, run on
Metal4 and Metal5, with Metal2 and Metal3 only within 0.6 um of their own
pins: |trunk_slice| in the slice (|slice_run|) and |trunk_top| in the top
(|top_run|).

.. list-table:: Measured skew and spread (ns)
   :header-rows: 1
   :widths: 12 46 12 12 18

   * - Clock
     - Over
     - slow
     - fast
     - Run
   * - ``core_clk``
     - every sink of the block, spread of the late arrivals
     - |spread_core_flat_slow|
     - |spread_core_flat_fast|
     - |flat_run|
   * - ``core_clk``
     - the four slices' clock pins, spread of the late arrivals
     - |spread_slice_pins_flat_slow|
     - |spread_slice_pins_flat_fast|
     - |flat_run|
   * - ``core_clk``
     - the top's port registers about their mean, ``func``
     - |port_skew_core_slow|
     - |port_skew_core_fast|
     - sign-off run on |top_run|
   * - ``core_clk``
     - the top's port registers about their mean, ``shift``
     - |port_skew_core_shift_slow|
     - |port_skew_core_shift_fast|
     - sign-off run on |top_run|
   * - ``core_clk``
     - the sinks of one slice
     - |skew_core_slice_slow|
     - |skew_core_slice_fast|
     - |slice_run|
   * - ``reg_clk``
     - the top's port registers about their mean, ``func``
     - |port_skew_reg_slow|
     - |port_skew_reg_fast|
     - sign-off run on |top_run|
   * - ``reg_clk``
     - its sinks
     - |skew_reg_slow|
     - |skew_reg_fast|
     - |top_run|
   * - ``adc_clk``
     - the four slices' clock pins
     - |skew_adc_pins_slow|
     - |skew_adc_pins_fast|
     - |top_run|
   * - ``adc_clk``
     - the FIFO flops of one slice
     - |skew_adc_slice_slow|
     - |skew_adc_slice_fast|
     - |slice_run|

Resets
~~~~~~

Each clock has an active-low reset, asserted asynchronously and released
inside the block through a reset synchronizer on its clock. All three clocks
must run while any reset is asserted, since every reset is released through
synchronizers and some cross into other domains. The constraints bound
every path from a reset port at 8.0 ns, with no hold, recovery or removal
check at the port, so you may drive the resets without regard to any clock.

.. list-table:: Reset ports, pins of |top_run|
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - north, x = |pin_core_rst| um
     - 1000 ns (six ``adc_clk`` cycles)
     - all core logic of both levels, and through synchronizers the sample
       FIFOs and the register clock half of the register port
   * - ``adc_rst_n``
     - south, x = |pin_adc_rst| um
     - 1000 ns (six ``adc_clk`` cycles)
     - the write side of every sample FIFO, and through synchronizers its
       read side
   * - ``reg_rst_n``
     - north, x = |pin_reg_rst| um
     - 250 ns (six ``reg_clk`` cycles)
     - the register clock half of the register port, and through a
       synchronizer the handshake state of its core half

The lengths are those of the Jubail-TFE interface (section Minimum reset
lengths). In ``test_mode`` every register's reset follows the reset port of
its domain directly.

Port budgets
------------

An input delay is the time after the clock's mean arrival (see Skew) at which
the signal reaches the pin. An output delay is the time before the next edge
that the far side needs. The minimum delay of every port is 0 in both modes.
The sign-off configuration of the top holds the same budgets.

.. list-table:: Budgets of ``tfe_top``
   :header-rows: 1
   :widths: 34 8 10 12 12 12 12

   * - Ports
     - Direction
     - Clock
     - ``func`` max (ns)
     - % of period
     - ``shift`` max (ns)
     - % of 40 ns
   * - ``adcK_data[47:0]``, ``adcK_valid`` (K = 0 to 3)
     - in
     - ``adc_clk``
     - 67.0
     - 40.2%
     - 16.0
     - 40.0%
   * - ``afe_drive_sel[4:0]``, ``afe_drive_en``, ``afe_beacon``,
       ``afe_slot_strobe``
     - out
     - ``core_clk``
     - 3.5
     - 40.3%
     - 3.5
     - 8.8%
   * - ``frame_data[31:0]``, ``frame_valid``, ``pen_data[63:0]``,
       ``pen_valid``
     - out
     - ``core_clk``
     - 4.8
     - 55.2%
     - 4.8
     - 12.0%
   * - ``frame_ready``
     - in
     - ``core_clk``
     - 4.3
     - 49.5%
     - 4.3
     - 10.8%
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - 18.8
     - 45.1%
     - 18.8
     - 47.0%
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - 18.8
     - 45.1%
     - 18.8
     - 47.0%
   * - ``scan_in[42:0]``
     - in
     - chain's clock
     - not timed
     -
     - 16.0
     - 40.0%
   * - ``scan_out[42:0]``
     - out
     - chain's clock
     - not timed
     -
     - 16.0
     - 40.0%

In ``func`` the scan ports carry no data and are false paths, and ``scan_en``
and ``test_mode`` are held at 0 by case analysis. Tie both low in your
functional mode. In ``shift`` both are 1, and the tester drives the ADC buses
and the scan ports. Each side of the 40 ns shift cycle then gets 16 ns at the
block's pins, for pad delay and tester skew.

Every input is driven by a ``sg13g2_buf_4`` (pin ``X``) and every output
drives 20 fF (``set_load 0.020``), in both modes. Your drivers must be at
least that strong and your loads at most that large, or the block's boundary
must be timed again with yours. The Liberty views are written without the
driving cells, so their arcs start at the pins.

The slice's own constraints give its boundary with the top. You need them
only for a hierarchical analysis. Each slice output is loaded with 0.45 pF
(``set_load 0.450``), the budget of the top's longest route from a slice pin,
so that the slice's port buffers are sized for the route. The slice's views
carry the limits of those buffers on their pins, and a route that outgrows
the budget is held to them at the top.

.. list-table:: Budgets of ``tfe_slice``
   :header-rows: 1
   :widths: 40 8 12 14 26

   * - Ports
     - Direction
     - Clock
     - Max (ns)
     - % of period
   * - ``slot_*``, ``update_*``, ``cfg_*``, ``rb_req``, ``rb_bank``,
       ``rb_addr``
     - in
     - ``core_clk``
     - 5.2
     - 59.8% of 8.695 ns
   * - ``rb_valid``, ``rb_data``, ``delta_*``, ``pen_*``, ``status_*``
     - out
     - ``core_clk``
     - 4.6
     - 52.9% of 8.695 ns
   * - ``adc_data[47:0]``, ``adc_valid``
     - in
     - ``adc_clk``
     - 68.0
     - 40.8% of 166.666 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]`` (``shift``)
     - in, out
     - chain's clock
     - 18.0
     - 45.0% of 40 ns

Scan chains
-----------

Every register is a scan flop, and each chain
holds flops of one clock, so no lockup latch is needed. To shift, set
``scan_en`` and ``test_mode`` to 1 and run each clock at 40 ns from its own
port. The chains' ports sit on the
west edge of the top (``scan_in[42:0]``, ``scan_out[42:0]``), beside
``scan_en`` and ``test_mode``.

.. list-table:: Chains of ``tfe_top``
   :header-rows: 1

   * - Bits
     - Chains
     - Clock
     - Flops in each
   * - 9k to 9k+6 (k = 0 to 3)
     - chains 0 to 6 of ``u_slicek``
     - ``core_clk``
     - |chain_slice_core|
   * - 9k+7
     - chain 7 of ``u_slicek``
     - ``core_clk``
     - |chain_slice_core_last|
   * - 9k+8
     - chain 8 of ``u_slicek``
     - ``adc_clk``
     - |chain_slice_adc|
   * - 36, 37, 39 and 40
     - the top's own
     - ``core_clk``
     - |chain_top_core|
   * - 38 and 41
     - the top's own
     - ``core_clk``
     - |chain_top_core_last|
   * - 42
     - the top's own
     - ``reg_clk``
     - |chain_top_reg|

The slice's 9 chains come out at its north edge on ``scan_in[8:0]`` and
``scan_out[8:0]``, with chains 0 to 6 of |chain_slice_core| flops, chain 7 of
|chain_slice_core_last| and chain 8 (``adc_clk``) of |chain_slice_adc|. The
longest chain of the block has |chain_slice_adc| flops, which sets the
number of shift cycles of a pattern.

The lengths are those that the scan shift simulation of ``make signoff``
traced and shifted on the final netlists of |slice_run| and |top_run|, with
fill cells, antenna diodes and the cells of the flow's routed repair ECO.
All 9 chains of the slice and all 43 of the top shifted correctly, and every
scan flop of the top is on a chain. The flow's scan report of the top's
placement gives the same lengths for the top's own chains. The project runs
no ATPG.

Spare cells
-----------

Both levels carry groups of spare cells for a later logic fix in the metal
layers alone. A group holds four ``sg13g2_nand2_1``, three
``sg13g2_nor2_1``, four ``sg13g2_inv_1``, one ``sg13g2_mux2_1`` and two
``sg13g2_dfrbp_1``, with four ``sg13g2_tielo`` that hold every input low.
Every register lies within about 200 um of a group. The outputs of a
free spare are open, a free spare flop sits in reset with its clock pin
tied low, and no free spare is on a clock tree or a scan chain. The cells
and their tie nets are marked ``dont_touch``.

``tfe_slice_spares.txt`` and ``tfe_top_spares.txt`` list every spare with
its cell, origin, orientation and group, and with the signal that it drives
if it is in use, written from each level's routed database. The top holds
|top_spare_groups| groups (|top_spare_cells| cells) and each slice
|slice_spare_groups| (|slice_spare_cells| cells). No spare of either level
is in use. To use a spare, cut its
inputs from the tie net in the metal layers, connect them to the nets of
the fix, and route its output to the load. The tie cells and the other
spares of the group stay as they are.

Open items and estimates
------------------------

Both levels repair slew and capacitance to 15% under every limit, last in
the flow's routed repair ECO, which reads parasitics extracted as the
sign-off extracts them.
At the slow corner the sign-off runs name as the pin nearest its capacitance limit
|top_worst_cap| in the top (|top_run|) and |slice_worst_cap| in the slice
(|slice_run|). The slice's LEF gives the antenna areas of its pins, so the antenna check of the
sign-off command on the top judges the nets that end at the slice pins. It
passes with no net or pin violation.

The project also runs a stricter antenna deck on the top's GDS, which
allows a ratio of 220 against the kit's 200. It is kept as an own check
because the kit's deck passes a net that only a higher metal joins to its
driver. On the top of release 1.3 it gave 30 markers, up to 257.5, at the
address pins ``A_ADDR[5]`` of ``u_delta0``, ``A_ADDR[4]`` of ``u_delta2``
and ``A_ADDR[0]`` of ``u_delta3``. Each was reached by a long Metal3 run
that joined its driver only through Metal4 and Metal5 (run record Antennas
of the release 1.4 ECO). The top's flow therefore places an antenna diode
at every driven input of the four delta SRAMs before global routing,
|sram_diodes| in all.

The flow also places a diode at every slice input pin and beside every top
gate that a slice output drives. The global route's timing repair can then
add hold buffers on these nets far from their diodes, so after the repair
every slice input pin and every top gate driven by a slice that has no
diode of its own net within 20 um gets one (|late_slice_diodes| in
|top_run|). In |top_run| the deck gives |antenna_strict_markers| markers
over 220, so this check passes.
The kit's own antenna deck gave no marker on the GDS of release 1.3. It was
not run on |top_run|.

The items below remain open after the sign-off run at commit |top_commit|.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Figure
     - Where it stands
   * - Revision of the cell views
     - The slice's worst setup path has a slack of |slice_setup| in
       |slice_run|. In route-4 the kit's later revision of the
       standard-cell views cost the slice's worst path about 0.36 ns, more
       than this slack. It was not measured again on |slice_run|.
     - The flow, the sign-off and flat timing read the platform's cell
       views. Which revision holds is not settled (run record Flat timing
       against the slice timed alone).
   * - Reserved track corridors
     - not tried
     - A router that applies the 0.24 um wide-metal spacing to the LEF's
       Metal5 obstruction won't accept a minimum-width wire in a corridor
       (see Reserved Metal5 tracks).
   * - Router patches on clock trunks
     - not checked
     - The trunk rule's check reads wire segments and vias, not the router's
       min-area patches, which can reach 0.57 um from a via at a trunk pin.
   * - Power
     - |power_top| for the whole block, each slice at |power_slice|
       (|top_run| and |slice_run|)
     - The activity comes from a run without cell delays, so glitch power
       is left out.
   * - IR drop
     - |ir_total_vdd| (VDD), |ir_total_vss| (VSS), slice and top added
       (|top_run| and |slice_run|)
     - Static, with ideal supplies at the feed points of Supplies and IR
       drop.

.. Measured figures, kept here so that they can be refreshed together when
   the routed databases are rebuilt. Each group names the file it was read
   from.

.. Runs, from the runs table and the progress log of make signoff
.. |top_run| replace:: top-route-21
.. |slice_run| replace:: route-11
.. |top_commit| replace:: 28f884e
.. |slice_signoff_commit| replace:: 28f884e
.. |flat_run| replace:: flat timing of route-11 and top-route-21

.. Verdicts, the checks passed in build/signoff/tfe_slice/report.json and
   build/signoff/tfe_top/report.json
.. |slice_signoff_passed| replace:: 29
.. |top_signoff_passed| replace:: 30

.. Hand-off, build/handoff/tfe_slice/MANIFEST.txt,
   build/handoff/tfe_top/MANIFEST.txt and
   build/handoff/work/tfe_top/handoff_abstract.log
.. |slice_odb_date| replace:: 2026-12-27 11:23 UTC
.. |top_odb_date| replace:: 2026-12-27 20:55 UTC
.. |handoff_commit| replace:: 28f884e
.. |handoff_dirty| replace:: not clean (8 paths changed or untracked)
.. |top_v_instances| replace:: 16,295
.. |top_pg_instances| replace:: 219,947
.. |top_signal_pins| replace:: 480
.. |top_gate_pins| replace:: 298
.. |top_diff_pins| replace:: 213

.. Hand-off constraints, build/handoff/tfe_top/tfe_top_fast.func.sdc and
   build/handoff/check/summary.txt
.. |frame_ready_min_fast| replace:: 1.4295 ns
.. |frame_ready_max_fast| replace:: 5.880 ns
.. |frame_ready_hold_fast| replace:: +0.201 ns
.. |frame_ready_hold_fast_flat| replace:: +0.206 ns

.. Hand-off check, the clock latencies of build/handoff/check/summary.txt
.. |handoff_core_slow| replace:: 2.884 to 3.853
.. |handoff_core_flat_slow| replace:: 2.871 to 3.853
.. |handoff_core_fast| replace:: 1.313 to 1.767
.. |handoff_core_flat_fast| replace:: 1.306 to 1.767

.. Outline, the die and core areas of the top's 6_final.odb,
   build/signoff/tfe_slice/report.json (die_*), and the 2_1_floorplan.log
   and 2_2_floorplan_macro.log of top-route-17's floorplan, which
   top-route-21 keeps
.. |die_width| replace:: 4,368.96
.. |die_height| replace:: 1,984.50
.. |die_aspect| replace:: 2.202:1
.. |die_area| replace:: 8,670,201
.. |core_width| replace:: 4,338.24
.. |core_height| replace:: 1,954.26
.. |keepout_x| replace:: 3,640.80
.. |keepout_width| replace:: 728.16
.. |keepout_height| replace:: 661.50
.. |slice3_channel| replace:: 39.06
.. |slice_width| replace:: 1,044.48
.. |slice_height| replace:: 1,047.06
.. |slice0_origin| replace:: (35.52, 75.60)
.. |slice1_origin| replace:: (1,119.84, 75.60)
.. |slice2_origin| replace:: (2,204.16, 75.60)
.. |slice3_origin| replace:: (3,288.48, 700.56)
.. |delta0_origin| replace:: (228.90, 1,258.74)
.. |delta2_origin| replace:: (1,032.42, 1,258.74)
.. |delta1_origin| replace:: (1,835.46, 1,258.74)
.. |delta3_origin| replace:: (2,638.98, 1,258.74)

.. Pins, block terminals of the top's 6_final.odb (pin centres)
.. |pin_adc0| replace:: 73.44 to 120.48
.. |pin_adc_clock| replace:: 1,137.12 and 1,138.08
.. |pin_adc_clk| replace:: 1,137.12
.. |pin_adc_rst| replace:: 1,138.08
.. |pin_adc1| replace:: 1,157.28 to 1,204.32
.. |pin_adc2| replace:: 2,242.08 to 2,289.12
.. |pin_afe| replace:: 3,249.12 to 3,255.84
.. |pin_adc3| replace:: 3,325.92 to 3,372.96
.. |pin_reg| replace:: 1,674.72 to 1,908.00
.. |pin_reg_rst| replace:: 1,727.52
.. |pin_frame| replace:: 1,812.00 to 2,194.08
.. |pin_reg_clk| replace:: 2,145.12
.. |pin_pen| replace:: 2,206.56 to 3,130.08
.. |pin_core_clk| replace:: 2,223.84
.. |pin_core_rst| replace:: 3,516.00
.. |pin_test| replace:: 1,739.22 and 1,757.70
.. |pin_scan_in| replace:: 1,097.46 to 1,981.98
.. |pin_scan_out| replace:: 1,098.30 to 1,754.34

.. Keep-out contents, the block's shapes in the keep-out from
   build/handoff/work/tfe_top/handoff_abstract.log, and the overhang of the
   row along its north edge from the 6_final.gds of top-route-19, whose
   placement rows top-route-21 keeps
.. |keepout_topmetal1| replace:: 28
.. |keepout_topmetal2| replace:: 26
.. |keepout_topvia2| replace:: 728
.. |keepout_overhang| replace:: 0.22
.. |keepout_metal1_area| replace:: 156.8

.. Reserved tracks, Metal5 obstructions of the top's and the slice's
   6_final.odb, and the shapes of the reserved_tracks check in the
   6_checks.log of each level
.. |top_reserved_tracks| replace:: 1,182
.. |top_reserved_span| replace:: 0.21 and 1,984.29
.. |top_metal5_shapes| replace:: 42,501
.. |slice_reserved_tracks| replace:: 624
.. |slice_reserved_span| replace:: 0.21 and 1,046.85
.. |slice_metal5_shapes| replace:: 16,250

.. Supply pins, the top's 6_final.odb, and the feed points of
   signoff/tfe_top.common.toml and signoff/tfe_slice.toml
.. |supply_straps| replace:: 39
.. |strap_x_span| replace:: 15.36 to 4,353.60
.. |vss_strap_centres| replace:: 27.72 + 50.4 n, n = 0 to 38
.. |vdd_strap_centres| replace:: 52.92 + 50.4 n, n = 0 to 38
.. |feed_x| replace:: 17.36 and 4,351.60
.. |top_feed_points| replace:: 78
.. |slice_feed_points| replace:: 400

.. IR drop and power, build/signoff/tfe_slice/report.json and
   build/signoff/tfe_top/report.json (checks ir and power), and for the sum
   build/logs/signoff-ir-total.log
.. |ir_slice_vdd| replace:: 0.0755% (0.906 mV)
.. |ir_slice_vss| replace:: 0.06967% (0.836 mV)
.. |ir_top_vdd| replace:: 0.287% (3.44 mV)
.. |ir_top_vss| replace:: 0.283% (3.40 mV)
.. |ir_top_vdd_at| replace:: ``u_slice1`` at (1,651.80, 599.34)
.. |ir_top_vss_at| replace:: ``u_slice2`` at (2,710.92, 599.10)
.. |ir_total_vdd| replace:: 0.362% (4.35 mV)
.. |ir_total_vss| replace:: 0.353% (4.24 mV)
.. |power_top| replace:: 76.68 mW
.. |power_slice| replace:: 15.51 mW

.. Clocks, build/flat/summary.txt, the 6_timing_*.log of the top's and
   the slice's flow, build/signoff/tfe_top/report.json and
   build/signoff/tfe_slice/report.json (clock_arrival_*, check clocks) and
   the clock pins of the late Liberty views in build/handoff/tfe_top
   (rise values).
.. |ins_core_flat_slow| replace:: 3.853
.. |ins_core_flat_fast| replace:: 1.767
.. |ins_core_top_slow| replace:: 3.853
.. |ins_core_top_fast| replace:: 1.767
.. |mean_core_slow| replace:: 3.342
.. |mean_core_typ| replace:: 2.148
.. |mean_core_fast| replace:: 1.505
.. |lib_core_slow| replace:: 2.767 to 3.723
.. |lib_core_typ| replace:: 1.800 to 2.431
.. |lib_core_fast| replace:: 1.268 to 1.717
.. |reg_clk_sinks| replace:: 94
.. |ins_reg_slow| replace:: 0.505 to 0.515
.. |ins_reg_fast| replace:: 0.218 to 0.224
.. |mean_reg_slow| replace:: 0.485
.. |mean_reg_typ| replace:: 0.310
.. |mean_reg_fast| replace:: 0.211
.. |lib_reg_slow| replace:: 0.390 to 0.441
.. |lib_reg_typ| replace:: 0.250 to 0.284
.. |lib_reg_fast| replace:: 0.172 to 0.196
.. |ins_adc_top_slow| replace:: 0.994 to 1.081
.. |ins_adc_top_fast| replace:: 0.436 to 0.498
.. |lib_adc_slow| replace:: 1.358 to 1.661
.. |lib_adc_typ| replace:: 0.873 to 1.098
.. |lib_adc_fast| replace:: 0.604 to 0.783
.. |ins_core_slice_slow| replace:: 1.673 to 1.883
.. |ins_core_slice_fast| replace:: 0.745 to 0.839
.. |mean_slice_core_slow| replace:: 1.688
.. |mean_slice_core_typ| replace:: 1.087
.. |mean_slice_core_fast| replace:: 0.751
.. |adc_clk_sinks| replace:: 422
.. |ins_adc_slice_slow| replace:: 0.668 to 0.698
.. |ins_adc_slice_fast| replace:: 0.285 to 0.309
.. |mean_slice_adc_slow| replace:: 0.653
.. |mean_slice_adc_typ| replace:: 0.417
.. |mean_slice_adc_fast| replace:: 0.285
.. |spread_core_flat_slow| replace:: 0.679
.. |spread_core_flat_fast| replace:: 0.323
.. |spread_slice_pins_flat_slow| replace:: 0.170
.. |spread_slice_pins_flat_fast| replace:: 0.073
.. |port_skew_core_slow| replace:: 0.077
.. |port_skew_core_fast| replace:: 0.047
.. |port_skew_core_shift_slow| replace:: 0.203
.. |port_skew_core_shift_fast| replace:: 0.103
.. |port_skew_reg_slow| replace:: 0.005
.. |port_skew_reg_fast| replace:: 0.003
.. |skew_core_slice_slow| replace:: 0.210
.. |skew_core_slice_fast| replace:: 0.093
.. |skew_reg_slow| replace:: 0.010
.. |skew_reg_fast| replace:: 0.005
.. |skew_adc_pins_slow| replace:: 0.088
.. |skew_adc_pins_fast| replace:: 0.062
.. |skew_adc_slice_slow| replace:: 0.031
.. |skew_adc_slice_fast| replace:: 0.024

.. Scan chains, the 3_3_place_gp.log of the slice and of the top (Scan
   lines) and build/logs/signoff-scan-shift-sim-final.log
.. |chain_slice_core| replace:: 394
.. |chain_slice_core_last| replace:: 393
.. |chain_slice_adc| replace:: 422
.. |chain_top_core| replace:: 286
.. |chain_top_core_last| replace:: 287
.. |chain_top_reg| replace:: 94

.. Trunks and cells, the 6_checks.log of the top and of the slice (Clock
   wire, trunk nets), placed_cells of build/signoff/tfe_slice/report.json,
   and for the top the flow's 6_report.log of top-route-21 (standard cells
   without macros and fill).
.. |trunk_slice| replace:: 7 um on Metal2 and 189 um on Metal3 of 63.1 mm
.. |trunk_top| replace:: 10 um on Metal2 and 93 um on Metal3 of 63.6 mm
.. |cells_total| replace:: 124,247
.. |cells_split| replace:: 4 x 26,990 + 16,287

.. Open items, build/signoff/tfe_top/report.json and
   build/signoff/tfe_slice/report.json (check electrical, the capacitance
   item of the slow corner in func, and setup_slack_ns), the 4_1_cts.log
   (Slice balance) and 5_1_grt.log (SRAM diodes, Slice diodes) of
   top-route-20's tree and global route, which top-route-21 keeps, and
   build/logs/signoff-antenna-strict.log
.. |top_worst_cap| replace:: 28.23 fF against 64 fF at ``u_delta3/u_macro/A_DOUT[3]``
.. |slice_worst_cap| replace:: 45.16 fF against 64 fF at ``u_node_odd/u_macro/A_DOUT[9]``
.. |slice_setup| replace:: +0.263 ns
.. |sram_diodes| replace:: 176
.. |late_slice_diodes| replace:: 248
.. |slice_balance_buffers| replace:: four buffers (``sg13g2_buf_2`` twice,
   ``sg13g2_buf_4`` and ``sg13g2_buf_16``)
.. |antenna_strict_markers| replace:: 0

.. Spare cells, build/handoff/tfe_slice/tfe_slice_spares.txt and
   build/handoff/tfe_top/tfe_top_spares.txt (none with a signal)
.. |slice_spare_groups| replace:: 14
.. |slice_spare_cells| replace:: 252
.. |top_spare_groups| replace:: 18
.. |top_spare_cells| replace:: 324
