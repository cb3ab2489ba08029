Jubail-TFE design review
========================

The plan was reviewed against the requirements by working concrete cases
through it step by step and recomputing its budgets. Each row below is a fault
shown by a failing case. Rows DR1 to DR12 come from the review of the first
plan and rows R2-1 to R2-4 from a second review of the revised plan, and each
fault is fixed in the specification. The last column names the bench run or
flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With seven pipeline stages a node's write-back lands six edges after
       its read, on the same bank. The write of (2p, 0) meets the even bank's
       read of (2p, 3), and one node per cycle fails.
     - serious
     - Eight stages with a write-back register, so the write comes seven
       edges after the read and falls on the bank's free edges.
     - RTL assertion in the node-update pipeline, active in every bench run,
       that no node-state bank is read and written in one cycle. Exact
       deltas and the drain bound in the workload and table_order runs.
   * - DR2
     - A finger rests on a node while the pen is near. The coefficient learns
       the finger's delta frame by frame and keeps the wrong value after the
       pen leaves.
     - serious
     - The coefficient moves only when the node is untouched and the pen
       magnitude is above ``LMS_THRESHOLD``.
     - Bench run xtalk: the finger node's coefficient stays at its start
       while its neighbour learns. Model self-test.
   * - DR3
     - The beat index counted from the release of a reset. A release during
       the second or third word of a set, or a core reset alone, rotates the
       slice's channel map until the next reset.
     - serious
     - The AFE holds ``adcK_valid`` low before the first word of each slot,
       and the beat index counts valid words since the last cycle without
       valid.
     - Bench run alignment: each reset released alone in each beat phase,
       distinct amplitude per channel. Model self-test at 10, 12 and 14
       channels.
   * - DR4
     - A 16-bit baseline with an IIR shift of 4 can't move for an offset below
       16 LSB, so a constant delta of up to 15 LSB stays.
     - minor
     - The baseline has four fraction bits (20 bits, with a 12-bit
       coefficient in the 32-bit word), and the IIR step is rounded to
       nearest, so an offset of either sign decays to a delta of 0.
     - Model self-test at iir_shift 4 (offsets of +12 and -12 decay to a
       delta of 0). Bench run seed_decay.
   * - DR5
     - The pen budget started when the word left the FIFO and left out the
       write pointer synchronizer and the read register. Counted from the ADC
       edge, the first cut needed all 20 cycles.
     - serious
     - The count starts at the ``adc_clk`` edge that writes the last word,
       and the budget was cut to 18 cycles (divider 4, report assembly 1).
     - Bench figure pen_latency_cycles in the workload run (18 against the
       limit of 20).
   * - DR6
     - After power-up the node-state SRAMs hold random words. A node whose
       baseline lies far above its raw value is judged touched, so its
       baseline never moves and it reports a touch for good.
     - serious
     - After ``core_rst_n`` and on ``recalibrate`` the next frame seeds each
       node with a zero coefficient and its raw value as baseline.
     - Bench run seed_decay from random node state, and the sign-off
       command's gate-level runs of the slice from three random starts and
       from all ones.
   * - DR7
     - ``adc_rst_n`` pulsed during a touch slot loses about five words while
       the core keeps counting. The NCO phase slips, the magnitudes come out
       about 21% low, and the pair trains on them. A stalled ADC leaves the
       same half-finished slot.
     - serious
     - Lost words, a broken set or the time-out abort the slot in all slices.
       Nothing is written, the slot is repeated once, and a second failure
       abandons the pair.
     - Bench runs slot_resets and slot_faults: readback shows no node state
       changed, SLOT_COUNT, DROP_COUNT and STATUS as specified.
   * - DR8
     - ``core_rst_n`` asserted while ``reg_ack`` is high clears it at an
       unclocked time, outside its port budget. ``reg_rst_n`` asserted in the
       core cycle of a write clears the held address and data while the
       registers capture them, so a slot-table word can be half written.
     - serious
     - Another domain's reset reaches a flop only through a ``tfe_sync`` on
       that flop's clock, for assertion too. The held address and data have
       no reset. The minimum reset lengths cover three cycles of each
       receiving clock.
     - Bench runs resets, reset_min and reset_sweep (each reset swept over
       the cycles of a transfer). The RTL's reset nets were read against the
       rule: every asynchronous reset pin is its own domain's tfe_reset_sync
       output, and the other domain's reset enters only through a tfe_sync on
       the flop's clock (register port and sample FIFO). The four-state reset
       simulation (``make reset-sim``) finds no control output unknown after
       reset.
   * - DR9
     - A slot table that runs touch lines 1 to 31 and then 0 starts pair (0, 1)
       with line 31's pen magnitudes in the odd register set. Line 1 then
       subtracts the wrong crosstalk and trains on it without any error.
     - serious
     - Touch entries name a first pair and a count of pairs, so no table can
       split a pair.
     - Bench run table_order: pairs out of order, with wrap and pen slots
       between pairs.
   * - DR10
     - Metal1 rails step 3.78 um against reserved Metal5 tracks every
       1.68 um. Via stacks from each rail to TopMetal1 put a Metal5 pad on a
       reserved track for one VDD and one VSS rail in each 15.12 um, at both
       levels.
     - serious
     - The row origin keeps the pads of alternate rails clear, and the other
       rails join a clear neighbour of the same net by Metal2 straps under
       each TopMetal1 strap. The TopVia1 pads of the kept stacks are 0.62 um
       tall, so they move 0.03 um away from the nearest track to keep the
       wide-metal spacing of 0.24 um. The compliance report checks all
       Metal5 shapes, via pads and supply wires included.
     - Floorplan check on the placed and routed databases of both levels,
       and the routed compliance report (``make slice-checks top-checks``):
       no Metal5 shape within spacing of a reserved track.
   * - DR11
     - The platform's track script sets the Metal5 pitch to 0.48 um. A slice
       on the 1.68 um grid then sits off the top's tracks, and its reserved
       tracks don't line up with the top's.
     - minor
     - Both levels set the Metal5 pitch to 0.42 um in their own track script.
     - Floorplan check of the Metal5 pitch and origin in both levels'
       databases.
   * - DR12
     - Slice 3 placed 40 um above the keep-out falls off the 1.68 um grid, and
       rounding its origin up widens the channel past 40 um (41.44 um at the
       present outline).
     - minor
     - Slice origins are rounded down to the 1.68 um grid, which gives slice 3
       a 39.76 um channel.
     - Floorplan check of every channel width and slice origin at the top.
   * - R2-1
     - The sign-LMS update moved the coefficient against the sign of the
       residual. Under a constant pen crosstalk the coefficient then runs away
       from the value that cancels it, and the delta diverges.
     - serious
     - The coefficient moves with the sign of the residual (corrected value
       minus baseline level).
     - Model self-test on constant crosstalk. Bench run xtalk: the
       coefficient rises and the delta goes from 496 to about 0.
   * - R2-2
     - The AFE converts until the next strobe, so words of the previous slot
       can enter the next slot and shift its sets.
     - serious
     - The write side sets the FIFO word's ``first`` bit on the first valid
       word after a cycle without valid. After a slot start a slice discards
       words until one with ``first`` set arrives.
     - Every bench run: the bench's AFE converts until the next strobe, so
       words of the previous slot arrive after each slot start.
   * - R2-3
     - A short gap inside a sample set restarts the beat index and rotates
       the channel map for the rest of the slot.
     - serious
     - A broken set aborts the slot. The AFE keeps ``adcK_valid`` high for all
       beats of a set.
     - Bench run slot_faults: a gap inside a set aborts the slot, and the
       repeat is correct.
   * - R2-4
     - A frame with an abandoned pair keeps that pair's deltas from an earlier
       frame and could deliver them as current.
     - serious
     - Such a frame is incomplete. It is not streamed, it is counted in
       ``DROP_COUNT.bad``, and the next frame fills its buffer again. The
       stream header carries the seed flag.
     - Bench run slot_faults: abandoned pairs, frames not streamed,
       DROP_COUNT.bad counted, the next complete frame correct.
   * - R3-1
     - The slice's port buffer ``u_slice3/output220`` (``sg13g2_buf_1``)
       drives ``pen_valid`` across the top to the clock gate of
       ``u_centroid/g_hold[3]``, 1.65 mm away, and carries 0.39 pF against
       its 0.30 pF limit. The slice's sign-off loaded every output with
       20 fF, and the slice's timing views gave the top no limit at the
       slice pins, so neither level's sign-off saw it.
     - serious
     - The slice's timing views carry max_capacitance and max_transition on
       their pins, the slice's outputs are sized for a 0.45 pF load, and
       both levels' constraints set transition limits of 1.26 ns on data and
       0.5 ns on clock paths.
     - Flat electrical and clock tree slew checks in ``make signoff``
       (``make flat-timing``), and their faults in ``make
       flat-timing-fault``.

