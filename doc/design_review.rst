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
