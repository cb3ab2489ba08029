Runs
====

Each row is one run of the flow at CHANNELS = C. Setup slack is the functional
mode's at the slow corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup
uncertainty. Up to place-5 it comes from the level's placed timing report with
ideal clocks, where hold is not meaningful. From route-2 on, setup and hold
come from the routed timing report, with parasitics extracted by the kit's
rules in one session for each corner and mode. Hold is then the worst over
both modes and the slow and fast corners. Overflow is the global router's
total, DRC the detailed router's violation count, and cells the standard cells
without fill, the level's own. Utilization counts cells and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - place-1
     - 9fed4a9
     - slice, C = 12
     - detailed placement
     - +0.673
     - 0
     - -
     - not run
     - not run
     - 29,079
     - 56.2%
     - trial-synthesis.rst
   * - place-1
     - 9fed4a9
     - top, C = 12
     - detailed placement
     - +0.774
     - 0
     - -
     - not run
     - not run
     - 11,852
     - 57.5%
     - trial-synthesis.rst
   * - place-2
     - 4cdf5e1
     - slice, C = 12
     - detailed placement
     - +0.334
     - 0
     - -
     - not run
     - not run
     - 25,929
     - 54.1%
     - trial-synthesis.rst
   * - place-3
     - 7a03c51
     - top, C = 10
     - detailed placement
     - +1.063
     - 0
     - -
     - not run
     - not run
     - 10,663
     - 57.6%
     - top-band.rst
   * - place-4
     - c7563f8
     - slice, C = 10
     - detailed placement
     - +0.572
     - 0
     - -
     - not run
     - not run
     - 25,033
     - 54.1%
     - trial-synthesis.rst
   * - place-4
     - c7563f8
     - top, C = 10
     - detailed placement, global route in a scratch session
     - +0.714
     - 0
     - -
     - 246
     - not run
     - 11,052
     - 57.7%
     - top-band.rst
   * - place-5
     - 6f94367
     - top, C = 10
     - detailed placement, global route in a scratch session
     - +0.939
     - 0
     - -
     - 0
     - not run
     - 11,040
     - 57.7%
     - top-band.rst
   * - route-1
     - 073b012
     - slice, C = 10
     - GDS (the flow's own report, both corners in one session)
     - +0.580
     - 0
     - -0.013
     - 0
     - 0
     - not recorded
     - 59.7%
     - slice-route-1.rst
   * - route-2
     - uncommitted scripts, landed in 64fff29
     - slice, C = 10
     - GDS
     - +0.367
     - 0
     - -0.150 (shift)
     - 0
     - 0
     - not recorded
     - not recorded
     - slice-route-1.rst
   * - route-3
     - f6c745d
     - slice, C = 10
     - GDS
     - +0.352
     - 0
     - +0.018
     - 0
     - 0
     - not recorded
     - not recorded
     - slice-route-3.rst
   * - route-4
     - 4f66404
     - slice, C = 10
     - GDS
     - +0.410
     - 0
     - +0.048
     - 0
     - 0
     - 26,629
     - 60.1%
     - slice-route-3.rst
   * - top-route-1
     - 64f47fb (20 um strip)
     - top, C = 10
     - clock tree, global route failed
     - +0.096 (estimated)
     - 0
     - +0.082 (estimated)
     - 6,563
     - not run
     - 13,654
     - not recorded
     - top-route-1.rst
   * - top-route-2
     - 64f47fb
     - top, C = 10
     - GDS
     - -0.319
     - -0.319
     - -0.110
     - 0
     - 0
     - 14,185
     - 58.4%
     - top-route-2.rst
   * - top-route-3
     - 133513f
     - top, C = 10
     - GDS, with three rounds of routed ECO
     - +0.160
     - 0
     - +0.080
     - 0
     - 0
     - 15,424
     - 58.6%
     - top-route-3.rst
   * - route-5
     - 90e5124
     - slice, C = 10
     - GDS, clean checkout, SIGNOFF PASS
     - +0.395
     - 0
     - +0.030
     - 0
     - 0
     - 26,638
     - 60.1%
     - signoff-clean.rst, trunk-layers.rst
   * - top-route-4
     - 90e5124
     - top, C = 10
     - GDS with routed ECO, clean checkout, SIGNOFF FAIL (one trunk short)
     - +0.111
     - 0
     - +0.078
     - 0
     - 0 (router), 1 short (sign-off)
     - 15,392
     - 58.6%
     - signoff-clean.rst, antenna-strict.rst
   * - route-6
     - e7c39da
     - slice, C = 10
     - GDS, clean checkout, SIGNOFF PASS
     - +0.395
     - 0
     - +0.030
     - 0
     - 0
     - 26,638
     - 60.1%
     - signoff-clean.rst
   * - top-route-5
     - e7c39da
     - top, C = 10
     - GDS with routed ECO, clean checkout, run stopped (same trunk short)
     - +0.111
     - 0
     - +0.078
     - 0
     - 0 (router)
     - not recorded
     - not recorded
     - signoff-clean.rst
   * - route-7
     - bd7bdb7, 6636dac, 344bc2f
     - slice, C = 10
     - GDS, clean checkout, SIGNOFF PASS; rebuilt bit for bit from clean checkouts at 6636dac and 344bc2f (LEF with antenna areas at 344bc2f), SIGNOFF PASS
     - +0.395
     - 0
     - +0.030
     - 0
     - 0
     - 26,638
     - 60.1%
     - signoff-clean.rst, trunk-layers.rst
   * - top-route-6
     - bd7bdb7
     - top, C = 10
     - GDS with routed ECO, clean checkout, SIGNOFF FAIL (one pin over its capacitance limit)
     - +0.213
     - 0
     - +0.091
     - 0
     - 0
     - 15,331
     - 58.6%
     - signoff-clean.rst, top-clock.rst
   * - top-route-7
     - bf03558, 6636dac
     - top, C = 10
     - routed ECO rerun on top-route-6's routed database, SIGNOFF PASS; GDS from a clean checkout at 6636dac with the same DEF and netlist, SIGNOFF PASS
     - +0.206
     - 0
     - +0.091
     - 0
     - 0
     - 15,338
     - 58.6%
     - signoff-clean.rst
   * - top-route-8
     - 344bc2f
     - top, C = 10
     - GDS with routed ECO, clean checkout, slice LEF with antenna areas, SIGNOFF PASS
     - +0.227
     - 0
     - +0.092
     - 0
     - 0
     - 15,327
     - 58.6%
     - signoff-clean.rst, slice-pin-antennas.rst
   * - route-8
     - 831616e
     - slice, C = 10
     - GDS with routed ECO, trial of the release 1.3 constraints without spare cells; sign-off timing checks pass
     - +0.269
     - 0
     - +0.038
     - 0
     - 0
     - 26,762
     - not recorded
     - routed-eco.rst
   * - top-route-9
     - 831616e
     - top, C = 10
     - GDS with routed ECO, trial on route-8; the ECO split a net that only its antenna diodes put over the fanout limit (9 pins over 1.26 ns), then passed the sign-off timing checks with diodes kept out of the fanout count
     - +0.347
     - 0
     - +0.085
     - 0
     - 0
     - 15,820
     - not recorded
     - routed-eco.rst
   * - route-9
     - 682bb66, 7a79c74
     - slice, C = 10
     - GDS with spare cells, clean checkout, SIGNOFF PASS
     - +0.263
     - 0
     - +0.035
     - 0
     - 0
     - 26,990
     - 60.5%
     - signoff-clean.rst
   * - top-route-10
     - 682bb66
     - top, C = 10
     - GDS with routed ECO and spare cells, clean checkout, SIGNOFF PASS; flat skew 0.835 ns over its 0.7 ns target
     - +0.369
     - 0
     - +0.034
     - 0
     - 0
     - 16,117
     - 58.6%
     - signoff-clean.rst, sram-clock-balance.rst
   * - top-route-11
     - 7a79c74
     - top, C = 10
     - GDS from top-route-10's placement with the SRAM clock balance, trial outside a clean checkout; flat timing passes, skew 0.657 ns
     - +0.384
     - 0
     - +0.100 (func mode only)
     - 0
     - 0
     - 16,082
     - not recorded
     - sram-clock-balance.rst
   * - top-route-12
     - 7a79c74
     - top, C = 10
     - GDS with routed ECO, spare cells and the SRAM clock balance, clean checkout, SIGNOFF PASS; the same DEF as top-route-11; flat timing passes, the stricter antenna deck fails at three SRAM clock pins
     - +0.384
     - 0
     - +0.024
     - 0
     - 0
     - 16,082
     - 58.6%
     - signoff-clean.rst, sram-clock-balance.rst
   * - top-route-13
     - 7a79c74 with a change to the SRAM clock balance
     - top, C = 10
     - GDS from top-route-10's placement keeping the buffer at each SRAM clock pin, trial outside a clean checkout; skew 0.769 ns, stricter antenna deck 2 markers over 220
     - +0.373
     - 0
     - +0.093 (func mode only)
     - 0
     - 0
     - not recorded
     - not recorded
     - sram-clock-balance.rst
   * - route-10
     - c8d71dc, 13260bc
     - slice, C = 10
     - GDS, clean checkout, the same inputs as route-9 and the same figures, SIGNOFF PASS; the slice of release 1.4
     - +0.263
     - 0
     - +0.035
     - 0
     - 0
     - 26,990
     - 60.5%
     - signoff-clean.rst
   * - top-route-14
     - c8d71dc, 13260bc
     - top, C = 10
     - GDS, clean checkout, the same inputs as top-route-12 and the same figures, SIGNOFF PASS; the stricter antenna deck fails as in top-route-12
     - +0.384
     - 0
     - +0.024
     - 0
     - 0
     - 16,082
     - 58.6%
     - signoff-clean.rst
   * - top-eco-1
     - a40628d
     - top, C = 10
     - metal-only ECO of top-route-12 with pen_detected_only, trial outside a clean checkout; the stricter deck's nets taken by the markers' positions, 20 markers left on two gates
     - +0.384
     - 0
     - +0.024
     - 0
     - 0
     - 16,082
     - not recorded
     - eco-antennas.rst
   * - top-eco-2
     - 13260bc
     - top, C = 10
     - metal-only ECO of top-route-12, trial outside a clean checkout; the stricter deck's three traced nets lifted, 0 markers
     - +0.384
     - 0
     - +0.024
     - 0
     - 0
     - 16,082
     - not recorded
     - eco-antennas.rst
   * - top-eco-3
     - 13260bc
     - top, C = 10
     - metal-only ECO of top-route-14, clean checkout, SIGNOFF PASS; 10 spare cells used, 0 cells added, moved or resized, 31 nets routed again, stricter antenna deck 0 markers; the top of release 1.4
     - +0.384
     - 0
     - +0.024
     - 0
     - 0
     - 16,082
     - 58.6%
     - release-1.4.rst, eco-antennas.rst
   * - route-11
     - 21e9253, f01a4cb
     - slice, C = 10
     - GDS, build folder emptied, the same inputs as route-10 and the same figures, SIGNOFF PASS; the slice of release 1.5
     - +0.263
     - 0
     - +0.035
     - 0
     - 0
     - 26,990
     - 60.5%
     - signoff-clean.rst
   * - top-route-15
     - d75a012
     - top, C = 10
     - GDS from rtl/ with pen_detected_only and the register port fix; flat skew 0.742 ns and 4 clock pins at 0.616 ns over the 0.5 ns clock-path limit behind a sg13g2_buf_1 at slice 3
     - +0.405
     - 0
     - +0.043
     - 0
     - 0
     - 15,862
     - 59%
     - top-route-15.rst
   * - top-route-16
     - d75a012 with the SRAM diodes
     - top, C = 10
     - GDS from top-route-15's tree with a diode at every driven delta SRAM input, trial; stricter antenna deck 0 markers
     - +0.229
     - 0
     - +0.060
     - 0
     - 0
     - 16,006
     - 59%
     - top-route-15.rst
   * - top-route-17
     - dc25e78
     - top, C = 10
     - GDS with the clock gate balance, the slice balance slew bound and the SRAM diodes; clock slew passes, flat skew 0.826 ns with slice 3's clock pin 0.45 ns early
     - +0.404
     - 0
     - +0.021
     - 0
     - 0
     - 16,055
     - 59%
     - top-route-17.rst
   * - top-route-18
     - f01a4cb with the slice balance read from a global route
     - top, C = 10
     - stopped in the tree step (EST-0104) during the slice balance, trial
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - top-route-17.rst
   * - top-route-19
     - 762af63
     - top, C = 10
     - GDS from top-route-17's placement, the slice balance read on the trunk layers (four buffers ahead of slice 3) and diodes added after the global route's repair; flat skew 0.534 ns, stricter antenna deck 0 markers, hand-off check passes; the top's sign-off run failed clock slew at the typical corner (173.6 ps against 150 at 4 registers)
     - +0.362
     - 0
     - +0.054
     - 0
     - 0
     - 16,241
     - 59%
     - top-route-19.rst
   * - top-route-20
     - f4b76ff
     - top, C = 10
     - GDS from top-route-17's placement with top-route-19's changes and the seven leaf nets over 400 um buffered at their registers; flat timing failed one data slew (1.29 ns against 1.26) behind the routed ECO's sg13g2_buf_1
     - +0.316
     - 0
     - +0.041
     - 0
     - 0
     - 16,287
     - 59%
     - top-route-20.rst
   * - top-route-21
     - 28f884e
     - top, C = 10
     - GDS, top-route-20's routes with the routed ECO run again without sg13g2_buf_1; the top of release 1.5
     - +0.316
     - 0
     - +0.041
     - 0
     - 0
     - 16,287
     - 59%
     - top-route-20.rst
