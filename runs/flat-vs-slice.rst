Flat timing against the slice timed alone
=========================================

The flat timing of ``tfe_top`` with its four slices (``make flat-timing``,
route-4 slice and top-route-3 top) read a setup WNS of +0.052 ns in func mode
at the slow corner. The worst path was the same in every slice, from
``group_select[3]`` to ``u_magnitude.coarse_q[3][3]``. The slice's routed
timing and its sign-off run read +0.410 ns on that path. This record traces
the 0.358 ns between the two analyses.

Method
------

The path was reported with ``report_checks -path_delay max -format
full_clock_expanded -fields {slew cap input_pins}`` in separate OpenSTA
sessions on the current routed netlists and extracted SPEF:

* the flat session of ``scripts/flat_timing.tcl``, for ``u_slice0`` to
  ``u_slice3``
* the slice alone with the platform's cell views, which the flow and the
  sign-off read (``$FLOW_HOME/platforms/ihp-sg13g2/lib``)
* the slice alone with the kit's cell views (``libs.ref/sg13g2_stdcell``),
  which the flat script read

Every session had CRPR on (``sta::crpr_enabled`` 1, mode ``same_pin``). The
derates (0.95 and 1.05 on cells and nets) and the uncertainty (0.26 ns) come
from the same SDC lines in both levels' constraints. The SRAM views are the
same kit files, and ``report_parasitic_annotation`` found no unannotated
driver in any session.

Cause
-----

The terms of the path, in ns (``u_slice0`` for the flat sessions; the other
three slices give the same slack to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Term
     - Alone, platform cells
     - Alone, kit cells
     - Flat, kit cells (before)
     - Flat, platform cells (after)
   * - Launch clock latency
     - 1.7777
     - 1.7972
     - 3.1107
     - 3.0809
   * - Data path, CLK to D
     - 7.3957
     - 7.7291
     - 7.7290
     - 7.3957
   * - Capture clock latency
     - 1.5777
     - 1.5589
     - 2.7237
     - 2.7568
   * - CRPR credit
     - 0.0721
     - 0.0862
     - 0.2348
     - 0.1962
   * - Uncertainty
     - 0.2600
     - 0.2600
     - 0.2600
     - 0.2600
   * - Setup time
     - 0.5015
     - 0.5022
     - 0.5022
     - 0.5015
   * - Slack
     - 0.4099
     - 0.0516
     - 0.0516
     - 0.4099

Of the 0.358 ns, the data path holds 0.333 ns, the clock (launch latency less
capture latency less CRPR credit) 0.024 ns and the setup time 0.001 ns. The
slice timed alone with the kit's cells loses exactly the same, so the whole
difference comes from the Liberty view and none from the flat analysis.

The top's part of the tree costs nothing on this path. Launch and capture
share the tree from ``core_clk`` down to ``clkbuf_0_core_clk_regs`` inside
the slice, and the flat CRPR credit grows by 0.124 ns to cover the extra
early and late spread on that shared part. The clock pin's input slew (0.064
ns flat from the top's buffer, 0.167 ns alone from the ``sg13g2_buf_4``
driving cell) also lies on the shared part. With the same cells, launch less
capture less CRPR is 0.1279 ns both flat and alone.

``scripts/flat_timing.tcl`` read the standard cells from the kit's
``libs.ref`` (revision 0.1.4), while the flow and the sign-off read the
platform's copy (revision 0.1.3). The delay tables and nominal pin
capacitances of the two agree to the fifth digit. Revision 0.1.4 also gives
``rise_capacitance_range`` and ``fall_capacitance_range`` with a real spread
(``sg13g2_nor2_1`` pin A falls from 2.48 to 3.21 fF about a nominal 2.83 fF),
where 0.1.3 gives each range as the nominal value twice. OpenSTA loads a late
path with the upper end and an early path with the lower one, so every net on
the data path carries a few percent more load:

