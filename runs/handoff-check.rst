Hand-off views of the top against flat timing
=============================================

``make handoff`` writes the hand-off views of both levels into
``build/handoff`` from the routed databases of top-route-3 (top
``6_final.odb`` of 17:06 UTC, slice ``6_final.odb`` of 14:28 UTC). The run
used commit fff7890, and other work was still uncommitted in the tree. It
took 4 min 34 s, with twelve OpenROAD sessions of 18 to 44 s each. The
top's Liberty is written on the slice's hand-off Liberty, so both levels
hand off the same slice. The timing model writes the supply ports as signal
inputs, so the hand-off declares them as supply pins (``pg_pin``, with a
``voltage_map`` at the corner's voltage), as the abstract has them. The
flow writes no typical SPEF for the top, so the
hand-off extracts it (``tfe_top_typ.spef``) with the flow's extraction
script. The slice's ``5_route.odb`` is newer than its ``6_final.odb``, so
the slice's final stage has not run on its latest route. The hand-off takes
``6_final.odb``, the database the top was built on.

Abstracts and constraints
-------------------------

The first hand-off abstracts came from ``write_abstract_lef
-bloat_occupied_layers``, which obstructs Metal1 to TopMetal2 over the whole
outline. That closed what each level leaves to the chip: the reserved Metal5
tracks of both levels and the keep-out at the top's south-east corner. The
abstract now keeps the pins, supply pins and antenna areas of that LEF and
writes its own obstructions. Each occupied layer is obstructed over the
outline less the keep-out. Metal5 is opened in a corridor along each
reserved track, 0.62 um high (the 0.20 um track and the 0.21 um Metal5
spacing on each side), across the whole level. In the keep-out only the
block's own shapes are obstructed. The shapes are taken from
``write_abstract_lef -bloat_factor 0`` on the routed database after its
routing blockages are removed in the session. Over the slices they are taken
from the slice's hand-off abstract, because the top's database holds the
slice view it was placed with, which obstructs every layer. The session
stops if a Metal5 shape lies in a corridor or if the corridors differ from
the database's Metal5 blockages.

.. code-block:: text

   Abstract: 1182 reserved Metal5 tracks open, corridors 0.62 um wide, none of the 14998 Metal5 shapes (the slices' by their hand-off abstracts) inside, the nearest 0.31 um from a track's centre
   Abstract: keep-out (3640.80, 0.00) to (4368.96, 661.50) obstructed only by the block's shapes on Metal1 (1 rectangles, 156.8 um2), TopMetal1 (28 rectangles, 38387.9 um2), TopVia2 (728 rectangles, 589.7 um2), TopMetal2 (26 rectangles, 74131.2 um2), open on Metal2, Metal3, Metal4, Metal5

The shape at 0.31 um is the edge of the slices' own obstruction. The routed
shapes of either level come no nearer a track's centre than 0.32 um, the
edge of a wire on the next track. The keep-out holds 0.22 um of the Metal1
rail along its north edge, 28 TopMetal1 straps, 26 TopMetal2 straps that are
also supply pins, and 728 TopVia2 cuts between them.

The hand-off SDCs were copies of the project's SDCs, which source a helper
of the sign-off tool for ``at_mean_arrival`` and don't load on another
machine. Each is now written by ``write_sdc`` in a session that reads the
project's SDC as the routed timing does, on the slow corner's SPEF with the
clock tree propagated. The register that the helper chooses for a clock
then appears as a plain ``-reference_pin`` on each port budget of that
clock, and every other constraint is written with its value. The first line
names the source SDC, the database and the corner.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - ``tfe_top.lef``, Metal5
     - one rectangle over the outline
     - 1,182 corridors open between 1,182 rectangles
   * - ``tfe_top.lef``, keep-out
     - Metal1 to TopMetal2 obstructed over all of its 481,677.8 um2
     - Metal1 156.8 um2, TopMetal1 38,387.9 um2, TopVia2 589.7 um2 and
       TopMetal2 74,131.2 um2 obstructed, Metal2 to Metal5 open
   * - ``tfe_slice.lef``, Metal5
     - one rectangle over the outline
     - 624 corridors open
   * - SDCs of both levels
     - copies that source the helper
     - ``write_sdc`` output, 851 to 1,562 lines, with 2 reference pins
       each

``make handoff-check`` now checks both. For each level, a session reads the
hand-off LEF back with ``read_lef`` and compares it with the routed
database's shapes, taken as the abstract takes them. It passes when the pins
are those of ``write_abstract_lef``, no obstruction, pin or routed shape
lies in a corridor, every shape on every layer is wholly obstructed, the
obstruction fills the outline outside the corridors and the keep-out, and
nothing in the keep-out is obstructed beyond the block's shapes. The areas
are added exactly, so the obstruction rectangles of a layer must not
overlap.

.. code-block:: text

   PASS corridors: 1182 corridors of 0.62 um on the reserved Metal5 tracks, 0 obstructed or holding a pin in the abstract
   PASS corridor_shapes: 14998 Metal5 shapes of the routed database, 0 inside a corridor
   PASS coverage: Metal5, 14998 shapes of 2937371.0 um2, 0 not wholly obstructed (0.000 um2 open)
   PASS obstruction: Metal5 obstructs 5165450.5 um2 outside the keep-out, 5165450.5 um2 expected outside the corridors
   PASS keepout: TopVia2 obstructed over 589.7 um2 of the keep-out, the block's shapes there 589.7 um2 (rectangles: 728), 0.000 um2 obstructed beyond them

For each SDC, one session reads the project's SDC as the flow does. A fresh
session then reads the hand-off SDC with nothing else. It passes when the
SDC names neither the helper nor the sign-off tool, the helper's namespace
is not loaded after reading, the worst setup and hold slacks at the slow
corner match within 1 ps, and ``write_sdc`` gives the same constraints in
both sessions. The same comparison is reported at the fast corner without
being judged.

.. list-table::
   :header-rows: 1

   * - SDC
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast, difference
     - Hold, fast, difference
   * - ``tfe_slice.func``
     - 0.4099, same
     - 0.2149, same
     - +7.5 ps
     - -5.9 ps
   * - ``tfe_slice.shift``
     - 4.4945, same
     - 0.2149, same
     - 0
     - -5.9 ps
   * - ``tfe_top.func``
     - 0.1600, same
     - 0.2834, same
     - -9.2 ps
     - 0
   * - ``tfe_top.shift``
     - 4.3152, same
     - 0.2833, same
     - 0
     - 0

At the slow corner the slacks agree to 0.1 ps and the constraints are the
same line for line. At the fast corner the project's SDC, read alone,
chooses other reference registers than the slow corner does, so the
hand-off SDC differs from it there by up to 9.2 ps.

``make handoff-check`` then reads the top's hand-off LEF and Liberty in a
session of its own for each corner. The top is one instance in a netlist
with the top's port names, and the top's functional SDC is read on it. The
port budgets count from the mean clock arrival at the registers, which the
view holds inside its arcs. Each budget is therefore shifted by its clock's
insertion, taken as the midpoint of the view's ``min_clock_tree_path`` and
``max_clock_tree_path``. Inputs arrive that much later and outputs are due
that much earlier. The hand-off SDC's reference pins belong to registers
inside the view, so the black box drops them. ``write_sdc`` gives one
budget for each port and bound, hence 944 budgets, and the black box's
slacks are those of the copied SDC. The flat side loads both levels' final netlists and
extracted SPEF as ``scripts/flat_timing.tcl`` does, and stops before its
own judgement. The check took 2 min 11 s. The two black-box sessions took
about 1 s each, the two flat sessions side by side 59 s each, the two
abstract sessions side by side 28 s each, and the sixteen SDC sessions, in
four chains side by side, 6 to 13 s each.

View checks, slow corner (the fast corner gives the same lines at 1.32 V
and -40 C):

.. code-block:: text

   PASS liberty_corner: library tfe_top_slow at 1.08 V and 125.0 C, the slow cells are at 1.08 V and 125 C
   PASS lef: tfe_top is BLOCK of 4368.96 x 1984.50 um with 480 signal pins
   PASS lef_supplies: supply pins VSS GROUND, VDD POWER
   PASS lef_antenna: 298 pins with a gate area, 209 with a diffusion area
   PASS view_pins: 482 Liberty pins against 482 LEF pins, supplies included, 0 differ
   PASS sdc: tfe_top.func.sdc, 944 budgets shifted by their clock's insertion, 536 reference pins dropped

Worst slack of the black box on the port arcs, in ns:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - port to register
     - 1.017
     - 0.737
     - 3.054
     - 0.246
   * - register to port
     - 1.851
     - 0.580
     - 2.947
     - 0.202

Comparison of each port group's worst arc, setup at the slow corner and
hold at the fast corner. The difference is the black box's slack less the
flat slack. The reference column is the part of it that comes from the two
budget references, and the rest is the view's own.

.. code-block:: text

   corner check arc                              black box      flat difference reference      rest
   slow  setup frame_ready -> register              1.017     0.414     +0.604    +0.368    +0.236  FLAG
   slow  setup reg_req -> register                 19.441    19.167     +0.274    +0.144    +0.130  FLAG
   slow  setup reg_addr[15] -> register            21.262    21.078     +0.183    +0.144    +0.039  FLAG
   slow  setup reg_wdata[9] -> register            21.312    21.126     +0.185    +0.144    +0.041  FLAG
   slow  setup reg_we -> register                  21.384    21.206     +0.178    +0.144    +0.034  FLAG
   slow  setup adc3_valid -> register              93.247    91.915     +1.332    +0.890    +0.442  FLAG
   slow  setup register -> frame_data[3]            1.851     2.140     -0.289    -0.368    +0.079  FLAG
   slow  setup register -> afe_drive_sel[2]         1.873     2.160     -0.287    -0.368    +0.081  FLAG
   slow  setup register -> afe_beacon               1.874     2.162     -0.288    -0.368    +0.080  FLAG
   slow  setup register -> pen_data[63]             2.012     2.308     -0.296    -0.368    +0.072  FLAG
   slow  setup register -> frame_valid              2.019     2.308     -0.289    -0.368    +0.079  FLAG
   slow  setup register -> afe_slot_strobe          2.068     2.353     -0.286    -0.368    +0.082  FLAG
   fast  hold  frame_ready -> register              0.246     0.171     +0.075    -0.012    +0.087  FLAG
   fast  hold  reg_wdata[31] -> register            0.363     0.359     +0.004    -0.026    +0.030
   fast  hold  reg_addr[6] -> register              0.370     0.366     +0.004    -0.026    +0.030
   fast  hold  reg_we -> register                   0.371     0.367     +0.004    -0.026    +0.030
   fast  hold  reg_req -> register                  0.422     0.415     +0.007    -0.026    +0.033
   fast  hold  adc2_data[38] -> register            0.772     0.980     -0.208    -0.307    +0.099  FLAG
   fast  hold  register -> frame_data[17]           0.202     0.201     +0.000    +0.012    -0.012
   fast  hold  register -> reg_rdata[8]             0.210     0.193     +0.016    +0.026    -0.010
   fast  hold  register -> pen_valid                0.211     0.210     +0.001    +0.012    -0.011
   fast  hold  register -> pen_data[27]             0.229     0.226     +0.003    +0.012    -0.009
   fast  hold  register -> frame_valid              0.362     0.360     +0.002    +0.012    -0.010
   fast  hold  register -> reg_ack                  0.433     0.417     +0.016    +0.026    -0.010

14 of the 24 arcs differ by more than 50 ps. Every setup arc does, and
most of the difference comes from the reference of the port budgets. In
the flat run, ``at_mean_arrival`` picks the register nearest the mean over
every register of the block, the slices' included. For core_clk that is an
accumulator register in slice 2, reached at 3.156 ns late and 2.856 ns
early at the slow corner. The view's clock tree paths run from 2.471 to
3.106 ns, so the black box counts from 2.789 ns. For adc_clk the flat
reference is a FIFO register in slice 0 (1.733 ns late), while the view's
clock tree paths for adc_clk run from 0.796 to 0.891 ns only. The same
budgets therefore start from different points in the two analyses. When
the top is timed alone in OpenROAD, they count from one of the top's own
registers, because the slices are macros there.

The rest is small on the output arcs (+0.07 to +0.08 ns at setup, about
-0.01 ns at hold) and larger on the input arcs into long internal paths
(+0.236 ns for frame_ready, +0.442 ns for adc3_valid at setup). The black
box is optimistic there. ``write_timing_model`` sets the derates aside
while it characterizes the block, so the view's setup and hold arcs hold no
on-chip variation for the data path and the capturing clock inside the top.
In the black box the SDC's derates act on the clock-to-output arcs, not on
the setup and hold arcs. For frame_ready, 5% of its internal data path
(3.03 ns) and of its capture clock (2.88 ns) would be 0.30 ns, against
a rest of 0.236 ns. The other arcs were not traced.

``make handoff-check-fault`` fails as it must, in 57 s. The slow Liberty
read for the fast corner fails ``liberty_corner`` (1.08 V and 125 C against
the fast cells' 1.32 V and -40 C). The abstract without its pins fails
``lef``, ``lef_supplies``, ``lef_antenna`` and ``view_pins``, and a
Liberty that is not there fails ``input``. The top's abstract with Metal5
obstructed over the whole outline fails ``corridors`` (1,182 of 1,182
obstructed), ``obstruction`` and ``keepout``. The project's slice SDC handed
off as it is fails ``sdc_header`` and ``sdc_standalone``, and the slice's
hand-off SDC without its reference pins fails ``sdc_slack`` (hold -1.3474
against 0.2149 ns).

On-chip variation in the timing views
-------------------------------------

The hand-off views of release 1.2 (route-7 and top-route-8, written by
``make handoff`` of the clean-checkout sign-off run) carry no on-chip
variation. ``write_timing_model`` moves the SDC's derates aside while it
characterizes the block, so each setup and hold arc of the view is the
difference of a data path and a clock path at the plain delays. The check
of that run reads the top's black box 0.236 ns of setup better than flat
timing on ``frame_ready`` after the budget reference, 0.430 ns on
``adc3_valid`` and 0.07 to 0.08 ns on every output, and 0.086 ns of hold
better on ``frame_ready``. A flag did not fail the check.

Each corner now has a late view for the longest paths and an early view for
the shortest, at both levels. The session writes the corner's cell and net
delays with ``write_sdf``, takes 0.95 of the shortest and 1.05 of the
longest delay of every arc, as the functional SDC's ``set_timing_derate``
lines give them, and reads them back before ``write_timing_model``. A setup
arc then holds the late data path against the early capture clock, and a
hold arc the reverse. The timing model writes each output from its latest
arrival only, so the early view takes its output arcs from a second model
with every delay at 0.95. The black box reads the late view with
``read_liberty -max`` and the early view with ``-min`` and sets the derates
of the block's own arcs to 1.0, as the integration notes tell the
integrator.

With the derates alone, four smaller errors remained, each of a few ps to
0.07 ns. They are closed as follows.

- The old views were written without driving cells, so each clock tree
  started from an ideal edge at its port, 0.07 ns earlier than flat timing
  at ``core_clk``. The inputs now keep the SDC's ``sg13g2_buf_4``, and the
  delay of that cell into the pin's own capacitance, which the integrator's
  tool adds in front of the view, is taken off the wires from the inputs. It is
  found by timing each input net as a lumped load (``sta::set_pi_model``)
  and reading the parasitics again.
- The timing model adds an output's load through its driver's table alone
  and leaves out the route's resistance, 3 ps at ``afe_drive_sel[2]``. Each
  output's table is now matched to its routed net at the SDC's 20 fF.
- ``read_sdf`` gives a hold check its longest value, 3 ps on the register
  port's hold arcs. The timing checks are no longer read back, so each
  takes its value from the slews as in flat timing.
- The slice's views were timed at the slews of the slice SDC's
  ``sg13g2_buf_4``, while the top gives up to 0.52 ns at the ADC pins and
  1.63 ns at ``rb_addr``. ``adc3_valid`` read 0.046 ns optimistic through
  slice 3. The slice's views are now timed at the slews that top-route-8
  gives at the slice's pins, the slowest of the four instances for the late
  view and the fastest for the early one, taken in a session of the top a
  corner that reads the slice's flow views.

Each pin also carries the limits of its port cells, from
``flow/common/boundary_limits.tcl`` called on the late model before the
views are derived from it.

.. code-block:: text

   handoff:   Views: slews at 120 inputs of tfe_slice (u_slice0, u_slice1, u_slice2, u_slice3) written to slews_slow.txt, the slowest 1.890 ns rising at u_slice0/scan_in[5]
   handoff:   Views: 134 outputs timed at the constraints' load and without it, the largest growth 0.058 ns at frame_data[2] rise
   handoff:   Views: 327 wires from 298 inputs less the driving cells' delays into the pins, the largest 0.444 ns rising at scan_in[31]
   handoff:   Views: 64292 arcs annotated from tfe_top_slow_ocv.sdf, cells early 0.95 and late 1.05, nets early 0.95 and late 1.05, tfe_slice from its early and late views
   handoff:   Views: boundary limits on 182 outputs (max_capacitance 0.3000 to 2.4000 pF) and 298 inputs (max_transition 2.5074 to 2.5074 ns)
   handoff:   Views: wrote tfe_top_slow_late.lib and tfe_top_slow_early.lib from 6_final.odb and tfe_top_slow.spef, 177 output arcs early in the early view, supply pins VSS, VDD
   handoff-check: Constraints: derates of 1.0 on the cell arcs of u_top, late view tfe_top_slow_late.lib for the longest paths, early view tfe_top_slow_early.lib for the shortest
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat after the budget reference, the closest setup register -> afe_slot_strobe at +0.000 ns
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat after the budget reference, the closest hold frame_ready -> register at +0.000 ns

``make handoff-check`` now fails when the rest of any compared arc, the
black box's slack less the flat slack less the budget reference, is 1 ps or
more at the check's 1 ps rounding. It prints ``FAIL optimism`` with the
arc, both slacks and the rest. The table gives the rest in ns on the
release 1.2 databases (route-7 and top-route-8): in the release 1.2
hand-off, in the new views written without the derates (the fault below),
and in the new views. A positive rest is optimistic.

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.2 hand-off
     - Without derates
     - After
     - After, black box and flat slack (ns)
   * - slow setup ``frame_ready`` -> register
     - +0.236
     - +0.290
     - -0.000
     - 0.639, 0.412
   * - slow setup ``reg_req`` -> register
     - +0.100
     - +0.129
     - +0.000
     - 19.985, 19.893
   * - slow setup ``reg_addr``, ``reg_wdata``, ``reg_we`` -> register
     - +0.035 to +0.038
     - +0.069 to +0.070
     - +0.000
     - 21.243 to 21.268, 21.151 to 21.176
   * - slow setup ``adc3_valid`` -> register
     - +0.430
     - +0.148
     - -0.064
     - 92.850, 92.078
   * - slow setup register -> the six worst outputs
     - +0.071 to +0.082
     - +0.202 to +0.282
     - +0.000
     - 1.870 to 2.209, 2.097 to 2.436
   * - fast hold ``frame_ready`` -> register
     - +0.086
     - +0.081
     - +0.000
     - 0.181, 0.150
   * - fast hold ``reg_*`` -> register
     - +0.030 to +0.033
     - +0.026 to +0.029
     - -0.000
     - 0.342 to 0.395, 0.358 to 0.410
   * - fast hold ``adc1_data`` -> register
     - +0.085
     - +0.011
     - -0.036
     - 0.587, 0.921
   * - fast hold register -> the six worst outputs
     - -0.012 to -0.009
     - +0.022 to +0.085
     - -0.000 to +0.000
     - 0.146 to 0.425, 0.177 to 0.410

Every arc of the top's own logic now agrees with flat timing within half a
ps after the budget reference. The two ADC arcs, which pass through a
slice, read pessimistic because the slice's views take the slowest and the
fastest slew of the four slices. The difference column of the check's
table still exceeds 50 ps on 13 arcs, all of it from the budget reference
(``at_mean_arrival`` picks a register of slice 3 for ``core_clk`` in flat
timing). The release 1.3 figures will be added from its run.

``make handoff-check-fault`` keeps its faults and adds one. The top's views
written without the derates, which each session leaves in its results as
``tfe_top_<corner>_nominal.lib``, are read as both views. The flat sessions
fail ``optimism`` at both corners on all 24 arcs, by up to 0.290 ns of setup
(``frame_ready``) and 0.085 ns of hold (``frame_valid``), so the fault is
caught. Every other fault is caught as before, and the slow late view read
for the fast corner fails ``liberty_corner``.

``make handoff`` took 9 min 9 s, against about 5 min before, with three
sessions of the top for the slews at the slice's pins (20 to 26 s each) and
views sessions of 40 to 59 s. ``make handoff-check`` took 2 min 25 s and
``make handoff-check-fault`` 2 min 15 s.

Guard band
----------

In the first clean run of release 1.3 (top-route-10, with the fix of commit
890c2e6 that lets the check load the spare cells), the check failed one arc
by 1 ps:

.. code-block:: text

   handoff-check: FAIL optimism: fast hold register -> reg_ack: black box 0.439 ns against flat 0.425 ns, 0.001 ns more optimistic than flat after the budget reference (+0.014 ns)

One ps lies within the interpolation of the views' tables, which are
written at 0.01 ps. Each view now carries a guard band of 5 ps toward its
pessimistic side: later outputs and setup constraints 5 ps larger in the
late view, earlier outputs and hold constraints 5 ps larger in the early
view. The clock tree paths keep their values. ``make handoff
handoff-check`` on the databases of top-route-10 then passed:

.. code-block:: text

   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat after the budget reference, the closest setup register -> pen_valid at -0.005 ns
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat after the budget reference, the closest hold register -> reg_ack at -0.004 ns

Release 1.3
-----------

In the clean-checkout ``make signoff`` at 7a79c74 (route-9, top-route-12)
the check passed before the guard band, with the closest arcs at +0.000 ns.
Run again on the same databases at 026d016, with the guard band:

.. code-block:: text

   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat after the budget reference, the closest hold register -> pen_data[58] at -0.005 ns
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat after the budget reference, the closest setup frame_ready -> register at -0.005 ns
   PASS handoff-check: the views were read and timed at both corners, no compared arc of the black box is more optimistic than flat, the abstracts match their routed databases, and the hand-off SDCs stand alone

The budget reference now moves one arc far. At the fast corner the black box
gives ``frame_ready`` a hold slack of -0.249 ns against flat timing's
+0.181 ns, and the budget reference accounts for -0.425 ns of the
difference. The hand-off SDC keeps the reference registers that the
project's SDC picks at the slow corner, which at the fast corner put this
input's hold budget 0.425 ns away from the project's. Why it moved so far
from release 1.2 (black box +0.181 ns, flat +0.150 ns there) was not traced.
An integrator who reads the hand-off SDC at the fast corner sees
that hold miss at the block's ``frame_ready`` pin, which the project's own
constraints do not have. This was found in the release run and is not
mended.

Not checked
-----------

- Only the functional mode is timed. The hand-off has no Liberty of the
  shift mode, only its SDC.
- The typical corner's Liberty and SPEF are written but not timed, and
  setup at the fast corner and hold at the slow corner are reported only as
  worst values, not compared arc by arc.
- The reset inputs (``set_max_delay -ignore_clock_latency``) and the scan
  ports (false paths in the functional mode) are not compared.
- A flag does not fail the check. The check fails on a missing file, a
  view that can't be read or doesn't match its abstract, a session without
  its verdict, an empty report, or an arc whose rest is optimistic by 1 ps
  or more.
- Only the worst bit of the six worst port groups in each direction is
  compared at each corner, 24 arcs in all. The other ports are timed in
  the black box but not compared with flat timing.
- The slice's views are read only by the top's hand-off sessions, not as a
  black box of their own. They are timed at the slews that top-route-8
  gives at the slice's pins, so they hold for the slice in this top only,
  and a hierarchical analysis with them was not compared with flat timing.
- The boundary limits on the pins are written but not checked by
  ``make handoff-check``.
- The views were written and checked on the release 1.2 databases only.
- The corridors keep the Metal5 minimum spacing of 0.21 um. The
  obstruction between two corridors is 1.06 um high, so a router that
  applies the 0.24 um wide-metal spacing to the obstruction itself would
  not place a minimum-width wire on the track. The LEF gives no
  ``DESIGNRULEWIDTH``, and no chip-level route through a corridor was tried.
- The hand-off SDCs keep the reference registers of the slow corner. The
  fast corner's differences in the table above are reported, not judged.
- The abstracts are compared with the routed databases, not with the GDS.
  The LEF's pin geometry is not compared with the GDS either, and the LEF
  has no ``ANTENNAPARTIALMETALAREA``. Its gate and diffusion areas are the sums
  over the cell pins on each port's net, taken from the cell LEFs and the
  slice's hand-off LEF.

Release 1.4: per-corner constraints and clock tree paths
--------------------------------------------------------

Two faults of release 1.3's hand-off were traced on top-route-12's
databases in a scratch build, with the hand-off of commit 99983c3.

The fast views gave ``core_clk`` a largest rising clock tree path of
0.719 ns below the smallest of 1.108 ns. Each view's session loads one
corner, its SPEF and the functional SDC, so the session was not at fault.
OpenSTA's ``write_timing_model`` picks the latest sink by its latency with
the slice's own tree, but writes only the path up to that sink's pin. At the
fast corner the latest rising sink lies in a slice (about 0.72 ns to the
slice's pin and 0.81 ns inside it), so the view held the arrival at the
slice pin. At the slow and typical corners the latest sink is a top register,
and those views were right. ``adc_clk``, whose sinks all lie in the slices,
was short at every corner. The hand-off now writes each clock tree path
again from the clock latency report with the slices' trees included.

.. list-table::
   :header-rows: 1

   * - Rising clock tree path
     - Release 1.3
     - After the fix
   * - fast ``core_clk``
     - 1.108 to 0.719 ns, largest below smallest
     - 1.108 to 1.526 ns
   * - fast ``adc_clk``
     - 0.362 to 0.464 ns
     - 0.601 to 0.784 ns
   * - slow ``adc_clk``
     - 0.809 to 0.993 ns
     - 1.350 to 1.668 ns

The hand-off SDC of release 1.3 named the slow corner's reference
registers, and the check shifted every budget by the midpoint of the view's
clock tree paths. The fast corner's -0.249 ns on ``frame_ready`` came mostly
from that shift, taken from the wrong paths above; the slow corner's
reference register arrives within 1 ps of the fast corner's own choice. Each
corner now has its own SDC of each mode (``tfe_top_fast.func.sdc`` and so
on), written in a session of that corner. Every port budget counts from the
clock edge at the block's pin, with the arrival at that corner's reference
register added to an input delay and taken off an output delay, so no
constraint names a pin inside the block. On the routed netlist every
port's slack equals the project's constraints' within 0.1 ps, at every
corner and mode of both levels. ``make handoff-check`` reads those SDCs as
they are and times the flat block under the same SDC.

.. code-block:: text

   handoff-check: PASS clock_tree: fast core_clk, black box 1.155 to 1.577 ns rising, flat 1.155 to 1.568 ns, 0.009 ns apart at most against 0.050 ns
   handoff-check: fast  hold  frame_ready -> register              0.179     0.184     -0.005
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat, the closest hold frame_ready -> register at -0.005 ns

The check gained two items. ``clock_tree_order`` fails a view whose largest
clock tree path lies below its smallest; release 1.3's fast views fail it.
``clock_tree`` fails when the earliest or latest clock arrival, read
through the black box, lies more than 0.05 ns from flat timing, the hold
uncertainty that the budgets leave for the clock at the far side of a port.
``make handoff-check-fault`` plants a fast late view with its latest
``core_clk`` path 0.1 ns below its earliest, and views with that path
0.1 ns early, and fails on each.

In the clean-checkout ``make signoff`` at 13260bc both hand-off checks
failed on six fast output hold arcs (``frame_data[21]`` 0.198 ns in the
black box against 0.173 ns flat), because ``scripts/flat_timing.tcl`` read
the parasitics once, before the hand-off SDC set the port loads. With the
second reading back (d339cbe), the second ``make signoff`` at d68324a in
the same checkout passed both, on release 1.3's top (top-route-14) and on
the ECO's (top-eco-3), with the same lines:

.. code-block:: text

   handoff-check: PASS clock_tree: fast core_clk, black box 1.155 to 1.577 ns rising, flat 1.155 to 1.568 ns, 0.009 ns apart at most against 0.050 ns
   handoff-check: fast  hold  frame_ready -> register              0.179     0.184     -0.005
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat, the closest hold frame_ready -> register at -0.005 ns
   handoff-check: slow  setup frame_ready -> register              0.413     0.418     -0.005
   handoff-check: PASS optimism: 12 arcs, none more optimistic than flat, the closest setup frame_ready -> register at -0.005 ns
