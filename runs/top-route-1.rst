Top: first global route on the routed slice views
=================================================

Run top-route-1 placed the top on the views of the routed slice (route-3)
and built its clock tree, then stopped in global routing with congestion.
Until then the top had been placed on the slice's placed abstract, whose
obstructions covered only the layers that a placed block uses, so the top's
global routes had run over the slices on Metal2 to Metal5 without being seen.
The routed abstract blocks Metal1 to Metal5 over the whole slice, as it
should, and the router then had only the channels, the band and the strip
along the south edge.

.. code-block:: text

   Layer     Resource   Demand   Usage (%)   Total Overflow
   Metal2      288775    71821      24.87%        2143
   Metal3      541650   150075      27.71%        3716
   Metal4      763909    80286      10.51%         353
   Metal5      792687    98462      12.42%         351
   [ERROR GRT-0116] Global routing finished with congestion.

Sorted by region, almost all of the overflow lay over the slices of the
first three (about 12,100) and in the 20 um strip south of them (about 550).
The nets were the ADC buses: each runs from its port on the south edge to
the slice's ADC pins on the slice's south edge, and the input budget of the
ADC bus (minimum delay 0 ns against a clock that reaches the slice's
registers about 2 ns late) needs about 180 hold buffers a slice (719 in all).
In five rows, the buffers of each bit spread along the strip, and their nets
ran side by side along it, far beyond its horizontal tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
   * - Hold buffers after the tree
     - 719
   * - Cells south of the slices
     - 778 (10,072 um2)
   * - Overflow over slices / in the strip / elsewhere
     - about 12,100 / 550 / 260

The fix is in the floorplan, not in the router's settings: the slices of the
first row now stand 60 um above the core's edge (``south_channel``), so that
the strip has three times the tracks and rows. The channels between slices
stay below 40 um. The antenna diodes at the slice edges were legalized in the
same run: 11 of them found no site in the full strip under slice 0 within the
default search, so the placer may now move them up to 1,000 um along the
rows, and the farthest landed 275 um from its pin.
