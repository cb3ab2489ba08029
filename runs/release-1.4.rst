Release 1.4
===========

Release 1.4 is release 1.3's slice with the top after a metal-only ECO that
adds ``CONTROL[2]``, ``pen_detected_only``. It is cut from the clean-checkout
``make signoff`` at commit 13260bc (``runs/signoff-clean.rst``), which built
release 1.3 as before (slice route-10, top top-route-14, whose DEFs equal
those of route-9 and top-route-12 line for line), then the ECO (top-eco-3).
Release 1.3's commit c8d71dc stays the record of what was handed off
before.

Verdicts
--------

.. code-block:: text

   tfe_top_eco  SIGNOFF PASS tfe_top_eco: 32 passed; not applicable: rebuilt, faults   (signoff run --release, 971 s)
   tfe_top_eco  SIGNOFF PASS tfe_top_eco: 31 passed; not applicable: rebuilt, faults, record   (make signoff, --record)
   tfe_slice    SIGNOFF PASS tfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record   (make signoff)

Once the run had recorded its figures, ``runs/signoff.csv`` was committed
(adf8fa8) and ``signoff run --release`` was run on the ECO's configuration
with its own ``--out``, from a checkout at that commit that reads the run's
build folder. The record check compares every main figure with that file,
within 2%, and passes. The ECO's configuration (``signoff/tfe_top_eco.toml``) includes the locked
top limits and the settings shared with the released top, reads the changed
RTL and bench from ``build/eco/src``, takes the changed RTL through the
top's own synthesis as the netlist for equivalence, reads the slice's
release 1.3 sign-off for the levels check, and starts its frozen check from
top-route-14's routed database.

Three own-check steps of that run failed on faults of the project's
scripts, both hand-off checks and the IR total of the ECO
(``runs/signoff-clean.rst``). Once those were mended, the second
``make signoff`` at d68324a in the same checkout, with every flow stage up to
date, passed every step and gave the same verdicts and figures. The
release 1.4 hand-off (``build/handoff_eco``, from top-eco-3 and route-10)
was written and checked in that run: no compared arc of the black box is
more optimistic than flat timing at either corner (the closest at
-0.005 ns, the guard band), ``frame_ready`` reads +0.179 ns of fast hold
against +0.184 ns flat, and the clock arrivals through the views lie within
0.009 ns of flat.

Spare cells used
----------------

The ECO stage (``flow/tfe_top/eco_change.tcl``) found its nets by query and
printed them:

.. code-block:: text

   CONTROL write enable (low when written): u_regs/_2341_, from 19 access nets
   Tap for u_regs/net4857: u_regs/_0306_, ahead of its buffers
   Low page decode: u_regs/_0306_; CONTROL offset decode: u_regs/_1547_
   Register clock leaves: 129; taken: clknet_leaf_52_core_clk_regs, ungated from core_clk, 8 pins, 99.0 um from run's register
   Register reset: net5159
   Report enable: u_centroid/u_report_gate.enable; detected: u_centroid/detected
   register and read-back: spare group g11, 660.0 um in all to the 5 cells that it joins
   report suppression: spare group g16, 982.3 um in all to the 4 cells that it joins

.. list-table::
   :header-rows: 1

   * - Spare
     - Drives
     - Why this one
   * - ``spare_g11_dfrbp_1_0``
     - ``u_regs/pen_detected_only`` (Q) and ``_n`` (Q_N)
     - The field's register; group g11 lies beside ``u_regs/run`` and the
       CONTROL decode, and is the nearest with all six cells of its part free
   * - ``spare_g11_mux2_1_0``
     - ``u_regs/pen_detected_only_next``
     - Loads ``access_write_data[2]`` while the write enable is low
   * - ``spare_g11_nand2_1_0``
     - ``u_regs/control_selected_n``
     - Page AND offset decode of address 0x0001
   * - ``spare_g11_nor2_1_0``, ``spare_g11_nor2_1_1``, ``spare_g11_inv_1_0``
     - ``pen_detected_only_read``, ``access_read_data_2_n``, ``access_read_data_2``
     - Read data bit 2 OR the field at CONTROL
   * - ``spare_g16_inv_1_0``
     - ``u_centroid/detected_n``
     - Group g16 lies between ``report_valid`` and the report clock gate,
       280 um apart, and is the nearest with its part's cells free
   * - ``spare_g16_nand2_1_0``, ``spare_g16_nand2_1_1``, ``spare_g16_inv_1_1``
     - ``report_allowed``, ``report_enable_n``, ``report_enable``
     - The report enable, which now drives ``report_valid/D`` and the
       report clock gate's ``GATE``

