Sign-off from a clean checkout
==============================

``make signoff`` (``scripts/signoff.sh``) builds both levels from a fresh
clone with an empty ``build/``, runs the sign-off command on each level with
``--record``, and runs the project's own checks and each of them on a bad
input. The slice's checks and sign-off run beside the top's flow, and the own
checks beside the top's sign-off run. From the third run on, each clone stood
beside a link to the locked limits, so that the lock check could compare
them.

First clean run: 90e5124
------------------------

Runs route-5 and top-route-4, 5,387 s in all::

   signoff: slice-views passed as it must, in 1529 s
   signoff: signoff-slice passed as it must, in 925 s
   signoff: top-checks passed as it must, in 1427 s
   signoff: antenna-strict FAILED: it failed where it must pass
   signoff: signoff-top FAILED: it failed where it must pass
   signoff: failed: antenna-strict signoff-top

   SIGNOFF PASS tfe_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL tfe_top (not signed off): 27 passed; failed: routing, lvs; not applicable: lock, frozen, rebuilt, faults, record

The top's routing and LVS checks found one Metal4 short between two clock
trunks, ``clknet_5_26_1_core_clk_regs`` and ``u_regs/g_entry[14].entry_clk``
at (1840.80, 1775.13 to 1777.44) um. Both had fixed wires from different
passes of the trunk routing, and in the later pass the router had not seen
the earlier trunk's wire, because that trunk's guides had been set aside
with the other nets'. The trunks routed in earlier passes now keep their
guides (commit 1a80169). The stricter antenna deck found three nets over the
ratio, which led to the margin of the antenna repair after detailed routing
(commit e7c39da, ``runs/antenna-strict.rst``). The slice's run found the lock
check not applicable, because its clone had no link to the locked limits yet.

A second clean run at 1a80169 was stopped in the slice's flow once the
antenna margin was added.

Third clean run: e7c39da
------------------------

Runs route-6 and top-route-5, stopped during the top's sign-off run::

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL antenna-strict: 22 of 32 markers over a ratio of 220 in 6_final.gds (31 rules read)

With its clone now beside the link to the locked limits, the slice's run
judged the lock as well. The top's trunks still held the same Metal4 short
right after the trunk routing, so keeping the guides had not been the cure,
and the antenna margin left the three nets as they were
(``runs/antenna-strict.rst``). The run was stopped, and later passes of the
trunk routing now block the wires of the trunks routed before
(``runs/trunk-layers.rst``).

Fourth clean run: bd7bdb7
-------------------------

Runs route-7 and top-route-6, 5,975 s in all::

   signoff: slice-views passed as it must, in 1744 s
   signoff: signoff-slice passed as it must, in 1055 s
   signoff: top-checks passed as it must, in 1689 s
   signoff: flat-timing passed as it must, in 333 s
   signoff: antenna-strict passed as it must, in 609 s
   signoff: scan-shift-sim-final passed as it must, in 80 s
   signoff: reset-sim-final passed as it must, in 50 s
   signoff: handoff-check passed as it must, in 143 s
   signoff: antenna-strict-fault failed as it must, in 642 s
   signoff: ir-total passed as it must, in 0 s
   signoff: took 5975 s
   signoff: failed: signoff-top

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL tfe_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output434/X 304.8 fF (at most 300)

Every own check passed and every fault target failed as it must. The top's
trunks had no short this time, its DRC and LVS passed, and the stricter
antenna deck passed (``runs/antenna-strict.rst``). The one miss is the port
buffer of ``scan_out[1]`` (``output434``, ``sg13g2_buf_1``), whose load the
sign-off's extraction reads at 304.8 fF against 300 fF, in both modes. The
ECO's capacitance repair reads it just under the limit in its own extraction
and so leaves it. It stood in ``signoff/pending`` until the run at 6636dac.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-7
     - Top top-route-6
   * - Setup WNS, slow (sign-off)
     - +0.415 ns
     - +0.213 ns
   * - Hold WNS, fast (sign-off)
     - +0.030 ns
     - +0.091 ns
   * - Standard cells
     - 26,638
     - 15,331
   * - Utilization
     - 60.1%
     - 58.6%
   * - Power, typical, sustained workload
     - 15.36 mW
     - 75.8 mW with the four slices
   * - Static IR drop, worst rail
     - 0.063%
     - 0.284%, 0.343% with the slice's added
   * - DRC, LVS
     - pass
     - pass

