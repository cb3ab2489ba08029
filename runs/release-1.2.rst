Release 1.2
===========

Release 1.2 is cut from the databases of the clean-checkout ``make signoff``
at commit 344bc2f (runs route-7 and top-route-8, ``runs/signoff-clean.rst``),
in which both levels end in SIGNOFF PASS. It differs from release 1.1 in the
slice's LEF, which now carries the antenna areas of the slice's ports, and in
the top, which was routed again with that LEF
(``runs/slice-pin-antennas.rst``). Once the run had recorded its figures,
``runs/signoff.csv`` was committed (6583403) and the checkout brought to that
commit, so that the release runs compare with the recorded figures and the
tree is clean. ``signoff run --release`` was then run on each level with its
own ``--out``.

Verdicts
--------

.. code-block:: text

   tfe_slice  SIGNOFF PASS tfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tfe_top    SIGNOFF PASS tfe_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compares every main figure with ``runs/signoff.csv``, within
2%, and passes at both levels.

Hand-off files
--------------

``make handoff handoff-check`` was run again in the same checkout at 6583403,
from the same databases, and both manifests record the tree as clean (sizes
in bytes; each folder's ``MANIFEST.txt`` gives the hash and source of every
file):

.. list-table::
   :header-rows: 1

   * - File
     - ``tfe_top``
     - ``tfe_slice``
   * - GDS
     - 66,592,862
     - 32,458,568
   * - LEF abstract
     - 192,742
     - 84,841
   * - Netlist without supplies and fill
     - 2,282,215
     - 4,658,615
   * - Netlist with supplies and every cell
     - 14,688,628
     - 8,052,995
   * - Liberty slow / typical / fast
     - 333,296 / 333,293 / 333,300
     - 227,684 / 227,681 / 227,684
   * - SPEF slow / typical / fast
     - 19,235,323 / 19,240,008 / 19,247,054
     - 26,352,301 / 26,358,162 / 26,367,614
   * - SDC func / shift
     - 184,967 / 181,637
     - 117,900 / 116,988

The slice's hand-off files have the sizes of release 1.1, because route-7 was
rebuilt bit for bit and the hand-off abstract already carried the antenna
areas.

``make handoff-check`` timed the top as a black box from its views. Worst
slack at the slow corner: port to register 0.957 ns setup and 0.741 ns hold,
register to port 1.869 ns setup and 0.455 ns hold. At the fast corner: 0.252
ns hold port to register and 0.149 ns register to port. The abstracts match
their routed databases, and the hand-off SDCs stand alone.

Not run or not met
------------------

- The hand-off Liberty carries no on-chip variation derate. On the
  ``frame_ready`` input the black box reads 0.236 ns of setup better than
  flat timing (``doc/integration.rst``, Open items and estimates).
- The pictures in ``runs/`` were made from the same databases by
  ``make pictures`` after the hand-off.
