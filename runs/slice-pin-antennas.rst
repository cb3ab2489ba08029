Antenna areas at the slice pins
===============================

In every top run up to top-route-7 the sign-off command's antenna check
passed with a note that it had not judged the nets into the slices::

   PASS  antenna      1 of 1 items passed, 45 s
           note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of tfe_slice

The check runs ``check_antennas`` on the top's routed database, which holds
the slice as the master that the flow read from the slice's LEF. That LEF came
from ``write_abstract_lef``, which writes no antenna areas, so a top wire that
ends at a slice input had no gate to be judged against. Pointing the
sign-off configuration's ``[[macro]]`` at the hand-off LEF, which has the
areas, changed nothing in a trial run of the check alone on top-route-7,
because the check reads the database and not that file. The stricter antenna
deck on the top's GDS stood in for the command at these nets
(``runs/antenna-strict.rst``).

Fix
---

The slice's views step (``flow/common/final_views.tcl``) now adds to each
port of the LEF the gate and diffusion areas of the cell pins on its net,
read from the cell LEFs in the same way as for the hand-off abstract (the
reading is shared in ``flow/common/antenna_areas.tcl``). 120 input pins get a
gate area and 158 pins a diffusion area, and the antenna lines equal the
hand-off LEF's. The top's flow reads that LEF from its floorplan on, so its
antenna repair sees the nets into the slices as well (commit 344bc2f).

Result
------

Clean-checkout ``make signoff`` at 344bc2f (runs route-7 and top-route-8,
``runs/signoff-clean.rst``)::

   Views: wrote .../tfe_slice_slow.lib and tfe_slice.lef from 6_final, 120 pins with a gate area
   PASS  antenna      1 of 1 items passed, 44 s
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   PASS antenna-strict: 8 markers, none over a ratio of 220 in 6_final.gds (31 rules read)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-7 (6636dac)
     - top-route-8 (344bc2f)
   * - Sign-off antenna check
     - pass, slice inputs not checked
     - pass, slice inputs checked
   * - Antenna violations, first repair round after global route
     - 240
     - 237
   * - Diodes beside the slice pins and the gates they drive
     - 480 and 558
     - 480 and 558
   * - Stricter deck, markers and highest ratio
     - 8 at 200.2
     - 8 at 200.2
   * - Setup WNS, slow (sign-off)
     - +0.206 ns
     - +0.227 ns
   * - Standard cells
     - 15,338
     - 15,327

The diodes that the top's flow already placed beside every slice input and
beside every gate that a slice drives cover these nets, so the repair found
three violations fewer in its first round, where the slice outputs' diffusion
areas now count, and added no diode for them. The stricter deck stays in
``make signoff`` as the project's own check on the top's GDS, because the
kit's deck passes a net that only a higher metal joins to its driver.

Not done: the placed slice abstract that CI's top placement reads
(``flow/common/abstract.tcl``) still has no antenna areas, since no antenna
step runs before routing.