ECO fix on the routed database: bf03558
---------------------------------------

The routed ECO now gives every output port's smallest buffer
(``sg13g2_buf_1``) the next size up. A 10% margin on the ECO's capacitance
repair was tried first and left the pin at 304.8 fF. The ECO stage, the final
stage and the top's whole sign-off run were run again on top-route-6's
routed database (``5_route_pre_eco.odb``), in a copy of the checkout, with
the slice's sign-off run of route-7 for the levels check (run top-route-7)::

   ECO: 259 cells added or resized, 518 nets routed again
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2286 s
   SIGNOFF PASS tfe_top: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.206 ns, hold +0.091 ns, 15,338 standard cells, 58.6% utilization.
This is not a clean-checkout ``make signoff``: the own checks were not run
again on this database, and the hand-off and release come from top-route-6.
A debug session of the pin's load also left a log (``x_capdbg.log``) in the
clean checkout's top logs during the fourth clean run; no stage read it.

Sixth clean run: 6636dac
------------------------

With the two pending rows of that pin removed, since the sign-off command
fails a pending row under which nothing fails, ``make signoff`` was run once
more from a fresh clone with an empty ``build/``. It rebuilt route-7 bit for
bit (the same ``6_final.odb``, netlist, Liberty and LEF as at bd7bdb7), and
the top's routed ECO gave the same DEF and netlist as the scratch run
top-route-7, so the top's run keeps that name. 5,667 s in all::

   signoff: slice-views passed as it must, in 1551 s
   signoff: signoff-slice passed as it must, in 1003 s
   signoff: top-checks passed as it must, in 1642 s
   signoff: flat-timing passed as it must, in 328 s
   signoff: antenna-strict passed as it must, in 595 s
   signoff: handoff passed as it must, in 318 s
   signoff: antenna-strict-fault failed as it must, in 594 s
   signoff: signoff-top passed as it must, in 2474 s
   signoff: took 5667 s
   signoff: every step passed

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 2470 s

Both levels pass, every own check passes and every fault target fails as it
must, so the block is signed off by this run. Flat timing of the whole
block reads setup +0.206 ns at the slow corner and hold +0.033 ns at the
fast one, against +0.213 ns and +0.033 ns at bd7bdb7. The record check is not
applicable in a recording run. The release runs that followed compare with
the figures that it wrote (``runs/release-1.1.rst``). The fifth clean run, at
6636dac's parent, was stopped in its first minutes, because its pending list
still held the two rows of the pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-7
     - Top top-route-6 (bd7bdb7)
     - Top top-route-7 (6636dac)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - Worst port buffer load, slow
     - within 300 fF
     - 304.8 fF on ``scan_out[1]``
     - within 300 fF
   * - Setup WNS, slow (sign-off)
     - +0.415 ns
     - +0.213 ns
     - +0.206 ns
   * - Hold WNS, fast (sign-off)
     - +0.030 ns
     - +0.091 ns
     - +0.091 ns
   * - Standard cells
     - 26,638
     - 15,331
     - 15,338
   * - Power, typical, sustained workload
     - 15.36 mW
     - 75.79 mW with the four slices
     - 75.79 mW with the four slices
   * - Static IR drop, worst rail, slice added
     - 0.063%
     - 0.343%
     - 0.343%

Not run in it: the pictures (``make pictures``), which were made afterwards
from the same databases.

Final clean run: 344bc2f
------------------------

