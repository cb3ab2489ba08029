Bench of the release 1.4 change on the released RTL
===================================================

The tests of ``CONTROL.pen_detected_only`` are in ``eco/tb.patch``, with the
reference model's cases in ``eco/model.patch``. They run as one bench run,
``+test=writes_running+pen_detected_only``, which runs ``writes_running``
exactly as released and then five new tests in sequence, since the sign-off
command takes at most 12 bench runs and the released bench has 12. The
case files are generated in the copy by the changed model, and the released
cases come out byte for byte as committed.

.. list-table::
   :header-rows: 1

   * - Test
     - What it drives and checks
   * - ``pen_control``
     - Reset value 0, writes and read-backs of 1 and 0, bits 31 to 3
       ignored, the field kept through ``reg_rst_n`` and ``adc_rst_n`` and
       cleared by ``core_rst_n``, ``run`` and ``recalibrate`` beside it
   * - ``pen_gate``
     - Pens above and below ``PEN_THRESHOLD`` with the field at 0 and at 1,
       a peak equal to the threshold dropped and one just above kept
   * - ``pen_switch``
     - The field changed between listen slots in a frame and across frames
   * - ``pen_race``
     - 80 ``CONTROL`` writes swept over reports in flight, setting and
       clearing; a report after ``reg_ack`` takes the new value, one before
       ``reg_req`` the old, and one between is given whole or not at all
   * - ``pen_stream``
     - The released faults case with the field at 1 and then at 0: the same
       frames, ``FRAME_COUNT``, ``DROP_COUNT``, ``SLOT_COUNT`` and
       ``STATUS``

``make bench-eco-fault`` runs the changed bench and model on the released
RTL and must fail; ``make bench-eco-released``, which CI runs, also requires
that only the new run fails. A run on the tree of commit 13260bc (37 s):

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 33 s
           fail run/test=writes_running+pen_detected_only,...: BENCH FAIL (93 errors)
   [808538371] test writes_running finished with 0 errors, 0 in the run so far
   [819955000] %Error: pen_detected_only written 1: register 0001 reads 00000000, expected 00000004 under mask ffffffff
   [1003581000] %Error: pen report 0001020906fb08d7 for frame 1 entry 2, which pen_detected_only drops (detected 0)
   [1028035000] %Error: 12 pen reports given and 0 dropped, the model gives 7 and drops 5
   [1392172399] race: setting reached the report in flight 0 times and not 40 times, clearing 40 and 0 times
   [2528195889] test pen_stream finished with 8 errors, 93 in the run so far

Each new test fails there: ``pen_control`` 9 errors, ``pen_gate`` 10,
``pen_switch`` 13, ``pen_race`` 53 and ``pen_stream`` 8.

On the changed RTL (``make bench-eco``, 71 s) all 17 runs pass, with 99.49%
of lines and 98.47% of branches covered and the workload's figures as
released (57 drain cycles at 10 channels, pen latency 18 cycles). A mutant
run of the changed design caught 28 of 30 mutants (93.3%) and 17 of 20 in
control logic (85%); the survivors are in released logic, and none was
drawn in the new lines. Eight faults planted in the new logic by hand (the
field ignored or inverted, gating without ``detected``, ``report_valid``
ungated, the report register loaded without ``pen_valid``, the reset lost,
the wrong write bit, the read-back bit stuck) were each caught.

Not covered: the ports show neither the cycle in which a write lands nor
the report's last stage, so ``pen_race`` checks the interface's three
regions and that one offset splits all trials, but not which offset that
is. The field taken one cycle late in a planted fault moved the split from 5
to 6 cycles before ``pen_valid`` and passed. Each race trial stretches one
low phase of ``reg_clk`` by 25.75 ns, because ``adc_clk`` is nearly four
``reg_clk`` periods and the writes would otherwise never land between 4 and
9 cycles before a report.
