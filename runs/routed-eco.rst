Routed ECO with margins at both levels
======================================

Release 1.3 repairs slew, capacitance and setup on the routed database of
each level, in ``make slice-eco`` and ``make top-eco`` (``flow/common/eco.tcl``).
The router's database is kept aside, each corner is extracted from it in a
session of its own (``flow/common/eco_parasitics.tcl``), and the repair reads
both SPEFs. The top first applies its own edits, the delay cells under the
delta SRAM data pins and the first register of each of its chains
(``flow/tfe_top/eco_edits.tcl``). ``repair_design`` then runs with a margin of
15% on slew and capacitance, and ``repair_timing -setup`` with 0.05 ns.

The extraction is the sign-off's. Both use the kit's OpenRCX rules with the
technology LEF's via resistances, and both scale capacitance by 1.12 at the
slow corner. On the top of release 1.2 (top-route-8) the two slow SPEFs give
the same total capacitance on all 4,799 nets over 10 fF, the sign-off's
written at a unit of 1.12 pF, and the same resistance on the nets compared.
The margin covers what the ECO's own reroute and antenna repair move after
the repair has read the loads. The blanket upsizing of output port buffers
of release 1.2 is gone, since ``scan_out[1]``'s 304.8 fF is inside the margin.

First trial
-----------

The first trial (slice route-8, top top-route-9, without spare cells, commit
831616e with the ECO of 47354cd before its diode change) closed the slice,
but the top's sign-off failed electrical at the slow corner:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst fanout6946/A 1.38 ns (at most 1.26), ANTENNA_73/A 1.38 ns (at most 1.26)

All nine pins hang on one net. The top's router had put three antenna
diodes on the net of ``fanout6956/X``, which then had nine loads. The
resizer counts a diode as a load against the fanout limit of 8, and split
the net with a new ``sg13g2_buf_1`` (``fanout9220``). That net had no
parasitics in the session, so the resizer read it with wire load models,
and once routed the buffer drove its five loads and the three diodes at
1.38 ns. The sign-off counts no diode as fanout, so the split was never
needed.

The ECO now takes the diodes off every net that has more than 8 loads with
them, for ``repair_design`` alone, and connects them again before
``repair_timing``. It stops if such a net is gone after the repair. The run
again from the same router's database:

.. code-block:: text

   ECO: 4 antenna diodes on nets of more than 8 loads left out of the design repair and connected again
   ECO: 3 cells added or resized by the design and setup repair
   PASS  electrical   19 of 19 items passed

.. list-table:: Top, top-route-9, sign-off timing checks
   :header-rows: 1

   * - Figure
     - ECO with diodes counted
     - Diodes left out
   * - Electrical
     - 17 of 19, 9 pins over 1.26 ns
     - 19 of 19
   * - Worst slew ratio, slow corner
     - 1.095 (``fanout6946/A``, 1.38 ns)
     - 0.755 (``u_delta2/u_macro/A_ADDR[5]``, 0.449 of 0.595 ns)
   * - Worst capacitance, slow corner
     - 30.47 fF of 64 (``u_delta3/u_macro/A_DOUT[3]``)
     - 30.41 fF of 64 (``u_delta3/u_macro/A_DOUT[3]``)
   * - Setup, hold
     - +0.359 ns, +0.084 ns
     - +0.347 ns, +0.085 ns

The slice of the same trial passed every timing check of its sign-off (19
of 19 electrical), with its worst slew at an SRAM data pin (0.519 of
0.595 ns) and setup +0.269 ns, hold +0.038 ns. Its ECO found 6 slew and 4
fanout misses at the 15% margin and added or resized 10 cells.

Not checked in this trial: the rest of either sign-off run, the spare cells
(added in the next build), and the typical corner of the flow's own timing.