The clock leaf had 7 sinks, so the new register keeps it within the fanout
limit of 8; the leaf of ``run`` itself had 8 already. The low page decode
drives 8 loads after its buffer, so the read-back takes it ahead of the
buffer. The used spares are freed from their tie cells, which stay. No hold
path needed delay: the routed timing of the ECO reads +0.372 ns hold in the
functional mode at the slow corner and +0.100 ns at the fast one, as before.

Nets routed again
-----------------

Figures of the frozen check: ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 31 (goal at most 33); base layers,
placement, ports, pins, pin order, outline and the layers TopVia1 to
TopMetal2 with 0 changes. The plan derives at most 31 nets
for the change (20 signal nets, at most 8 tie nets, 3 nets of the stricter
deck) and allows 2 more for neighbours that the detailed router moves. The
31 are:

- 11 new nets: ``u_regs/pen_detected_only``, ``pen_detected_only_n``,
  ``pen_detected_only_next``, ``pen_detected_only_read``,
  ``control_selected_n``, ``access_read_data_2_n``, ``access_read_data_2``,
  ``u_centroid/detected_n``, ``report_allowed``, ``report_enable_n`` and
  ``report_enable``;
- 9 nets joined: ``clknet_leaf_52_core_clk_regs``, ``net5159``,
  ``u_regs/_2341_``, ``u_regs/_0306_``, ``u_regs/_1547_``,
  ``access_write_data[2]``, ``access_read_data[2]``,
  ``u_centroid/u_report_gate.enable`` and ``u_centroid/detected``;
- 6 tie nets that fed the used spares' inputs: ``spare_g11_tie_0_net`` to
  ``tie_3_net``, ``spare_g16_tie_0_net`` and ``tie_2_net``;
- 3 nets of the stricter deck's markers, lifted to Metal4 and Metal5:
  ``u_delta0/net5098``, ``u_delta2/net6541`` and ``u_delta3/net5060``;
- 2 neighbours that the detailed router moved: ``u_regs/_2384_`` and
  ``u_regs/net4778``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (top-route-14)
     - Release 1.4 (top-eco-3)
   * - Setup WNS, slow, sign-off
     - +0.384 ns
     - +0.384 ns
   * - Hold WNS, fast, sign-off (shift mode)
     - +0.024 ns
     - +0.024 ns
   * - Hold WNS, functional mode, slow and fast
     - +0.372 ns, +0.100 ns
     - +0.372 ns, +0.100 ns
   * - Flat timing, setup slow and hold fast
     - +0.273 ns, +0.021 ns
     - +0.273 ns, +0.021 ns
   * - Insertion delay and skew over all sinks, slow (flat)
     - 3.517 ns, 0.657 ns
     - 3.517 ns, 0.656 ns
   * - Worst capacitance ratio, slow (top)
     - 0.542 (``place5973/X``)
     - 0.542 (``place5973/X``)
   * - Worst data slew ratio, slow (top)
     - 0.845 (``u_frame_writer/_1159_/A``, 1.065 ns)
     - 0.844 (the same pin, 1.064 ns)
   * - Clock path slew, worst (flat)
     - 0.238 ns of 0.5 ns
     - 0.238 ns of 0.5 ns
   * - Sinks of ``core_clk`` in the top
     - 1,721
     - 1,722
   * - Power, typical, sustained workload
     - 76.47 mW
     - 76.47 mW
   * - Static IR drop, slice plus top
     - VDD 0.362%, VSS 0.353%
     - VDD 0.362%, VSS 0.353%
   * - Stricter antenna deck
     - 30 markers (6 a step), up to 257.5
     - 0 markers
   * - Standard cells, spares used
     - 16,082, 0 of 306
     - 16,082, 10 of 306

Antennas
--------

The stricter deck found 6 markers on each metal step from Metal3 up in
top-route-14, on three gates (ratio up to 257.5), and none after the ECO.
The markers trace to ``A_ADDR[5]`` of ``u_delta0``, ``A_ADDR[4]`` of
``u_delta2`` and ``A_ADDR[0]`` of ``u_delta3``, each reached by a Metal3 run
of 160 to 190 um that joined its driver only through Metal4 and Metal5
(``runs/eco-antennas.rst``). The kit's own antenna deck gives 0 markers on
release 1.3's GDS. The sign-off command's antenna check and the flow's own
checker read 0 violations after the ECO.

.. code-block:: text

   top-route-14: FAIL antenna-strict: 30 of 30 markers over a ratio of 220 in 6_final.gds (31 rules read)
   top-eco-3:    PASS antenna-strict: 0 markers, none over a ratio of 220 in 6_final.gds (31 rules read)

Not checked
-----------

The project runs no ATPG, so the scan test's loss from the spare register
on no chain is not measured. The bench checks a CONTROL write that meets a
report at the ports only (``runs/eco-bench.rst``).