Release 1.4
-----------

Release 1.4 adds the field ``pen_detected_only`` in ``CONTROL[2]``. While it
is set, a listen slot whose report would carry ``detected`` = 0 gives no
report. The change is made as a metal-only ECO of the routed top of release
1.3 (top-route-12) with its spare cells, and the RTL change is the ECO's
reference.

The RTL change was read against the requirement, the interface (registers,
pen report, register port) and this plan's sections on the register block,
the pen centroid, clock gates, scan, resets and pen latency. The ECO form was
read against the routed top and its netlist. Two short runs backed the
reading. An Icarus simulation of the changed ``tfe_regs`` and
``tfe_pen_centroid`` with the kit's model of ``sg13g2_slgcp_1`` (a unit bench
kept outside the repository) wrote the field, ran listen slots below, at and
above the threshold, and moved the field's update over the cycles of a
report. OpenSTA read the released top netlist with its extracted parasitics
at the slow and fast corners, without the sign-off derates. The review did
not simulate the whole top with the change, since the model and bench
changes came after it; the bench of the change does (``make bench-eco``).

In the sweep, the accept edge is A and ``pen_valid`` rises at edge A+6. A
report below the threshold followed the new value of the field when the
update landed on edges A+1 to A+5, and the old value when it landed on A+6
to A+8. The report in flight therefore uses the value that the field holds
in the stage-6 cycle, and a write whose update lands on the edge where
``pen_valid`` rises is seen by the next report only. All 11 reports of the
run were checked, and ``pen_data`` never changed between them.

