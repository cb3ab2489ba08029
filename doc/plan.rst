Jubail-TFE plan
===============

Processing
----------

This section defines the arithmetic exactly. The reference model
(``model/tfe_model.py``) and the RTL follow it bit for bit. C is ``CHANNELS``.
Integers are two's complement. ``>>>`` is an arithmetic shift right (floor),
``>>`` a logical one, and sat(x, lo, hi) clamps x to [lo, hi].

Sample sets and channels
~~~~~~~~~~~~~~~~~~~~~~~~

Each FIFO word carries the 48 data bits, a 2-bit beat index and a ``first``
bit. The write side counts valid words since the last ``adc_clk`` cycle
without valid, modulo B = ceil(C/4), and sets ``first`` on the first valid word
after a cycle without valid. Beat b lane i is channel 4b+i, and lanes with
4b+i >= C are ignored.

At a slot start the slice discards words until one with ``first`` set
arrives. That word starts set 0. From then on a word with ``first`` set and a
beat index other than 0 can't occur, and a gap is detected on the read side as
a word with ``first`` set while the expected beat is not 0, which breaks the
set and raises ``status_error``. After ``length`` complete sets the slice
reports ``status_done`` and discards further words until the next slot start.

NCO
~~~

The touch and pen NCOs are 16-bit phase accumulators. At set n of a slot
(n = 0 first) the phase is n times the step (``TOUCH_FREQ`` or ``PEN_FREQ``),
modulo 2^16, so both restart at 0 at every slot start. The table index is
k = phase[15:8]. The sine and cosine of index k are

.. code-block:: text

   S(k) = round(511 * sin(2*pi*(k + 0.5) / 256))
   sin_value(k) = S(k)
   cos_value(k) = S((k + 64) mod 256)

S is stored as a 64-entry quarter wave T(j) = S(j), j = 0 to 63, with
S(k) = T(j) for quadrant 0, T(63-j) for quadrant 1, -T(j) for quadrant 2 and
-T(63-j) for quadrant 3, where k = 64 * quadrant + j. The half-step offset makes
every quadrant a mirror image with no special entry. Values are 10-bit signed
(-511 to 511).

Mixer and accumulators
~~~~~~~~~~~~~~~~~~~~~~

For every channel c and set n, with sample x (12-bit signed):

.. code-block:: text

   touch_i[c] += x * cos_value(touch phase)     touch_q[c] += x * sin_value(touch phase)
   pen_i[c]   += x * cos_value(pen phase)       pen_q[c]   += x * sin_value(pen phase)

Products are 22 bits and accumulators 30 bits, cleared at the slot start.
With at most 256 sets no accumulator overflows.

Magnitude
~~~~~~~~~

For an accumulator pair (I, Q) and shift m = ``MAG_SHIFT``:

