Release 1.1
===========

Release 1.1 is cut from the databases of the clean-checkout ``make signoff``
at commit 6636dac (runs route-7 and top-route-7, ``runs/signoff-clean.rst``),
in which both levels end in SIGNOFF PASS. Once that run had recorded its
figures, ``runs/signoff.csv`` was committed (a17911b) and the checkout brought
to that commit, so that the release runs compare with the recorded figures
and the tree is clean. ``signoff run --release`` was then run on each level
with its own ``--out``.

Verdicts
--------

.. code-block:: text

   tfe_slice  SIGNOFF PASS tfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tfe_top    SIGNOFF PASS tfe_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passes at both levels, since every main figure lies within
2% of ``runs/signoff.csv``. Release 1.0 (``runs/release-1.0.rst``) had failed
at the top on the port buffer load of ``scan_out[1]``, which the routed ECO
now avoids.

Hand-off files
--------------

``make handoff handoff-check`` was run again in the same checkout at a17911b,
from the same databases, and both manifests record the tree as clean (sizes
in bytes; each folder's ``MANIFEST.txt`` gives the hash and source of every
file):

.. list-table::
   :header-rows: 1

   * - File
     - ``tfe_top``
     - ``tfe_slice``
   * - GDS
     - 66,583,080
     - 32,458,568
   * - LEF abstract
     - 192,742
     - 84,841
   * - Netlist without supplies and fill
     - 2,282,753
     - 4,658,615
   * - Netlist with supplies and every cell
     - 14,689,436
     - 8,052,995
   * - Liberty slow / typical / fast
     - 333,296 / 333,293 / 333,300
     - 227,684 / 227,681 / 227,684
   * - SPEF slow / typical / fast
     - 19,223,273 / 19,228,086 / 19,235,138
     - 26,352,301 / 26,358,162 / 26,367,614
   * - SDC func / shift
     - 185,189 / 181,859
     - 117,900 / 116,988

The slice's files have the sizes of release 1.0, because route-7 was rebuilt
bit for bit.

``make handoff-check`` timed the top as a black box from its views. Worst
slack at the slow corner: port to register 0.868 ns setup and 0.743 ns hold,
register to port 1.870 ns setup and 0.451 ns hold. At the fast corner: 0.254
ns hold port to register and 0.148 ns register to port. The abstracts match
their routed databases, and the hand-off SDCs stand alone
(``runs/handoff-check.rst``).

Not run or not met
------------------

- The hand-off Liberty carries no on-chip variation derate. On the
  ``frame_ready`` input the black box reads 0.241 ns of setup better than
  flat timing (``doc/integration.rst``, Open items and estimates).
- The pictures in ``runs/`` were made from the same databases by
  ``make pictures`` after the release runs.
