Stricter antenna deck on the top's layout
=========================================

The sign-off command does not judge the antenna ratio of the nets that cross
a slice's edge, and the kit's antenna deck passes a gate whose diode only a
higher metal joins. ``make antenna-strict`` (``scripts/antenna_strict.py``)
therefore writes a stricter copy of the kit's deck at run time, in which a
diode counts only on the level of the stack that joins it, runs it with
KLayout on the top's GDS, slices included, and fails on any marker with a
ratio above 220 against the kit's limit of 200. The deck is never committed.
``make antenna-strict-fault`` runs it on the same GDS with every antenna diode
of the top cell removed, and must fail.

Runs
----

top-route-3 (commit 133513f), before the check was part of the flow::

   0 markers (31 rules read), 10 min
   without the top's 1,200 diodes: 1,562 markers, highest ratio 1,633

top-route-4 (clean-checkout ``make signoff`` at 90e5124)::

   antenna-strict: Ant.b_Metal2: 2 markers, 2 over 220, highest ratio 231.235
   antenna-strict: Ant.b_Metal3: 6 markers, 4 over 220, highest ratio 240.838
   antenna-strict: Ant.b_Metal4: 6 markers, 4 over 220, highest ratio 246.787
   FAIL antenna-strict: 22 of 32 markers over a ratio of 220 in 6_final.gds (31 rules read)

Diagnosis
---------

The 32 markers stand on three gates, all in the top's own logic, none at a
slice edge: the input of the hold delay cell ``u_frame_writer/hold7750`` on
``delta_data[0]`` (231), and a data pin of each of the delta SRAMs
``u_delta1`` (247) and ``u_delta2`` (207, within the 220 allowed). In the same
database the flow's own checker, in a fresh session, finds 0 nets over the
ratio, and so does the sign-off command's antenna check. The two read the same
layout with different models: the flow's checker takes the SRAM's partial
areas and gate area from its LEF, and the deck reads the GDS. The repair after
detailed routing only acted on nets over 200 in the flow's checker.

Attempted fix
-------------

The antenna repair after detailed routing (``flow/common/route_diodes.tcl``)
now keeps a margin of 30% under the ratio, as the repair after global routing
already did (commit e7c39da).

After
-----

top-route-5 (clean-checkout ``make signoff`` at e7c39da)::

   FAIL antenna-strict: 22 of 32 markers over a ratio of 220 in 6_final.gds (31 rules read)

The same 32 markers on the same three gates, with the same ratios. The
repair with the margin added diodes elsewhere but not to these nets, so the
flow's checker reads them below 140, against 207 to 247 in the stricter deck.
The stricter deck credits a diode or a driver only on the level of the metal
stack where it joins the net, and on these nets the protection joins above
the metal that collects the charge: the driver of ``delta_data[0]`` is a
slice output, and the delta SRAMs' data pins are reached by their own
internal metal. A fix must put a diode on the low metal beside each of these
gates (the way the top already does beside the gates that the slices drive),
which was not done in this round.

top-route-6 (clean-checkout ``make signoff`` at bd7bdb7)::

   antenna-strict: klayout took 609 s
   antenna-strict: Ant.b_Metal4: 2 markers, 0 over 220, highest ratio 200.211
   PASS antenna-strict: 8 markers, none over a ratio of 220 in 6_final.gds (31 rules read)

   antenna-strict-fault (the top's diodes removed): failed, as it must

The three gates of top-route-4 and top-route-5 are clear. The 8 markers stand
on one gate at (2846.46, 1248.16) um, at a ratio of 200.2, within the 220 that
may stand. Between top-route-5 and top-route-6 the slice's views and the
trunk routing changed, and with them the top's tree and routes, so this run
does not show whether the margin or the new routes cleared the three gates.
The check passes, and the pending row is removed.

In top-route-7 and top-route-8 the deck gives the same 8 markers at 200.2.
From top-route-8 on, the slice's LEF carries the antenna areas of its pins,
and the sign-off command's own antenna check judges the nets into the slices
(``runs/slice-pin-antennas.rst``). The deck stays in ``make signoff`` as the
project's own check on the top's GDS.