.. code-block:: text

   a(v) = (v < 0 ? ~v : v) >> m        (one's complement, so |v| - 1 for v < 0)
   hi = max(a(I), a(Q))    lo = min(a(I), a(Q))
   magnitude = sat(hi + (lo >> 2) + (lo >> 3), 0, 65535)

The touch magnitude of a touch slot is the node's raw value. The pen magnitude
of a touch slot goes to the pen register set of its line's parity and is used
for crosstalk. The pen magnitude of a listen slot goes to the peak search.

Node update
~~~~~~~~~~~

A node-state word is ``{coefficient[11:0], baseline[19:0]}``: a signed 12-bit
coefficient and an unsigned baseline with four fraction bits. For node (line,
channel) with raw value r, pen magnitude p (same slot), and the filter fields
k = ``iir_shift``, s = ``xtalk_shift``, T = ``TOUCH_THRESHOLD``,
P = ``LMS_THRESHOLD``:

.. code-block:: text

   crosstalk = (coefficient * p) >>> s
   corrected = sat(r - crosstalk, 0, 65535)
   level     = (baseline + 8) >> 4
   residual  = corrected - level
   delta     = sat(residual, -32768, 32767)
   touched   = (level - corrected) > T

   if seed:
       coefficient' = 0
       baseline'    = r << 4
       delta        = 0
   else:
       baseline'    = touched ? baseline
                              : sat(baseline + (((corrected << 4) - baseline) >>> k), 0, 2^20 - 1)
       coefficient' = (not touched and p > P) ? sat(coefficient + sign(residual), -2048, 2047)
                                              : coefficient

sign(residual) is +1, 0 or -1. The coefficient moves with the sign of the
residual, so a positive crosstalk raises it until the corrected value meets
the baseline.

Peak search and centroid
~~~~~~~~~~~~~~~~~~~~~~~~

After a listen slot each slice reports the largest pen magnitude
(``pen_peak``) and its channel (``pen_channel``, the lowest channel on a tie),
the magnitudes of its neighbours in the slice (``pen_left``, 0 at channel 0;
``pen_right``, 0 at channel C-1), and the magnitudes of channels 0
(``pen_first``) and C-1 (``pen_last``).

The top takes the slice with the largest peak (the lowest slice on a tie) as
the global peak, at panel channel g = C * slice + ``pen_channel``, with
magnitude P. Its left neighbour L is ``pen_left``, or ``pen_last`` of the slice
below when ``pen_channel`` is 0 (0 for slice 0). Its right neighbour R is
``pen_right``, or ``pen_first`` of the slice above when ``pen_channel`` is C-1
(0 for slice 3). Then

.. code-block:: text

   numerator   = R - L
   denominator = L + P + R
   fraction    = denominator == 0 ? 0 : floor(|numerator| * 256 / denominator)
   position    = 256 * g + (numerator < 0 ? -fraction : fraction)
   detected    = P > PEN_THRESHOLD

Since L and R never exceed P, |fraction| is at most 128 and the position is
never negative. The quotient is found by a radix-4 restoring divider in four
steps.

Slice interface
---------------

Every signal between a slice and the top is registered on both sides. Pulses
are one core cycle long. All four slices receive the same inputs in the same
cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``slot_start``, ``slot_kind[1:0]``, ``slot_line[4:0]``, ``slot_length[7:0]``
     - in
     - Start a slot. The slice clears its accumulators, latches the NCO steps
       and the magnitude shift, and waits for a word with ``first`` set. A start
       during a slot abandons that slot.
   * - ``slot_commit``
     - in
     - Commit the touch slot that has reported done: write the C touch
       magnitudes to the raw frame bank at {``slot_line``, channel} and the C
       pen magnitudes to the pen register set of the line's parity. It takes
       at most C + 8 cycles, and the top sends nothing else to the slice in
       that time but ``update_start``.
   * - ``slot_cancel``
     - in
     - Abandon the current slot. Nothing is written.
   * - ``update_start``, ``update_pair[3:0]``, ``update_seed``
     - in
     - Run the node update of a pair. If a commit is still running, the update
       starts in the cycle after it ends, which is the same cycle in every
       slice. Nodes go in the order (2p, 0), (2p+1, 0), (2p, 1), (2p+1, 1), ...
       (2p+1, C-1).
   * - ``cfg_write``, ``cfg_addr[2:0]``, ``cfg_data[15:0]``
     - in
     - Write a slice configuration register: 0 touch step, 1 pen step, 2
       magnitude shift [3:0], 3 filter {xtalk_shift[11:8], iir_shift[3:0]}, 4
       touch threshold, 5 LMS threshold.
   * - ``rb_req``, ``rb_bank[1:0]``, ``rb_addr[8:0]``
     - in
     - Read one SRAM word. The top sends no new request until ``rb_valid``.
   * - ``rb_valid``, ``rb_data[31:0]``
     - out
     - Readback word.
   * - ``status_done``
     - out
     - The slot has ``slot_length`` complete sets. For a listen slot this comes
       with ``pen_valid``.
   * - ``status_error``
     - out
     - The slot lost words (the FIFO was held in reset by either of its resets) or a set was broken.
   * - ``pen_valid``, ``pen_peak``, ``pen_channel``, ``pen_left``, ``pen_right``, ``pen_first``, ``pen_last``
     - out
     - Local pen peak of a listen slot.
   * - ``delta_valid``, ``delta_line[4:0]``, ``delta_channel[3:0]``, ``delta_data[15:0]``
     - out
     - One delta per cycle during a node update, in node order.