No fault was found in these areas:

- Reset. The field is cleared by ``core_reset_n``, the output of the top's
  ``tfe_reset_sync`` on ``core_clk`` that clears ``run``, which follows
  ``core_rst_n`` directly in ``test_mode``.
- Unknown ``detected``. It has no reset and is unknown until the first
  report, but ``stage`` is reset and ``stage == 6`` masks it. With the field
  set before the first listen slot, ``pen_valid`` stayed 0 in the simulation
  while ``detected`` was unknown.
- Register write crossing. The field is a ``core_clk`` flop written from
  ``access_write_data``, which is loaded a cycle before the write and held
  after it, as for ``run``. It changes at one core edge and is read only in
  the stage-6 cycle, so a report is given whole or not at all.
- Latch-based report gate. ``sg13g2_slgcp_1`` takes its enable while ``CLK``
  is low and ANDs the latch with ``CLK``, so a glitch of the new term while
  the clock is high cannot reach ``report_clk``. The gate's clock arrives at
  2.39 ns at the slow corner, against 3.3 ns at the register block's leaves,
  and the enable path has 6.04 ns of setup slack today. Its hold slack at the
  fast corner is 0.40 ns.
- Report and ``report_valid``. Both take the one enable net
  (``u_centroid/u_report_gate.enable``, which drives the ``report_valid``
  flop and the gate and nothing else), so a dropped report moves neither.
- Pen latency. The new term is combinational in the stage-6 cycle, so the
  budget stays 18 of 20 cycles.
- Clock gate in shift. ``scan_en`` on the gate's ``SCE`` opens it whatever
  the enable, so the report register still shifts.
