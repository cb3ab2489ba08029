Hand-off views of the top against flat timing
=============================================

``make handoff`` writes the hand-off views of both levels into
``build/handoff`` from the routed databases of top-route-3 (top
``6_final.odb`` of 17:06 UTC, slice ``6_final.odb`` of 14:28 UTC). The run
used commit 9d104ed, and other work was still uncommitted in the tree. It
took 2 min 37 s, with eight OpenROAD sessions of 13 to 24 s each. The
top's Liberty is written on the slice's hand-off Liberty, so both levels
hand off the same slice. The timing model writes the supply ports as signal
inputs, so the hand-off declares them as supply pins (``pg_pin``, with a
``voltage_map`` at the corner's voltage), as the abstract has them. The
flow writes no typical SPEF for the top, so the
hand-off extracts it (``tfe_top_typ.spef``) with the flow's extraction
script. The slice's ``5_route.odb`` is newer than its ``6_final.odb``, so
the slice's final stage has not run on its latest route. The hand-off takes
``6_final.odb``, the database the top was built on.

``make handoff-check`` then reads the top's hand-off LEF and Liberty in a
session of its own for each corner. The top is one instance in a netlist
with the top's port names, and the top's functional SDC is read on it. The
port budgets count from the mean clock arrival at the registers, which the
view holds inside its arcs. Each budget is therefore shifted by its clock's
insertion, taken as the midpoint of the view's ``min_clock_tree_path`` and
``max_clock_tree_path``. Inputs arrive that much later and outputs are due
that much earlier. The flat side loads both levels' final netlists and
extracted SPEF as ``scripts/flat_timing.tcl`` does, and stops before its
own judgement. The check took 57 s, with the two black-box sessions at
about 1 s each and the two flat sessions side by side at 55 s each.

View checks, slow corner (the fast corner gives the same lines at 1.32 V
and -40 C):

.. code-block:: text

   PASS liberty_corner: library tfe_top_slow at 1.08 V and 125.0 C, the slow cells are at 1.08 V and 125 C
   PASS lef: tfe_top is BLOCK of 4368.96 x 1984.50 um with 480 signal pins
   PASS lef_supplies: supply pins VSS GROUND, VDD POWER
   PASS lef_antenna: 298 pins with a gate area, 209 with a diffusion area
   PASS view_pins: 482 Liberty pins against 482 LEF pins, supplies included, 0 differ
   PASS sdc: tfe_top.func.sdc, 184 budgets shifted by their clock's insertion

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

``make handoff-check-fault`` fails as it must. The slow Liberty read for
the fast corner fails ``liberty_corner`` (1.08 V and 125 C against the
fast cells' 1.32 V and -40 C). The abstract without its pins fails
``lef``, ``lef_supplies``, ``lef_antenna`` and ``view_pins``, and a
Liberty that is not there fails ``input``.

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
  its verdict, or an empty report.
- The slice's views are read only by the top's hand-off sessions, not as a
  black box of their own.
- The LEF's pin geometry is not compared with the GDS, and the LEF has no
  ``ANTENNAPARTIALMETALAREA``. Its gate and diffusion areas are the sums
  over the cell pins on each port's net, taken from the cell LEFs and the
  slice's hand-off LEF.
