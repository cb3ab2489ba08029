# Jubail-TFE

Jubail-TFE is the pen-touch sensing scheduler and mutual-capacitance image
front end of a touch and stylus controller, built on IHP SG13G2 at 115 MHz. It
takes the samples of four ADC buses, demodulates every receive channel at the
touch drive frequency and the pen frequency in the same slot, updates a
baseline and a crosstalk coefficient per node, and streams a delta image of
32 drive lines by 40 receive channels to the MCU. Between touch slots it
listens for the pen and reports its position within 20 core cycles. The block
is four copies of a hardened sense slice (`tfe_slice`, 10 channels each) under
a top level (`tfe_top`) with 16 SRAMs in all.

![Top level after placement](runs/tfe_top_place.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The design is not signed off. Both levels are placed at full size, and the
slice has had a first pass through clock tree, routing and GDS (runs route-1
and route-2: no route or antenna violation; with extracted parasitics, func
setup +0.367 ns and hold +0.030 ns, insertion delay 1.98 ns, but shift-mode
hold misses by 0.150 ns, clock trunks still have wire on Metal2 and Metal3,
and supply via pads sit 0.22 um from reserved tracks where 0.24 um is needed).
Route-2 used script changes that are not committed yet. The top has not been routed, and the whole
sign-off run has not been made at either level. The bench passes on the RTL
with coverage and mutants, and the early sign-off checks of constraints pass
on both placed levels.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, slice | 8.695 ns | WNS +0.572 ns after placement (ideal clocks, func) | place-4, c7563f8 |
| Core clock, slow corner, top | 8.695 ns | WNS +0.939 ns after placement (ideal clocks, func); global route without overflow | place-5, 6f94367 |
| Placed cells, four slices and top | about 82,000 | 111,172 (4 x 25,033 + 11,040), not met | place-4 and place-5 |
| SRAMs | 16 | 16 | place-4, c7563f8 |
| Pen report latency | at most 20 core cycles | 18 | bench workload, 7a03c51 |
| Frame drain per channel | at most 35 cycles | 5.7 (57 cycles at 10 channels) | bench workload, 7a03c51 |
| Slice utilization | 52% | 51.8% at floorplan, 54.1% placed | place-4, c7563f8 |
| Outline | 2.2:1 less the keep-out | 4368.96 x 1984.50 um (2.202:1) | place-4, c7563f8 |
| Channels between partitions | at most 40 um | 39.06 to 39.84 um | place-4, c7563f8 |
| Scan chains | at most 500 flops | slice 8 core and 1 ADC chain, top 6 core and 1 register chain, all within 500 | place-4, c7563f8 |
| Insertion delay and skew | 5.1 ns, 0.7 ns | slice alone: 1.984 ns, 0.307 ns inside the slice; across partitions not measured | route-2 |
| Static IR drop | 3% in total | not measured | |
| Rule compliance on routed databases | every rule | slice: padding clean; trunk wire on Metal2 and Metal3; supply via pads too near reserved tracks; top not routed | route-2 |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench, coverage and mutants pass; early checks pass on both placed levels; the rest not run | CI, 481dc3d |

The cell count misses the plan's estimate because every slice holds about
3,600 registers (the accumulators alone take 1,280 at 10 channels), and IHP's
fanout limit of 8 adds buffers on every wide enable and select. `CHANNELS` is
set to 10, the value that comes nearest the planned total (see
`runs/trial-synthesis.rst`).

## Building

You need the installed tools: the sign-off command `signoff`, OpenROAD-flow-
scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3
and the IHP SG13G2 PDK in `$PDK_ROOT`. Link `build/` to a folder of your own
before the first run if you want results outside the checkout.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model self-test, bench and mutants through `signoff`, the slice through global placement with its constraint gate, the floorplan check, and the early sign-off checks of both levels |
| `make slice-place`, `make top-place` | The flow of each level through detailed placement |
| `make slice-report top-report` | Timing reports and layout pictures of the placed levels |
| `make flow-check` | The floorplan and scan check on both placed levels |
| `make cases` | Regenerates the bench's case files from the reference model |

Runs are recorded in `runs/`.