- Clock and hold at the new flop. The register block's leaf
  ``clknet_leaf_53_core_clk_regs`` (``run``, ``recalibrate`` and five more
  flops, driven by a ``sg13g2_buf_16``) barely moves with one more sink. At
  the fast corner ``run``'s D pin has 0.28 ns of hold slack and the path from
  ``access_write_data[2]`` to the slot table 0.12 ns, so a flop on that leaf
  fed through one spare multiplexer from the same nets keeps positive hold
  slack. The timing of the ECO database must confirm it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The interface lists no ``CONTROL[2]``, still gives a ``pen_valid``
       for every listen slot that completed, and says nothing of a
       ``CONTROL`` write that meets a report. A bench built from it writes
       ``CONTROL`` = 0x5 with no pen on the panel and flags each listen slot
       as missing its report. A write whose update lands in the stage-6
       cycle decides that report, but the cycle can't be seen at the ports,
       so the bench can't tell which outcome is right.
     - serious
     - Add ``CONTROL[2]`` (RW, 0 after ``core_rst_n``) to the register table
       and give ``pen_valid`` only for reports that are given. In Where
       requests meet, state that a write of ``CONTROL`` applies to every
       report whose ``pen_valid`` rises after ``reg_ack`` rises and to none
       whose ``pen_valid`` rises before ``reg_req`` rises, and that a report
       in between follows either value and is given whole or not at all.
       The plan's pen centroid section records the cycle rule.
     - The bench run for the new field on the changed RTL (``make
       bench-eco``), with the write swept over the cycles around a report
       and either outcome accepted only inside that window, and its failure
       on the released RTL (``make bench-eco-fault``).
   * - R4-2
     - In the routed top ``u_regs/_1547_`` decodes only
       ``access_address[5:0]`` = 1, and the page decode ``u_regs/net4857``
       (``access_address[15:6]`` = 0) joins later. An ECO that ORs the field
       ANDed with ``_1547_`` into ``access_read_data[2]`` at ``u_regs/_4166_``
       sets bit 2 of unmapped 0x0041 and of READBACK 0x8001 (slice 0, bank 0,
       word 1) while the field is 1.
     - serious
     - Qualify the read term with both decodes, NAND2(``_1547_``,
       ``net4857``) and then NOR2 of that with the flop's ``Q_N``, and OR it
       in behind ``_4166_`` with a NOR2 and an INV. The write needs no new
       decode, because ``u_regs/_2341_``, the active-low select of ``run``'s
       hold multiplexer, is exactly a ``CONTROL`` write.
     - Equivalence of the ECO netlist with the changed RTL in the ECO's
       sign-off run. Reads of 0x0041 and of READBACK words whose address ends
       in 0x01 with the field set, in the bench run for the new field.
   * - R4-3
     - A spare flop's ``CLK``, ``D`` and ``RESET_B`` share one
       ``sg13g2_tielo`` net with the group's other flop. If ``RESET_B`` stays
       on it, the flop is held in reset, ``CONTROL`` reads 0x1 after a write
       of 0x5, and every slot is reported. If ``CLK`` comes from a slot-table
       entry gate of the same block
       (``clknet_0_u_regs/g_entry[k].entry_clk``), the flop is clocked only
       by writes of ``SLOT_TABLE[k]``, when its select holds it, so it never
       changes. If ``RESET_B`` comes from ``reg_reset_n``, a ``reg_rst_n``
       alone clears the field, and its release is asynchronous to
       ``core_clk``.
     - serious
     - Use ``spare_g11_dfrbp_1_0`` at (1713.6, 1523.3) um, 8 um from
       ``u_regs/run``. Take ``CLK`` from ``clknet_leaf_53_core_clk_regs``,
       ``RESET_B`` from ``net5159`` (``run``'s reset, buffered from
       ``core_reset_n``), and ``D`` from the group's ``sg13g2_mux2_1`` with
       ``S`` on ``u_regs/_2341_``, ``A1`` on ``Q`` and ``A0`` on
       ``access_write_data[2]``. Take every used pin off its tie net before
       you connect it, so that no tie cell drives a design net.
     - LVS and equivalence in the ECO's sign-off run. Gate-level bench runs
       of the ECO netlist (write 0x5 and read 0x5 back, ``reg_rst_n`` alone
       leaves the field set, ``core_rst_n`` clears it). The four-state reset
       simulation of the ECO netlist.
   * - R4-4
     - The spare flop has no scan input and is on no chain, but in a capture
       cycle it feeds the report gate's enable, the ``report_valid`` flop and
       bit 2 of the read data. After a shift it holds whatever the toggling
       ``CONTROL`` decode left, which no pattern sets. With ``stage`` = 6 and
       ``detected`` = 0 the 64 report flops and ``report_valid`` capture an
       unknown value, and the stuck-at faults of the new gates can't be
       tested. Shift itself is not affected.
     - minor
     - State in the plan's Design for test section that the design has full
       scan except this flop, which ATPG must treat as a non-scan cell. If
       the centroid's coverage matters, use NOR2(``Q_N``, ``test_mode``) in
       place of the field in the enable term, which gives the enable of
       release 1.3 in test mode for one more gate and a route of
       ``test_mode``.
     - Scan shift simulation of the ECO netlist (chains and lengths as in
       release 1.3). The project runs no ATPG, so the loss of coverage is
       not measured.
   * - R4-5
     - The unclocked-register check of the flow leaves out every flop named
       ``spare_*``, and the cell count leaves those flops out of the
       registers. An ECO that leaves the used flop's ``CLK`` on its tie net
       passes the check, the flat clock-slew check counts the pin as tied,
       and only a simulation of the ECO netlist shows that the field never
       changes.
     - minor
     - Tell used spares from unused ones by their connection, as the flat
       timing's ``tied_pin`` does, in the unclocked-register check and the
       cell count. The plan's rule that no spare pin is on a clock net or a
       net of the design then holds for the unused spares only.
     - A fault case of the unclocked-register check with a used spare flop
       whose clock is tied, which must fail. Gate-level bench runs of the
       ECO netlist.
   * - R4-6
     - The spare flop has ``Q`` and ``Q_N``, and the groups hold only
       ``sg13g2_tielo``. If the hold multiplexer takes ``Q_N``, the flop
       toggles every cycle without a write and about half the slots below
       the threshold are reported. If the read term is built on the wrong
       output, ``CONTROL`` reads 0x4 after reset. A NAND2 with an input left
       on its tie gives a constant 1. A spare ``sg13g2_nor2_1`` that drives
       the enable net from group 10 or 12 (about 210 um from
       ``u_centroid/_4091_``) sees about 0.085 pF, where its rising
       transition at the slow corner is about 1.1 ns, and a longer route
       breaks the 1.26 ns limit (1.37 ns at 0.108 pF).
     - minor
     - Use ``Q`` for the hold multiplexer and ``Q_N`` only where the inverse
       is wanted. Leave ``_4091_`` (``sg13g2_nor2_2``) driving the enable
       net and move its B pin from ``u_centroid/_1556_`` (NAND2 of
       ``stage[2]`` and ``stage[1]``) to INV(NOR2(``_1556_``, NOR2(``detected``,
       ``Q_N``))). That is two NOR2 and one INV from group 10, every input is
       driven, and before the first report the result is 0 whenever
       ``stage`` is not 6.
     - Equivalence in the ECO's sign-off run. Flat electrical checks of the
       ECO database. Gate-level bench runs of the ECO netlist with the field
       at 0 and at 1.
   * - R4-7
     - ``CONTROL[1]`` reads ``recalibrate_pending`` and a write of 1 requests
       a seed frame. Firmware that sets the new field by reading ``CONTROL``
       and writing it back with bit 2 set requests a second seed frame when
       the first has started between the read and the write, which costs a
       frame of zero deltas.
     - minor
     - State in the interface that you write ``CONTROL`` from a value you
       keep, with bit 1 set only to request a seed frame, and that a write of
       ``run`` alone also clears ``pen_detected_only``.
     - The bench run for the new field writes 0x5 while a seed is pending
       and checks that exactly one seed frame follows.

Since release 1.5 the field is part of ``rtl/``, and the tests named above
run in the bench's ``writes_running+pen_detected_only`` run on it.

Release 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - A master keeps ``reg_req`` high after its ``reg_ack``, and
       ``reg_rst_n`` or ``core_rst_n`` comes. The block takes the held
       request again 4 to 6 ``reg_clk`` cycles after the release. The master
       lowers ``reg_req`` in that window and starts its next transfer, which
       takes the old transfer's ``reg_ack`` and read data, and a write is
       acknowledged but not made. The interface did not say what happens to
       a request lowered before its ``reg_ack``.
     - serious
     - The register port answers a transfer only while ``reg_req`` is high
       and has not fallen since it was taken. A withdrawn transfer ends
       without ``reg_ack`` and without read data, and the interface says so.
     - Bench test ``held_request`` in the ``resets+held_request`` run, and
       its monitor in every run that ``reg_ack`` never rises while
       ``reg_req`` is low.