Commit 344bc2f gives the routed slice's LEF the antenna areas of its ports
(``runs/slice-pin-antennas.rst``). The slice's database is the same as in
route-7, and the top was routed again from its floorplan on (run
top-route-8). 5,894 s in all::

   signoff: slice-views passed as it must, in 1645 s
   signoff: signoff-slice passed as it must, in 993 s
   signoff: top-checks passed as it must, in 1647 s
   signoff: flat-timing passed as it must, in 342 s
   signoff: antenna-strict passed as it must, in 646 s
   signoff: handoff passed as it must, in 298 s
   signoff: signoff-top passed as it must, in 2389 s
   signoff: antenna-strict-fault failed as it must, in 644 s
   signoff: took 5894 s
   signoff: every step passed

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  antenna      1 of 1 items passed, 44 s

The top's antenna check no longer notes the slice inputs as not checked.
Both levels pass, every own check passes and every fault target fails as it
must, so the block is signed off by this run, which is the one the README,
the integration notes and release 1.2 (``runs/release-1.2.rst``) refer to.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top top-route-7 (6636dac)
     - Top top-route-8 (344bc2f)
   * - Setup WNS, slow (sign-off)
     - +0.206 ns
     - +0.227 ns
   * - Hold WNS, fast (sign-off)
     - +0.091 ns
     - +0.092 ns
   * - Flat timing, setup slow and hold fast
     - +0.206 ns, +0.033 ns
     - +0.227 ns, +0.033 ns
   * - Skew across partitions, slow
     - 0.630 ns
     - 0.625 ns
   * - Standard cells
     - 15,338
     - 15,327
   * - Power, typical, with the four slices
     - 75.79 mW
     - 75.79 mW
   * - Static IR drop, worst rail, slice added
     - 0.343%
     - 0.343%

Release 1.3, first clean run: 682bb66
-------------------------------------

The first clean run of release 1.3, with the transition limits, the slice
outputs' load budget, the boundary limits in the slice's views, the routed
ECO of both levels, spare cells and the hand-off views with on-chip
variation. Runs route-9 and top-route-10, 7,603 s in all, beside a
rehearsal clone that was stopped once this run had caught up with it::

   signoff: slice-views passed as it must, in 2129 s
   signoff: signoff-slice passed as it must, in 1049 s
   signoff: top-checks passed as it must, in 2182 s
   signoff: flat-timing FAILED: it failed where it must pass
   signoff: handoff-check FAILED: it failed where it must pass
   signoff: signoff-top passed as it must, in 2442 s
   signoff: handoff-check-fault FAILED: it passed where it must fail
   signoff: took 7603 s
   signoff: failed: flat-timing handoff-check handoff-check-fault

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels passed their sign-off runs, and every other own check passed or
failed on its bad input as it must. Flat timing failed three checks. Its
annotation check counted the 1,168 open outputs of the spare cells as
drivers without parasitics, and its clock-slew check missed the spare
flops' clock pins, which are tied low and lie on no tree. The hand-off check
loads the block the same way, so it failed its annotation check, and its
fault target went through because the comparison it must fail was never
reached. Both scripts now leave out drivers with no load and clock pins held
by a tie cell (commit 890c2e6). Run again on the same databases with that
commit, flat timing failed only the skew target:

.. code-block:: text

   PASS annotation: 0 unannotated and 0 partially annotated drivers, 1168 drivers without a load left out
   PASS electrical: capacitance within the limit at 116313 pins, worst u_slice0/u_node_odd/u_macro/A_DOUT[9] 0.0452 of 0.0640 pF (ratio 0.706)
   PASS clock_slew: 27453 clock tree pins read, 16118 of 16118 register and SRAM clock pins among them, worst u_slice3/clkbuf_0_adc_clk/A 0.2380 ns, limit 0.500 ns (tfe_top.func.sdc)
   FAIL skew: core_clk spread 0.835 ns over all partitions, limit 0.7 ns

