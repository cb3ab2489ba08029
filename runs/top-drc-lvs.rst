Top DRC and LVS with the slice as a hardened block
==================================================

The whole sign-off run of top-route-3 (commit 133513f) failed DRC with 5,120
markers of the drawing-grid rule on Metal1 pins, and LVS could not take the
slice as signed off. This record traces both to one cause in the sign-off
configuration and gives the run after the fix.

Before
------

From the top's DRC report (build/signoff/tfe_top/drc/back.lyrdb, run at
133513f)::

   metal1_pin_Offgrid  edge-pair: (3901.331,1000.36;3901.331,1000.36) ...
   5120 markers, all in the rule metal1_pin_Offgrid

   FAIL  lvs  ... inside/tfe_slice: the configuration gives the macro
         tfe_slice no gds

Diagnosis
---------

The first marker lies in slice 3, but the markers are not particular to it.
Sorted by slice, there are 1,280 in each of the four, and taken from each
slice's origin they fall on the same 1,280 points. The slice instances sit at
(35.52, 75.60), (1119.84, 75.60), (2204.16, 75.60) and (3288.48, 700.56) um,
all in orientation N and all on the 5 nm grid, and both GDS files have a
database unit of 1 nm. The merge therefore moved nothing off the grid.

Every one of the markers lies inside the outline of one of the slice's three
SRAMs: 512 in each 256x32 instance (u_node_even, u_node_odd) and 256 in the
512x16 instance (u_raw). The kit's own SRAM layouts hold the off-grid shapes.
Read with KLayout, the Metal1 pin layer (8/2) has 385 shapes off the 5 nm grid
in RM_IHPSG13_1P_256x32_c2_bm_bist and in RM_IHPSG13_1P_512x16_c2_bm_bist, and
513 in RM_IHPSG13_1P_512x32_c2_bm_bist, for example the pin boxes of
RM_IHPSG13_1P_BLDRV at x = 170.071 um.

The sign-off command leaves a memory named under ``[[macro]]`` out of the GDS
that it checks, at the level that places it. The slice's own run does this
for its three SRAMs, which is why the slice's DRC is clean, and the top's run
does it for the four delta SRAMs. The slices' SRAMs, however, came into the
top's GDS inside the slice's layout, and the top's configuration named the
slice without a GDS, so the command took the slice for ordinary layout and
checked its SRAMs flat. The same missing entry kept LVS and the levels check
from seeing the slice as a hardened block.

Fix
---

The slice's ``[[macro]]`` in signoff/tfe_top.toml gives the GDS of the routed
slice, as the command's levels section asks for a hardened block. Nothing in
the floorplan or the merge changed, and no waiver was added.

After
-----

Run: ``signoff run signoff/tfe_top.toml --only drc,lvs,levels`` on the same
top-route-3 database, with the slice's whole run of route-4 in
build/signoff/tfe_slice::

   FAIL  lvs     11 of 12 items passed, 728 s
         fail pending/inside/tfe_slice: nothing fails under the pending row
   FAIL  drc     3 of 4 items passed, 2240 s
         fail pending/rule/metal1_pin_Offgrid: nothing fails under the pending row
   PASS  levels  1 of 1 items passed, 0 s

The only failures left were the two stale pending rows, which are now
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (133513f)
     - After
   * - DRC markers
     - 5,120 (metal1_pin_Offgrid)
     - 0
   * - DRC time
     - 6,348 s
     - 2,240 s
   * - LVS
     - slice not seen as signed off
     - passes, slice judged by its own run
   * - levels
     - nothing to judge
     - PASS

Not checked here: the rest of the top's checks, which this run left out.
