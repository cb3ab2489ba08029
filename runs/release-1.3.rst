Release 1.3
===========

Release 1.3 is cut from the databases of the clean-checkout ``make signoff``
at commit 7a79c74 (runs route-9 and top-route-12, ``runs/signoff-clean.rst``),
in which both levels end in SIGNOFF PASS. Against release 1.2 it adds the
data and clock-path transition limits of every mode, the 0.45 pF load on
every slice output, the boundary limits in the slice's timing views, the
routed ECO with its 15% margin at both levels, spare cells at both levels,
the delta SRAM clock balance of the top's tree, and the hand-off views with
on-chip variation. Once the run had recorded its figures, ``runs/signoff.csv``
was committed (935e336 for the slice and 7572c1f for the top) and ``signoff run --release`` was run on each
level with its own ``--out``, from a checkout at that commit that reads the
run's build folder.

Verdicts
--------

.. code-block:: text

   tfe_slice  SIGNOFF PASS tfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tfe_top    SIGNOFF PASS tfe_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check compares every main figure with ``runs/signoff.csv``, within
2%, and passes at both levels.

Hand-off files
--------------

``make handoff handoff-check`` was run again in the run's checkout at
026d016, which adds the views' guard band of 5 ps (c0ffe55) and the records,
from the same databases, and both manifests record the tree as clean (sizes
in bytes; each folder's ``MANIFEST.txt`` gives the hash and source of every
file):

.. list-table::
   :header-rows: 1

   * - File
     - ``tfe_top``
     - ``tfe_slice``
   * - GDS
     - 67,503,064
     - 32,693,998
   * - LEF abstract
     - 192,771
     - 84,929
   * - Netlist without supplies and fill
     - 2,355,801
     - 4,691,158
   * - Netlist with supplies and every cell
     - 14,791,575
     - 8,083,259
   * - Liberty, late and early, slow / typical / fast
     - 348,363 and 348,364 / 348,360 and 348,361 / 348,366 and 348,367
     - 236,351 and 236,354 / 236,366 and 236,367 / 236,368 and 236,368
   * - SPEF slow / typical / fast
     - 19,944,055 / 19,949,039 / 19,956,090
     - 26,613,604 / 26,619,392 / 26,628,772
   * - SDC func / shift
     - 184,828 / 181,498
     - 114,578 / 113,666
   * - Spare cells
     - 26,253 (306 cells in 17 groups)
     - 21,669 (252 cells in 14 groups)

``make handoff-check`` timed the top as a black box from its views, read as
the integration notes say, and found no compared arc more optimistic than
flat timing. The closest arcs were 5 ps pessimistic at both corners (setup
on ``frame_ready``, hold at ``pen_data[58]``). The abstracts match their
routed databases, and the hand-off SDCs stand alone. In the make signoff run
itself, before the guard band, the closest arcs had read +0.000 ns.

Not run or not met
------------------

- The pictures in ``runs/`` were made from the same databases by
  ``make pictures`` after the hand-off.
- The stricter antenna deck on the top's GDS fails at three delta SRAM clock
  pins, 6 markers up to a ratio of 257.5 (``runs/sram-clock-balance.rst``).
  The sign-off command's antenna check passes.
- Read with the hand-off SDC at the fast corner, the black box gives
  ``frame_ready`` a hold slack of -0.249 ns. The hand-off SDC keeps the
  reference registers of the slow corner, which makes that input's hold
  budget 0.425 ns tighter than the project's own constraints at the fast
  corner, under which flat timing gives +0.181 ns. The check compares the
  two after that difference, so it passes.
- In the top's fast views the largest rising clock tree path of
  ``core_clk`` reads 0.719 ns, below the smallest, 1.108 ns. The slow and
  typical views and the slice's are ordered. The cause was not traced.