Two delta SRAMs came out up to 0.2 ns after the top's latest register once
routed, and the top's tree now allows for that (commit 7a79c74,
``runs/sram-clock-balance.rst``).

Release 1.3, clean run: 7a79c74
-------------------------------

Runs route-9 and top-route-12, 7,138 s in all::

   signoff: slice-views passed as it must, in 1888 s
   signoff: signoff-slice passed as it must, in 1023 s
   signoff: top-checks passed as it must, in 1758 s
   signoff: flat-timing passed as it must, in 470 s
   signoff: antenna-strict FAILED: it failed where it must pass (see build/logs/signoff-antenna-strict.log)
   signoff: handoff passed as it must, in 531 s
   signoff: handoff-check passed as it must, in 144 s
   signoff: signoff-top passed as it must, in 2496 s
   signoff: antenna-strict-fault failed as it must, in 716 s
   signoff: took 7138 s
   signoff: failed: antenna-strict

Both levels passed their sign-off runs::

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed and every fault target failed as it must, but for
the stricter antenna deck on the top's GDS, which found 6 markers at three
delta SRAM clock pins, up to a ratio of 257.5 (``runs/sram-clock-balance.rst``).
Flat timing passed in every mode and corner, with the skew over all sinks
at 0.657 ns and the electrical and clock-slew checks clean, and the
hand-off check found no compared arc optimistic.

