Register port: a request held through a reset
==============================================

A master may keep ``reg_req`` high after its ``reg_ack``. When ``reg_rst_n``
(250 ns) or ``core_rst_n`` (1000 ns) then comes, the register port takes the
still-high request as a new transfer 4 to 6 ``reg_clk`` cycles after the
release, which the master cannot see. The register port of b05081e raised
``reg_ack`` for such a transfer when the acknowledge came back across the
crossing, whether or not ``reg_req`` was still high. A master that lowered
``reg_req`` in that window and started its next transfer at once got the
old transfer's acknowledge and read data, and a write was acknowledged but
never made.

Fix
---

At 48a8e95 the register port answers a transfer only while ``reg_req`` is
high and has not fallen since the transfer was taken. A flag is set when
``reg_req`` is low in ``REG_REQUEST``. A transfer whose request fell is
finished through ``REG_RELEASE``, which lowers the request level and lets
the crossing's handshake end, without ``reg_ack`` and without loading
``reg_rdata``. The access itself may still be made.

Test
----

The bench test ``held_request`` (run ``resets+held_request``) reads
TOUCH_FREQ, keeps ``reg_req`` high after ``reg_ack``, asserts ``reg_rst_n``
for 250 ns or ``core_rst_n`` for 1000 ns half a ``reg_clk`` cycle later,
lowers ``reg_req`` k cycles after the release for every k from 0 to 19, and
starts the next transfer as soon as ``reg_ack`` is low: a write of
PEN_FREQ with its read-back, and a read of a known value (PEN_FREQ after
``reg_rst_n``, FILTER's reset value after ``core_rst_n``). A monitor in
every run fails the bench when ``reg_ack`` rises at an edge that sampled
``reg_req`` low.

With b05081e's register port in a scratch copy, the run failed (16 errors,
at k = 5 to 7 after ``reg_rst_n`` and k = 3 to 5 after ``core_rst_n``) and
the other 11 runs passed::

   reg_rst_n, request withdrawn 5 cycles after the release: write then read-back of 0011 reads 00005a40, expected 00005a51
   reg_rst_n, request withdrawn 5 cycles after the release: next read of 0011 reads 00001234, expected 00005a50
   reg_ack rose while reg_req was low (reg_addr 0011, reg_rdata 00001234)
   core_rst_n, request withdrawn 3 cycles after the release: write then read-back of 0011 reads 00000000, expected 0000c331
   core_rst_n, request withdrawn 3 cycles after the release: next read of 0013 reads 00000000, expected 00000c04
   BENCH FAIL (16 errors)

With 48a8e95's register port, ``signoff run signoff/tfe_top.toml --only
lock,design,bench,coverage,mutants`` passed at f55baab, every run BENCH PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 48a8e95 without the test
     - f55baab with the test
   * - Lines covered
     - 99.24% (1,167 of 1,176)
     - 99.49% (1,170 of 1,176)
   * - Branches covered
     - 98.28% (514 of 523)
     - 98.47% (515 of 523)
   * - ``resets`` run, simulated
     - 649 us
     - 849 us
   * - All runs, RTL simulation
     - 21.1 s
     - 22.0 s

The test reaches the branch that finishes a withdrawn transfer, which no
run reached before. Mutants at f55baab: 27 of 30 and 17 of 20 in control
logic.

Not checked
-----------

- The release comes at one phase of ``reg_clk`` in each run. On b05081e only
  3 of the 20 delays after each reset showed the fault, so a fault with a
  narrower window at another phase could pass.
- The held request is a read of TOUCH_FREQ. A held write, a read of the
  readback window and an unmapped address are not tried, and whether the
  withdrawn transfer's access is made is not observed.
- Each reset is applied alone at its minimum length; both together and
  ``adc_rst_n`` are not tried.
- ``reg_req`` is low for one cycle before the next transfer, never for none.
- The monitor is off while the bench does not judge, as in the random
  traffic of ``reset_min`` before its first core reset.

Bound after a withdrawn request
-------------------------------

The interface's table of ``reg_req`` to ``reg_ack`` gave 5 ``reg_clk``
cycles for any access outside the readback window and the configuration
writes. A read of PEN_FREQ raised one cycle after the master lowered a held
read of TOUCH_FREQ, which the block had taken again after ``reg_rst_n`` or
``core_rst_n``, got its ``reg_ack`` 9 cycles after its ``reg_req``. The
register half had to finish the withdrawn transfer first.

Counted from ``rtl/tfe_reg_port.sv``: a transfer taken at edge T leaves
``REG_REQUEST`` for ``REG_RELEASE`` at the edge at which its ``reg_ack``
would have risen, T + B\ :sub:`w` - 1, where B\ :sub:`w` is its bound from
the table. The core half drops the acknowledge at most 4 core cycles
(34.8 ns, one of them the synchronizer's extra edge) after the request
level falls, the level crosses back in two
``reg_clk`` edges, and the register half is idle at the third edge and takes
the next request at the fourth. That request rose at T + 1 at the earliest,
so its ``reg_ack`` comes at most B\ :sub:`w` + B\ :sub:`n` + 1 cycles after
its ``reg_req``. The table's bounds allow a synchronizer one more edge when
its input changes in the setup window (the RTL simulation gives 4 where the
table gives 5), and the sum keeps that allowance for both transfers. The
release needs none, since the acknowledge falls 6.9 ns or more before the
next ``reg_clk`` edge. The interface now gives the sum, and a last column
with the bound after a withdrawn access of any kind (a readback that waits,
15 cycles).

A scratch bench outside the repository (``tfe_top`` RTL with the SRAM
models, one-set slots running, four seeds with different clock phases,
6,000 rounds each) raised a request, lowered it one edge after the block
took it, raised the next one at the following edge, and recorded the
longest ``reg_req`` to ``reg_ack`` of the next request. Every third round
lowered the request up to three edges later instead, and those rounds are
not in the figures. ``reg_ack`` was low at the edge after every withdrawal,
and the read data was not compared. The longest of the four seeds against
the bound:

.. list-table::
   :header-rows: 1

   * - Withdrawn, then next
     - Longest seen
     - Bound
   * - Other access, then other access
     - 9
     - 11
   * - Other access, then configuration write
     - 13
     - 15
   * - Other access, then readback
     - 20
     - 21
   * - Configuration write, then other access
     - 13
     - 15
   * - Configuration write, then configuration write
     - 13
     - 19
   * - Configuration write, then readback
     - 20
     - 25
   * - Readback, then other access
     - 20
     - 21
   * - Readback, then configuration write
     - 20
     - 25
   * - Readback, then readback
     - 22
     - 31

Each figure seen is the sum of the single transfers' longest figures in
RTL simulation plus one (4 for another access, 8 for a configuration write,
15 for a readback), except where both accesses would wait. The bound takes
both waits in full. Whether slot commits and node updates can hold both the
withdrawn and the next access that long was not derived, and the simulation
never showed it. The project's bench does not check these bounds.
