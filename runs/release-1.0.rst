Release 1.0
===========

Release 1.0 is cut from the databases of the clean-checkout ``make signoff``
at commit bd7bdb7 (runs route-7 and top-route-6, ``runs/signoff-clean.rst``).
``signoff run --release`` was run on each level in that checkout, each with
its own ``--out``, once the level's database was final.

Verdicts
--------

.. code-block:: text

   tfe_slice  SIGNOFF PASS tfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tfe_top    SIGNOFF FAIL tfe_top (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

The top fails two checks:

- electrical: the port buffer ``output434`` (``sg13g2_buf_1``) on
  ``scan_out[1]`` drives 304.8 fF at the slow corner, against 300 fF, in
  both modes. The routed ECO's capacitance repair read this load at the
  limit in its own extraction and left it. The item stands in
  ``signoff/pending``.
- record: the top's release run started before the top's recording run had
  written its figures, so it compared its power of 75.8 mW, which now counts
  the four slices, with the 14.3 mW that ``runs/signoff.csv`` held from
  top-route-3. The recording run of ``make signoff`` then wrote the new
  figures.

The block is therefore not signed off: the slice is, and the top misses by
one electrical item. The release goes on from these databases.

Hand-off files
--------------

Written by ``make handoff`` from route-7 and top-route-6 (sizes in bytes; each
folder's ``MANIFEST.txt`` gives the hash and source of every file):

.. list-table::
   :header-rows: 1

   * - File
     - ``tfe_top``
     - ``tfe_slice``
   * - GDS
     - 66,573,762
     - 32,458,568
   * - LEF abstract
     - 192,742
     - 84,841
   * - Netlist without supplies and fill
     - 2,282,453
     - 4,658,615
   * - Netlist with supplies and every cell
     - 14,690,933
     - 8,052,995
   * - Liberty slow / typical / fast
     - 333,296 / 333,293 / 333,300
     - 227,684 / 227,681 / 227,684
   * - SPEF slow / typical / fast
     - 19,214,540 / 19,219,309 / 19,226,350
     - 26,352,301 / 26,358,162 / 26,367,614
   * - SDC func / shift
     - 185,189 / 181,859
     - 117,900 / 116,988

The manifests name the tree as not clean: the slice's recording run had
rewritten ``runs/signoff.csv`` in the checkout before the hand-off ran.

``make handoff-check`` read the top's views back and timed the top as a black
box: worst slack port to register at the slow corner 0.900 ns for setup and
0.728 ns for hold, register to port 1.870 ns setup and 0.537 ns hold, and
at the fast corner 0.248 ns and 0.170 ns hold. The abstracts match their
routed databases, and the hand-off SDCs stand alone (``runs/handoff-check.rst``).

Not run or not met
------------------

- The top's release verdict is FAIL, as above.
- The ECO change that repairs the port buffer's load (every output port's
  smallest buffer one size up, commit bf03558) was made after this run and
  has not been through a clean-checkout ``make signoff``. A 10% margin on the
  ECO's capacitance repair was tried first, in a scratch run, and left the pin
  at 304.8 fF.