The slice's DEF and netlist equal those of the run at 682bb66, so route-9
was rebuilt bit for bit. The top's DEF equals that of the trial top-route-11
(``runs/sram-clock-balance.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-9
     - Top top-route-12
   * - Setup WNS, slow (sign-off)
     - +0.263 ns
     - +0.384 ns
   * - Hold WNS, fast (sign-off)
     - +0.035 ns
     - +0.024 ns
   * - Flat timing, setup slow and hold fast
     - +0.273 ns, +0.021 ns
     - (whole block)
   * - Insertion delay and skew over all sinks, slow (flat)
     - 3.517 ns, 0.657 ns
     - (whole block)
   * - Worst capacitance ratio, slow
     - 0.706 (``u_node_odd/u_macro/A_DOUT[9]``)
     - 0.542 (``place5973/X``)
   * - Worst data slew ratio, slow
     - 0.874 (``u_node_even/u_macro/A_DIN[17]``)
     - 0.845 (``u_frame_writer/_1159_/A``)
   * - Standard cells, spare cells among them
     - 26,990, 252
     - 16,082, 306
   * - Utilization
     - 60.5%
     - 58.6%
   * - Power, typical, sustained workload
     - 15.51 mW
     - 76.47 mW with the four slices
   * - Static IR drop, worst rail
     - 0.076%
     - 0.287%, 0.362% with the slice's added

Release 1.4: 13260bc
--------------------

A fresh clone with an empty ``build/`` first built release 1.3's flow
stages at c8d71dc (``make slice-views`` 1,761 s, then ``make top-final``
1,382 s). At 13260bc, whose flow stages have the same inputs, ``make
signoff`` found those stages up to date and ran the rest, the ECO of the top
among it: slice route-10, top top-route-14, ECO top-eco-3. The DEFs of
route-10 and top-route-14 equal those of route-9 and top-route-12 line for
line. The run took 4,692 s::

   signoff: slice-views passed as it must, in 0 s
   signoff: top-checks passed as it must, in 129 s
   signoff: top-eco-change passed as it must, in 445 s
   signoff: top-eco-checks passed as it must, in 129 s
   signoff: signoff-slice passed as it must, in 1090 s
   signoff: flat-timing-eco passed as it must, in 358 s
   signoff: antenna-strict failed, a miss of release 1.3 that the README lists, in 587 s
   signoff: antenna-strict-eco passed as it must, in 602 s
   signoff: reset-sim-final-eco passed as it must, in 47 s
   signoff: reset-sim-final-eco-fault failed as it must, in 44 s
   signoff: bench-eco-released passed as it must, in 41 s
   signoff: handoff-check FAILED: it failed where it must pass (see build/logs/signoff-handoff-check.log)
   signoff: signoff-top-eco passed as it must, in 2250 s
   signoff: handoff-check-eco FAILED: it failed where it must pass (see build/logs/signoff-handoff-check-eco.log)
   signoff: signoff-top passed as it must, in 2338 s
   signoff: ir-total-eco FAILED: it failed where it must pass (see build/logs/signoff-ir-total-eco.log)
   signoff: took 4692 s
   signoff: failed: handoff-check handoff-check-eco ir-total-eco

The three sign-off runs passed::

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tfe_top_eco: 31 passed; not applicable: rebuilt, faults, record

Two faults of the project's scripts failed three steps:

- Both hand-off checks read six fast-corner output hold arcs of the black
  box up to 25 ps more optimistic than flat timing (``frame_data[21]``
  0.198 ns against 0.173 ns). The flat session of the check runs the first
  part of ``scripts/flat_timing.tcl``, which at 13260bc read the
  parasitics once, before the hand-off SDC set the port loads. The
  hand-off's own trial on release 1.3's databases, with the parasitics read
  again after the constraints, read the same arcs at 0.203 ns flat. The
  second reading is back (d339cbe).
- ``ir_total.py`` refused the ECO's sign-off report because its
  configuration is named ``tfe_top_eco``; it now takes the name as an
  option (d68324a).

Release 1.4: second run at d68324a
----------------------------------

With both scripts mended, ``make signoff`` ran again at d68324a in the same
checkout. Every flow stage was up to date, so it ran the checks, the three
sign-off runs, the hand-offs and every own check and fault target again on
the same databases, and took 4,919 s::

   signoff: slice-views passed as it must, in 0 s
   signoff: top-eco-change passed as it must, in 1 s
   signoff: signoff-slice passed as it must, in 972 s
   signoff: flat-timing-eco passed as it must, in 441 s
   signoff: antenna-strict failed, a miss of release 1.3 that the README lists, in 635 s
   signoff: handoff-check passed as it must, in 158 s
   signoff: signoff-top passed as it must, in 2328 s
   signoff: signoff-top-eco passed as it must, in 2342 s
   signoff: handoff-check-eco passed as it must, in 153 s
   signoff: handoff-check-fault failed as it must, in 157 s
   signoff: ir-total-eco passed as it must, in 0 s
   signoff: ir-total-eco-fault failed as it must, in 0 s
   signoff: took 4919 s
   signoff: every step passed

The sign-off runs gave the same verdicts and figures as at 13260bc, and
``runs/signoff.csv`` did not change. Flat timing read the same figures with
the parasitics read again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-10
     - Top top-eco-3 (release 1.3's top-route-14)
   * - Setup WNS, slow (sign-off)
     - +0.263 ns
     - +0.384 ns (+0.384 ns)
   * - Hold WNS, fast (sign-off)
     - +0.035 ns
     - +0.024 ns (+0.024 ns)
   * - Flat timing, setup slow and hold fast
     - +0.273 ns, +0.021 ns
     - (whole block, as with top-route-14)
   * - Insertion delay and skew over all sinks, slow (flat)
     - 3.517 ns, 0.656 ns
     - (whole block; 0.657 ns with top-route-14)
   * - Worst capacitance ratio, slow
     - 0.706 (``u_node_odd/u_macro/A_DOUT[9]``)
     - 0.542 (``place5973/X``)
   * - Worst data slew ratio, slow
     - 0.874 (``u_node_even/u_macro/A_DIN[17]``)
     - 0.844 (``u_frame_writer/_1159_/A``)
   * - Standard cells, spare cells among them
     - 26,990, 252
     - 16,082, 306 (10 used)
   * - Power, typical, sustained workload
     - 15.51 mW
     - 76.47 mW with the four slices
   * - Static IR drop, worst rail
     - 0.076%
     - 0.287%, 0.362% with the slice's added
   * - Stricter antenna deck
     - (slice inside the top)
     - 0 markers (30 on top-route-14)

Release 1.5: f01a4cb
--------------------

The build folder was empty at the start of the session. The slice's flow
stages were built from committed sources at 21e9253, whose slice inputs are
those of f01a4cb, and the top's stages from f01a4cb itself (top-route-17,
after top-route-15 and the trials in ``runs/top-route-15.rst``). ``make
signoff`` at f01a4cb found every flow stage up to date and ran the checks,
both sign-off runs, the hand-off and the own checks with their fault
targets::

   signoff: slice-views passed as it must, in 0 s
   signoff: top-checks passed as it must, in 262 s
   signoff: signoff-slice passed as it must, in 2441 s
   signoff: flat-timing FAILED: it failed where it must pass (see build/logs/signoff-flat-timing.log)
   signoff: antenna-strict FAILED: it failed where it must pass (see build/logs/signoff-antenna-strict.log)
   signoff: scan-shift-sim-final passed as it must, in 154 s
   signoff: reset-sim-final passed as it must, in 134 s
   signoff: handoff passed as it must, in 1078 s
   signoff: handoff-check FAILED: it failed where it must pass (see build/logs/signoff-handoff-check.log)
   signoff: flat-timing-fault failed as it must, in 909 s
   signoff: signoff-top passed as it must, in 5672 s
   signoff: antenna-strict-fault failed as it must, in 1252 s
   signoff: handoff-check-fault failed as it must, in 335 s
   signoff: ir-total passed as it must, in 0 s
   signoff: ir-total-fault failed as it must, in 1 s
   signoff: took 8741 s
   signoff: failed: flat-timing antenna-strict handoff-check

Both sign-off runs passed::

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The other steps not shown above passed, and every fault target failed as it
must. The run took 8,741 s on a machine that also ran a trial of the top's
flow and CI beside it. The checkout held uncommitted documents and run
records during the run; no input of a build step differed from f01a4cb.

Three own checks miss on the top, and ``signoff/pending`` lists them:

- Flat timing misses the skew target only: ``core_clk`` spreads 0.826 ns
  over all sinks at the slow corner against 0.7 ns. Slice 3's clock pin
  comes 0.45 ns before those of the other slices
  (``runs/top-route-17.rst``). Setup, hold, insertion delay, slew,
  capacitance, fanout and clock slew pass in every mode and corner.
- The stricter antenna deck finds the hold delay cell
  ``u_centroid/hold8990`` on the slice output ``pen_left[6]`` at a Metal3
  ratio of 324.1 against the 220 that may stand. The net's diode stands
  114 um from the gate.
- The hand-off check reads ``core_clk``'s earliest register arrival through
  the black box at 2.511 ns, against 2.604 ns flat (0.093 ns apart, 0.05 ns
  allowed), at the slow corner. Every compared arc passes at both corners,
  the closest at -0.005 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-11
     - Top top-route-17
   * - Setup WNS, slow (sign-off)
     - +0.263 ns
     - +0.404 ns
   * - Hold WNS, fast (sign-off)
     - +0.035 ns
     - +0.021 ns
   * - Flat timing, setup slow and hold fast
     - +0.256 ns, +0.020 ns
     - (whole block)
   * - Insertion delay and skew over all sinks, slow (flat)
     - 3.704 ns, 0.826 ns
     - (whole block)
   * - Worst capacitance ratio, slow
     - 0.706 (``u_node_odd/u_macro/A_DOUT[9]``)
     - 0.546 (``u_centroid/place5295/X``)
   * - Worst data slew ratio, slow
     - 0.874 (``u_node_even/u_macro/A_DIN[17]``)
     - 0.842 (``u_centroid/_4003_/B1``)
   * - Standard cells, spare cells among them
     - 26,990, 252
     - 16,055, 324
   * - Stricter antenna deck
     - (slice inside the top)
     - 18 markers, 10 over 220, highest 324.1

Release 1.5: 28f884e
--------------------

The slice's stages stood as built at 21e9253 (route-11). The top's stages
from the tree on were built in this checkout from committed sources:
top-route-19 at 762af63, top-route-20 at f4b76ff and the routed ECO of
top-route-21 at 28f884e (``runs/top-route-19.rst``,
``runs/top-route-20.rst``). Two earlier runs of ``make signoff`` in this
session were stopped: at 8a6ae95 once the top's sign-off run had failed
its clock slew check (top-route-19), and at f4b76ff once flat timing had
failed one data slew (top-route-20). From f4b76ff on, ``make signoff`` runs
the routed timing of both levels first, then the two sign-off runs in one
lane beside three lanes of own checks. At 28f884e it found every flow stage
up to date except the top's ECO, which it ran again, and took 8,870 s with
CI running beside it::

   signoff: slice-views passed as it must, in 0 s
   signoff: slice-checks passed as it must, in 1 s
   signoff: top-checks passed as it must, in 732 s
   signoff: flow-check-routed passed as it must, in 23 s
   signoff: flat-timing passed as it must, in 834 s
   signoff: topmetal2-check passed as it must, in 3 s
   signoff: handoff passed as it must, in 991 s
   signoff: scan-shift-sim-final passed as it must, in 143 s
   signoff: reset-sim-final passed as it must, in 106 s
   signoff: antenna-strict passed as it must, in 1175 s
   signoff: scan-shift-sim passed as it must, in 122 s
   signoff: reset-sim passed as it must, in 7 s
   signoff: own-check-faults passed as it must, in 41 s
   signoff: handoff-check passed as it must, in 316 s
   signoff: handoff-check-fault failed as it must, in 357 s
   signoff: handoff-spares-fault failed as it must, in 0 s
   signoff: signoff-slice passed as it must, in 2018 s
   signoff: flat-timing-fault failed as it must, in 857 s
   signoff: topmetal2-check-fault failed as it must, in 0 s
   signoff: scan-shift-sim-final-fault failed as it must, in 25 s
   signoff: reset-sim-final-fault failed as it must, in 109 s
   signoff: antenna-strict-fault failed as it must, in 1224 s
   signoff: signoff-top passed as it must, in 6119 s
   signoff: ir-total passed as it must, in 0 s
   signoff: ir-total-fault failed as it must, in 1 s
   signoff: took 8870 s
   signoff: every step passed

Both sign-off runs passed::

   SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tfe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed and every fault target failed as it must.
``signoff/pending`` was empty. The checkout held uncommitted documents and
run records during the run; no input of a build step differed from
28f884e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice route-11
     - Top top-route-21
   * - Setup WNS, slow (sign-off)
     - +0.263 ns
     - +0.316 ns
   * - Hold WNS, fast (sign-off)
     - +0.035 ns
     - +0.041 ns
   * - Flat timing, setup slow and hold fast
     - +0.280 ns, +0.039 ns
     - (whole block)
   * - Insertion delay and skew over all sinks, slow (flat)
     - 3.853 ns, 0.679 ns
     - (whole block)
   * - Worst capacitance ratio, slow
     - 0.706 (``u_node_odd/u_macro/A_DOUT[9]``)
     - 0.552 (``u_frame_writer/captured[65]$_DFF_P_/Q``)
   * - Worst data slew ratio, slow
     - 0.874 (``u_node_even/u_macro/A_DIN[17]``)
     - 0.866 (``u_centroid/_3110_/B1``)
   * - Standard cells, spare cells among them
     - 26,990, 252
     - 16,287, 324
   * - Stricter antenna deck
     - (slice inside the top)
     - 0 markers
   * - Hand-off check, ``core_clk`` through the views against flat, slow
     - (both levels)
     - 2.884 to 3.853 ns against 2.871 to 3.853 ns