.. code-block:: text

   alone, platform cells
      0.1147    0.3699    0.3870    2.4986 ^ fanout5609/X (sg13g2_buf_2)
      0.0571    0.1891    0.2730    7.5013 ^ place4097/X (sg13g2_buf_2)
                0.6069    0.0044    9.1734 ^ u_magnitude.coarse_q[3][3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          0.0721   10.0848   clock reconvergence pessimism
                                    0.4099   slack (MET)

   flat, kit cells (before)
      0.1186    0.3822    0.3968    3.8436 ^ u_slice0/fanout5609/X (sg13g2_buf_2)
      0.0624    0.2056    0.2899    9.0904 ^ u_slice0/place4097/X (sg13g2_buf_2)
                0.6106    0.0044   10.8397 ^ u_slice0/u_magnitude.coarse_q[3][3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          0.2348   11.3936   clock reconvergence pessimism
                                    0.0516   slack (MET)

   flat, platform cells (after)
      0.1147    0.3699    0.3870    3.8018 ^ u_slice0/fanout5609/X (sg13g2_buf_2)
      0.0571    0.1891    0.2730    8.8044 ^ u_slice0/place4097/X (sg13g2_buf_2)
                0.6069    0.0044   10.4766 ^ u_slice0/u_magnitude.coarse_q[3][3]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          0.1962   11.3880   clock reconvergence pessimism
                                    0.4099   slack (MET)

Fix
---

``scripts/flat_timing.tcl`` now reads the standard cells from
``$FLOW_HOME/platforms/ihp-sg13g2/lib``, as the flow and the sign-off do, and
fails its input check when ``FLOW_HOME`` is not set. The SRAM views are
unchanged. The clock table of each session now also gives the late arrival
at each slice's clock pin, taken at the cells the pin drives, and the spread
over the four pins. Insertion and spread over all sinks were already reported
at both corners, with insertion judged at the slow corner only.

Results
-------

``make flat-timing`` before the fix (as recorded for top-route-3) and after
it, written to a scratch folder, figures in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
     - Insertion before
     - Insertion after
     - Spread before
     - Spread after
   * - func, slow
     - 0.052
     - 0.160
     - 0.171
     - 0.216
     - 3.497
     - 3.470
     - 0.663
     - 0.666
   * - func, fast
     - 2.722
     - 2.796
     - 0.018
     - 0.050
     - 1.568
     - 1.550
     - 0.295
     - 0.296
   * - shift, slow
     - 1.393
     - 1.426
     - 0.171
     - 0.216
     - 3.497
     - 3.470
     - 0.663
     - 0.666
   * - shift, fast
     - 5.544
     - 5.560
     - 0.018
     - 0.050
     - 1.568
     - 1.550
     - 0.295
     - 0.296

After the fix the flat figures meet each level's own. The worst flat setup
path is the top's ``u_frame_writer/captured[127]`` at +0.160 ns (the top's
routed timing reads +0.160 ns), the slices' paths read +0.410 ns, and the
worst hold is +0.050 ns at a slice SRAM data pin (+0.048 ns in the slice
alone). The paths across the slice edges gained 0.04 to 0.08 ns of slack.

Late arrival of ``core_clk`` after the fix, func mode, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice clock pins
     - Spread over the pins
     - Top registers
     - Slice registers
     - Insertion
     - Spread over all sinks
   * - slow
     - 1.492 to 1.626
     - 0.134
     - 2.804 to 3.470
     - 2.975 to 3.352
     - 3.470
     - 0.666
   * - fast
     - 0.675 to 0.732
     - 0.057
     - 1.253 to 1.550
     - 1.344 to 1.500
     - 1.550
     - 0.296

At the slow corner the pins of slices 0 to 3 see 1.492, 1.565, 1.626 and
1.531 ns. The latest sink is the clock pin of the ``u_delta3`` SRAM. The
spread is that of late arrivals over every sink, not a skew between launch
and capture pairs.

``make flat-timing-fault`` still fails as it must. The session without
slice 3's SPEF fails its annotation check (26,553 unannotated and 249
partially annotated drivers), and the session with a 1.0 ns limit fails its
insertion check (3.470 ns).

Open points
-----------

* Which revision of the cell views is right was not settled. If the ranges
  of revision 0.1.4 hold, the slice's own margin on this path is +0.052 ns,
  and neither the flow nor the sign-off, which both read 0.1.3, would show
  it.
* The flat results in the build tree, and the figures quoted from them for
  top-route-3 (setup +0.052 ns, hold +0.018 ns, spread 0.663 ns), were not
  rewritten. ``make flat-timing`` must be run again there.
* The development targets (``make flat-timing-dev``) were not run with the
  change. The path was compared term by term in func mode at the slow corner
  only.
