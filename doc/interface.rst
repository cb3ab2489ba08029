Jubail-TFE interface
====================

This document describes what you see at the ports and registers of ``tfe_top``.
It is written so that a testbench can be built from it alone. The processing
arithmetic that produces the deltas and the pen report is defined in the plan
(section Processing), and every number here holds at ``CHANNELS`` = 10 unless a
formula in ``CHANNELS`` (written C) is given.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 115 MHz (8.695 ns). All processing runs on it.
   * - ``adc_clk``
     - in
     - ADC clock, 6 MHz (166.666 ns), asynchronous to the core clock. The four
       ADC buses are sampled on its rising edge.
   * - ``reg_clk``
     - in
     - Register port clock, 24 MHz (41.666 ns), asynchronous to both others.
   * - ``core_rst_n``, ``adc_rst_n``, ``reg_rst_n``
     - in
     - Active-low resets of the three domains, asynchronous. Minimum lengths
       are given below.

All three clocks must run while any reset is asserted, since every reset is
released through synchronizers and some cross into other domains.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must stay low for at least the time below. Each figure covers three
cycles of every clock that receives the reset through a synchronizer and the
deepest handshake that the reset must clear. The derivation is in the plan
(section Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 1000 ns (six ``adc_clk`` cycles)
     - All core logic of both levels, the read side of every sample FIFO, and,
       through synchronizers, the write side of every sample FIFO and the
       register clock half of the register port.
   * - ``adc_rst_n``
     - 1000 ns (six ``adc_clk`` cycles)
     - The write side of every sample FIFO and, through synchronizers, its read
       side. A slot in progress, and every slot that the slices start before
       the release has passed the synchronizers, is aborted (see Slot
       scheduling).
   * - ``reg_rst_n``
     - 250 ns (six ``reg_clk`` cycles)
     - The register clock half of the register port and, through a
       synchronizer, the handshake state of its core half.

A reset of one domain alone leaves the configuration registers, the slot
table, the node state and the delta buffer of the other domains as they are.
Only ``core_rst_n`` clears the registers and requests a seed frame.

ADC buses
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``adcK_data[47:0]`` (K = 0 to 3)
     - in
     - ``adc_clk``
     - Four 12-bit two's-complement samples. Bits [12i+11:12i] carry lane i.
   * - ``adcK_valid``
     - in
     - ``adc_clk``
     - The word on ``adcK_data`` is a sample word.

Bus K carries panel channels CK to CK+C-1 (10K to 10K+9 at C = 10). A
*sample set* is one sample of every channel of the bus, sent as
ceil(C/4) consecutive valid words called *beats*. Beat b lane i carries slice
channel 4b+i. At C = 10 or 14 lanes 2 and 3 of the last beat are not used.

The AFE must follow these rules:

1. After ``afe_slot_strobe`` it holds ``adcK_valid`` low for at least one
   ``adc_clk`` cycle, and the first valid word after that gap is beat 0 of the
   slot's first set. It also holds valid low for at least one cycle after its
   own reset.
2. Within a slot, ``adcK_valid`` stays high for all beats of a set. It may go
   low between two sets, but never in the two ``adc_clk`` cycles before the
   next ``afe_slot_strobe`` reaches it. This does not bind a strobe that the
   AFE cannot foresee (one that follows an abort or a time-out). A set that
   such a strobe meets can break the slot's first set, and the slot is then
   aborted.
3. It may go on converting after the slot's last set until the next strobe.
   Those words are discarded.

The core finds the channel of each word from its beat index, which counts
valid words since the last cycle without valid. A word with valid low in the
middle of a set (a gap before the set's last beat) breaks the set. The slot is
then aborted in every slice (see Slot scheduling).

While ``adc_rst_n`` or ``core_rst_n`` is asserted, and until both have been
released through their synchronizers, ADC words are dropped.

AFE control
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``afe_drive_sel[4:0]``
     - out
     - ``core_clk``
     - Drive line of the current touch slot. Holds its value outside touch
       slots.
   * - ``afe_drive_en``
     - out
     - ``core_clk``
     - High for the whole of a touch slot, from its strobe to the next strobe or
       to the end of the frame.
   * - ``afe_beacon``
     - out
     - ``core_clk``
     - Beacon data. During a pen beacon slot it sends the ``BEACON`` pattern,
       most significant bit first, one bit every ``BEACON.period`` core cycles,
       repeating. It is low outside beacon slots.
   * - ``afe_slot_strobe``
     - out
     - ``core_clk``
     - One-cycle pulse at the start of every slot, repeated slots included. The
       other three outputs change in the same cycle.

All four outputs are registered and are low after ``core_rst_n``.
``afe_drive_en`` and ``afe_beacon`` go low when the scheduler ends the frame,
after its last slot (and, for a touch slot, its commit), also when the next
frame follows at once. ``afe_beacon`` goes on with the pattern from a beacon
slot's last set to the next strobe.

Delta frame stream
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``frame_data[31:0]``
     - out
     - ``core_clk``
     - Stream word.
   * - ``frame_valid``
     - out
     - ``core_clk``
     - ``frame_data`` holds a word.
   * - ``frame_ready``
     - in
     - ``core_clk``
     - The receiver takes the word in this cycle.

A word is transferred in each cycle in which ``frame_valid`` and
``frame_ready`` are both high. The block offers words at an average rate of at
most one every two cycles. With ``frame_ready`` high, two words go back to
back, then a pause. After ``frame_ready`` was low, up to three go back to back.
Counted from the cycle in which the header is first offered, a frame takes at
least 2(64C + 1) - 2 cycles. Once ``frame_valid`` is high, it and
``frame_data`` hold until the transfer. ``frame_valid`` never depends on
``frame_ready`` in the same cycle.

A frame is streamed as one header word followed by 64C delta words (640 at
C = 10), in this order:

.. code-block:: text

   header
   for line = 0 to 31
     for channel = 0 to C-1
       {delta of slice 1, delta of slice 0}
       {delta of slice 3, delta of slice 2}

The header is ``{frame_number[15:0], channels[3:0], 11'b0, seed}``, where
``frame_number`` is the number of the frame (the first frame after
``core_rst_n`` is 0), ``channels`` is C, and ``seed`` is 1 for a seed frame.
Every frame started since ``core_rst_n`` takes the next number, streamed or
not, modulo 65536. A delta is a 16-bit two's-complement value. Slice s
channel c is panel channel Cs+c.

Only complete frames are streamed. A frame is complete when every one of the
16 drive-line pairs was updated in it (see Slot scheduling). An incomplete
frame is not streamed, is counted in ``DROP_COUNT.bad``, and its buffer is
filled again by the next frame. A complete frame that ends while the previous
frame is still being streamed is dropped and counted in ``DROP_COUNT.busy``.
So with ``frame_ready`` held low, the stream shows the first complete frame
(its first word waits in ``frame_data``) and every later frame is dropped
until the stream has finished.

Frame drain: from the ``adc_clk`` edge that writes the last word of a frame's
last touch slot to the cycle in which the frame's header is first offered on
``frame_valid`` (with the stream idle), at most 35C core cycles pass, provided
that slot is the last entry of the table.

Pen report
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``pen_data[63:0]``
     - out
     - ``core_clk``
     - Pen report, valid in the cycle of ``pen_valid`` and held until the next
       report.
   * - ``pen_valid``
     - out
     - ``core_clk``
     - One-cycle pulse, one for every pen-listen slot that completed in all
       four slices. With ``CONTROL.pen_detected_only`` set, only for those
       whose report carries ``detected`` = 1.

.. list-table:: Pen report fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - position
     - Pen position in 1/256 channel: 256 times the global peak channel plus
       the signed centroid fraction.
   * - [31:16]
     - peak
     - Pen magnitude of the peak channel.
   * - [39:32]
     - channel
     - Global peak channel, 0 to 4C-1.
   * - [43:40]
     - entry
     - Slot table entry of the listen slot.
   * - [44]
     - detected
     - The peak is above ``PEN_THRESHOLD``.
   * - [47:45]
     - zero
     -
   * - [63:48]
     - frame
     - ``frame_number`` of the frame that holds the listen slot.

Pen latency: from the ``adc_clk`` edge that writes the last word of a listen
slot's last set on the latest of the four buses to ``pen_valid`` high, at most
20 core cycles pass. ``pen_valid`` is never high while ``core_rst_n`` is
asserted, and a listen slot that is aborted gives no report. A listen slot
that ``CONTROL.pen_detected_only`` drops leaves ``pen_valid`` low and
``pen_data`` at the last report given. The frame stream, the counters and
``STATUS`` are the same with the field at 0 and at 1.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``reg_req``
     - in
     - ``reg_clk``
     - Request, four-phase.
   * - ``reg_we``
     - in
     - ``reg_clk``
     - Write when high, read when low. Stable while ``reg_req`` is high.
   * - ``reg_addr[15:0]``
     - in
     - ``reg_clk``
     - Register address (one address for each 32-bit register). Stable while
       ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - ``reg_clk``
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - ``reg_clk``
     - Acknowledge, four-phase.
   * - ``reg_rdata[31:0]``
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read.

A transfer runs as follows. The master raises ``reg_req`` with the address,
direction and data, and keeps them until ``reg_ack`` rises. The block performs
the access in the core domain and raises ``reg_ack``. The master then lowers
``reg_req``, and the block lowers ``reg_ack``. The master may raise
``reg_req`` again only after ``reg_ack`` is low.

Counted from the ``reg_clk`` edge on which ``reg_req`` rises, ``reg_ack``
rises within the ``reg_clk`` cycles below, at the clock frequencies above and
C = 10. It falls at most 4 ``reg_clk`` cycles after ``reg_req`` falls.

.. list-table::
   :header-rows: 1

   * - Access
     - ``reg_req`` to ``reg_ack``, at most
     - After a withdrawn request, at most
   * - Readback (0x8000 to 0x9FFF)
     - 6, or 15 when it waits for a slot commit and a node update
     - 22, or 31 when it waits
   * - Configuration write (0x0010 to 0x0015)
     - 5, or 9 when it waits for a slot commit
     - 21, or 25 when it waits
   * - Any other access
     - 5
     - 21

If the master lowers ``reg_req`` before ``reg_ack`` rises, the access may
still be made, and no ``reg_ack`` is given for it and ``reg_rdata`` is not
loaded. A request raised after that is taken as a new transfer once the
withdrawn one has finished, so its ``reg_ack`` can take as long as both
accesses together plus one cycle. The last column gives that bound for a
withdrawn access of any kind. When you know the kind of the withdrawn
access, add its figure and the new access's figure from the middle column
and one cycle (11 for a read of ``PEN_FREQ`` after a withdrawn read of
``TOUCH_FREQ``).

While ``reg_rst_n`` or ``core_rst_n`` is asserted, and until both are released
through their synchronizers, ``reg_ack`` stays low and no access is made. Because
``core_rst_n`` reaches the register clock half only through a synchronizer,
``reg_ack`` falls up to three ``reg_clk`` cycles after ``core_rst_n`` is
asserted, and in that window it can still rise for an access that was made
before the reset. A
request that is still high when both resets have ended is taken as a new
transfer, so a write that was cut off by a reset is performed after it. The
master cannot see whether that happened, so when it lowers such a request
without a ``reg_ack``, it must allow its next request the time of the last
column. A
write is performed whole or not at all. A write to a read-only or unmapped
address is ignored and a read of an unmapped address returns 0, both with a
normal acknowledge.

Registers
---------

Reset values are those after ``core_rst_n``. Fields not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - [31:0] 0x54464501
   * - 0x0001
     - ``CONTROL``
     - RW
     - [0] ``run`` (0). [1] ``recalibrate`` (0): writing 1 requests a seed
       frame. Writing 0 to ``recalibrate`` has no effect. It reads 1 until
       the seed frame starts. [2]
       ``pen_detected_only`` (0): while 1, a listen slot whose report would
       carry ``detected`` = 0 gives no report. Write ``CONTROL`` from a value
       that you keep, never from a read-back, since bit 1 of a read-back can
       request a second seed frame.
   * - 0x0002
     - ``STATUS``
     - RO
     - [0] ``active``: a frame is in progress. [1] ``seed_pending``: the
       next frame to start is a seed frame (0 during a seed frame, unless
       ``recalibrate`` is written in it). [2] ``streaming``. [3]
       ``last_bad``: the last frame that ended was incomplete. [7:4]
       ``entry``: current table entry. [12:8] ``line``: current drive line.
   * - 0x0003
     - ``FRAME_COUNT``
     - RO
     - [15:0] ``started``: frames started. [31:16] ``streamed``: frames whose
       stream has started.
   * - 0x0004
     - ``DROP_COUNT``
     - RO
     - [15:0] ``busy``: complete frames dropped while streaming. [31:16]
       ``bad``: incomplete frames.
   * - 0x0005
     - ``SLOT_COUNT``
     - RO
     - [15:0] ``retried``: aborted slots. [31:16] ``timeouts``: slots aborted
       by the time-out.
   * - 0x0006
     - ``TABLE_LENGTH``
     - RW
     - [4:0] number of table entries, 1 to 16 (16). 0 is taken as 16 and
       values above 16 as 16. It reads back as written.
   * - 0x0007
     - ``TIMEOUT``
     - RW
     - [19:0] slot time-out in core cycles (0xFFFFF).
   * - 0x0008
     - ``BEACON``
     - RW
     - [15:0] ``pattern`` (0). [31:16] ``period`` in core cycles (0, taken as
       1).
   * - 0x0009
     - ``PEN_THRESHOLD``
     - RW
     - [15:0] pen detection threshold (0).
   * - 0x0010
     - ``TOUCH_FREQ``
     - RW
     - [15:0] touch NCO step per sample set (0).
   * - 0x0011
     - ``PEN_FREQ``
     - RW
     - [15:0] pen NCO step per sample set (0).
   * - 0x0012
     - ``MAG_SHIFT``
     - RW
     - [3:0] magnitude shift (0).
   * - 0x0013
     - ``FILTER``
     - RW
     - [3:0] ``iir_shift`` (4). [11:8] ``xtalk_shift`` (12).
   * - 0x0014
     - ``TOUCH_THRESHOLD``
     - RW
     - [15:0] touch threshold (0xFFFF).
   * - 0x0015
     - ``LMS_THRESHOLD``
     - RW
     - [15:0] pen magnitude above which the coefficient learns (0xFFFF).
   * - 0x0020 to 0x002F
     - ``SLOT_TABLE[i]``
     - RW
     - [7:0] ``length`` in sample sets, 0 taken as 256. [9:8] ``kind``: 0
       touch, 1 pen beacon, 2 pen listen, 3 taken as beacon. [13:10]
       ``first_pair``. [18:14] ``pairs``: count of pairs, 1 to 31, 0 taken as
       16. 17 to 31 run that many pairs, the pair index wrapping from 15 to
       0. All fields reset to 0.
   * - 0x8000 to 0x9FFF
     - ``READBACK``
     - RO
     - SRAM readback window, see below.

Status timing
~~~~~~~~~~~~~

Every ``STATUS`` field and counter changes in the core cycle in which the
block acts on the event that it shows, or at most one core cycle later. At the
ports this gives the times below.

.. list-table::
   :header-rows: 1

   * - Event
     - Fields
     - Change
   * - Frame start
     - ``FRAME_COUNT.started``, ``active`` rises, ``seed_pending`` and
       ``CONTROL.recalibrate`` fall, ``entry`` goes to 0
     - 2 core cycles before the frame's first ``afe_slot_strobe``
   * - Next table entry
     - ``entry``
     - 2 core cycles before the entry's first strobe
   * - Touch slot start
     - ``line``
     - With the slot's strobe
   * - Abort
     - ``SLOT_COUNT``
     - 1 core cycle before the repeat's strobe, or at least 2 before the next
       strobe when the slot is not repeated
   * - Stream start
     - ``FRAME_COUNT.streamed``, ``streaming`` rises
     - In the first cycle of the header on ``frame_valid``
   * - Stream end
     - ``streaming`` falls
     - In the cycle after the transfer of the last word
   * - Frame close
     - ``DROP_COUNT``, ``last_bad``
     - In the cycle in which the frame's header is, or would be, first offered
   * - Frame close
     - ``active`` falls, ``seed_pending`` rises after an incomplete seed frame
     - 1 core cycle after the frame closes
   * - Write of ``recalibrate`` = 1
     - ``seed_pending`` and ``CONTROL.recalibrate`` rise
     - 1 core cycle after the write is made, before its ``reg_ack``

Readback window
~~~~~~~~~~~~~~~

Address 0x8000 + 0x800 s + 0x200 b + a reads word a of bank b of slice s.
Bank 0 is the even node-state bank and bank 1 the odd one (256 words of
``{coefficient[11:0], baseline[19:0]}``, a = {pair, channel}). Bank 2 is the
raw frame bank (512 words, a = {line, channel}, the touch magnitude in [15:0]).
Words of channels C to 15 are not written and read as the SRAM holds them.
Bank 3 and the addresses a > 255 of banks 0 and 1 read as 0. A readback waits
while the bank is busy with a node update or a slot commit, and is then served
in a free cycle, so it always completes, and it returns the word as it stands
after any update that was already in progress.

Where requests meet
~~~~~~~~~~~~~~~~~~~

- A configuration write (0x0010 to 0x0015) reaches every slice before its
  ``reg_ack`` rises. NCO steps and the magnitude shift are taken at each slot start, and
  the filter fields and thresholds at each pair update, so a write never
  changes a slot or an update that has started.
- A slot table write takes effect the next time the scheduler starts that
  entry. The scheduler reads an entry once, when it starts it, so an entry
  that is running keeps the values it started with.
- ``TABLE_LENGTH`` is read at each frame start.
- ``TIMEOUT`` is taken at each slot start, repeats included.
- ``BEACON``: a write applies from the next bit of a running beacon slot.
- Clearing ``run`` lets the current frame finish; no new frame starts. Setting
  it starts a frame at the next cycle if none is running.
- ``recalibrate`` takes effect at the next frame start, never in the middle of
  a frame.
- A write of ``CONTROL.pen_detected_only`` and a pen report: a report whose
  ``pen_valid`` would rise after the write's ``reg_ack`` rises follows the new
  value, and one whose ``pen_valid`` would rise before the write's ``reg_req``
  rises follows the old value. For a report in between the order is free:
  either value may apply, and the report is given whole or not at all. Inside
  the block, the field is taken in the core cycle before ``pen_valid`` would
  rise, so a write that lands in that cycle or later applies from the next
  report.
- ``PEN_THRESHOLD`` meets a report as ``CONTROL.pen_detected_only`` does.
  Inside the block it is taken six core cycles before ``pen_valid`` would
  rise.
- A frame that completes while the other buffer is being streamed is dropped,
  as described above.

Slot scheduling
---------------

While ``run`` is set, the scheduler walks the table from entry 0 to entry
``TABLE_LENGTH``-1, and one pass is one frame. A touch entry with
``first_pair`` p and ``pairs`` n runs touch slots on lines 2p, 2p+1, 2p+2, ...,
2(p+n)-1 (pair indices wrap from 15 to 0). A beacon or listen entry runs one
slot. Each slot lasts ``length`` sample sets, counted in every slice from the
first word after the strobe's gap. The slot ends when all four slices have
received ``length`` sets.

A slot is aborted in every slice when any slice loses words (``adc_rst_n`` in
mid-slot, or the FIFO's other reset), when a set is broken by a gap, or when
the slot is not complete ``TIMEOUT`` core cycles after its strobe. An aborted
slot writes nothing and is counted in ``SLOT_COUNT.retried`` (and, for a
time-out, in ``SLOT_COUNT.timeouts``). The scheduler repeats it once at once.
If the repeat fails too, a touch slot's pair is abandoned: the remaining slot
of that pair is skipped, the pair is not updated, and the frame is
incomplete. A listen slot that fails twice gives no report.

The repeat's strobe comes ``TIMEOUT`` + 2 core cycles after the first strobe
for a time-out. It comes within 8 core cycles of the ``adc_clk`` edge that
writes the word that breaks a set, and within 7 core cycles of the assertion
of ``adc_rst_n``. Every slot that the slices start while ``adc_rst_n`` is
asserted, or before its release has passed their synchronizers, is aborted at
once, so an ADC reset abandons the pairs and listen slots scheduled in that
time and can leave this frame and the next incomplete.

After a slot that completes, the next strobe comes at most C + 25 core cycles
(35 at C = 10) after the ``adc_clk`` edge that writes the last word of a touch
slot's last set on the latest of the four buses, and at most 16 core cycles
after that of a beacon or listen slot. While ``run`` is set, the first strobe of
the next frame comes 4 core cycles after the frame's header is first offered,
or would be if the frame were streamed.

After the odd slot of a pair completes, the pair's node update runs in all
four slices, and its deltas are written to the delta buffer. A frame is
complete when all 16 pairs were updated during it. After a ``core_rst_n`` and
after ``recalibrate``, the next frame to start is a seed frame: every node is
seeded (coefficient 0, baseline its raw value) and its deltas are 0. A seed
frame that is incomplete is followed by another seed frame.
