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

![Top level after routing](runs/tfe_top_route.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

RTL freeze is declared at commit 7a03c51: the files under `rtl/` have not
changed since, and any later change to them needs a reason from a report, a
review or a failing test.

Both levels reach GDS. The slice is signed off: its whole sign-off run ends in
SIGNOFF PASS (28 checks passed, run at commit 00f8af7 on route-4, figures in `runs/signoff.csv`). The top's whole sign-off run on top-route-3 (run at commit 133513f, 6,348 s
for its DRC) ends in SIGNOFF FAIL: 27 checks passed, among them slack,
electrical, clocks, routing, antenna, grid, IR, power, equivalence,
crossings, goals and the gate-level bench, and two failed. DRC finds 5,120
markers of the 5 nm grid rule on metal1_pin inside slice 3, which are not
traced yet. LVS can't take the slice as signed off, because the top's
configuration gives the slice macro no GDS. Both stand in `signoff/pending`.
The top is not signed off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, slow corner | 8.695 ns | setup +0.410 ns, hold +0.048 ns (fast corner), every mode and corner, extracted | route-4, 4f66404, sign-off run at 00f8af7 |
| Core clock, top, slow corner | 8.695 ns | setup +0.160 ns, hold +0.080 ns (fast corner), every mode and corner, extracted | top-route-3 with ECO, 133513f |
| Flat timing of the whole block | no negative slack | setup +0.052 ns (slow), hold +0.018 ns (fast), every mode; paths across slice edges +4.006 ns setup and +0.072 ns hold at least | `make flat-timing` on route-4 and top-route-3, 133513f |
| Core clock insertion delay | at most 5.1 ns | 3.497 ns (slow corner, delta SRAM clock pin) | `make flat-timing` on route-4 and top-route-3, 133513f |
| Core clock skew across partitions | at most 0.7 ns | 0.663 ns (slow), 0.295 ns (fast) | `make flat-timing` on route-4 and top-route-3, 133513f |
| Static IR drop, slice plus top | at most 3% a rail | VDD 0.251% (slice 0.055% + top 0.196%), VSS 0.262% (slice 0.063% + top 0.199%), `make ir-total` | slice sign-off run at 00f8af7, top run at 133513f |
| Placed cells, four slices and top | about 82,000 | 120,701 standard cells after routing (4 x 26,629 + 14,185), not met | route-4 and top-route-3 |
| SRAMs | 16 | 16 | route-4, top-route-3 |
| Pen report latency | at most 20 core cycles | 18 | bench workload, slice sign-off run at 00f8af7 |
| Frame drain per channel | at most 35 cycles | 5.7 (57 cycles at 10 channels) | bench workload, slice sign-off run at 00f8af7 |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.7% of branches | slice sign-off run at 00f8af7; CI |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 75% | slice sign-off run at 00f8af7 |
| Slice utilization | 52% at floorplan | 51.8% at floorplan, 60.1% routed (53.7% in standard cells) | route-4, 4f66404 |
| Outline | 2.2:1 less the keep-out | 4368.96 x 1984.50 um (2.202:1) | top-route-3 |
| Channels between partitions | at most 40 um | 39.06 to 39.84 um | top-route-3, floorplan check |
| Scan chains | at most 500 flops | slice 8 core and 1 ADC chain, top 6 core and 1 register chain, all within 500, and all 9 and 43 chains shift in simulation | CI |
| Reserved Metal5 tracks | no Metal5 shape within spacing | 0 shapes at both levels | route-4, top-route-3 |
| Clock trunks | Metal4 and Metal5 only | not met: about 2 mm of 63 mm in the slice and about 2 mm of 60 mm in the top on Metal2 and Metal3 | route-4, top-route-3 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no TopMetal2 line wider than 5 um (straps are 4 um), 0 places | `make topmetal2-check` on top-route-3, 133513f |

The cell count misses the plan's estimate because every slice holds about
3,600 registers (the accumulators alone take 1,280 at 10 channels), and IHP's
fanout limit of 8 adds buffers on every wide enable and select. `CHANNELS` is
set to 10, the value that comes nearest the planned total (see
`runs/trial-synthesis.rst`).

### Open items

- Clock trunks keep about 2 mm of wire on Metal2 and Metal3 at each level,
  against about 60 mm on Metal4 and Metal5. Global routing holds them to the
  trunk layers, but the detailed router takes short hops between nearby clock
  buffers lower down. Listed in `signoff/pending` (`runs/rule-compliance.rst`).
- The top's sign-off run fails on DRC (5,120 off-grid metal1_pin markers
  inside slice 3) and LVS (the slice macro has no GDS in the configuration).
  Both are listed in `signoff/pending`.
- The placed cell count is 121,940 standard cells against the planned 82,000.
  Listed in `signoff/pending`.
- Flat setup slack inside the slices reads +0.052 ns, where the slice timed
  alone reads +0.410 ns on the same path. The difference has not been traced
  (`runs/top-route-3.rst`).
- The antenna diodes at the slice edges are not judged by the sign-off
  command or by the kit's antenna deck as installed. The stricter copy of the
  deck that would show them was not run on the top's GDS.
- The scan shift simulation runs on the placed netlists of both levels, not
  on the final ones, whose chains are the same but carry the ECO's cells.
- `make signoff` has not been run as one command from a clean checkout. Each
  of its steps was run on its own in this build, in the order it uses.

## Building

You need the installed tools: the sign-off command `signoff`, OpenROAD-flow-
scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`. Link
`build/` to a folder of your own before the first run if you want results
outside the checkout.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model self-test, bench, coverage and mutants through `signoff`, the slice through placement with its constraint gate, the top placed on the slice's placed views, the floorplan check, the early sign-off checks of both levels, the scan shift and reset simulations, and each own check on a bad input |
| `make signoff` | Both levels from a clean checkout to GDS with their routed checks, the whole sign-off run of each level, flat timing, the TopMetal2 and IR checks, the floorplan check on the routed levels, and the own checks on bad inputs. It takes about three hours. |
| `make slice-views`, `make top-final` | The flow of each level to GDS (the slice with its hand-off views) |
| `make slice-checks top-checks` | Routed timing with extracted parasitics, one session for each corner and mode, and the routed rule checks (trunk layers, reserved tracks, padding, route and antenna violations) |
| `make flat-timing` | Flat timing of the whole block with insertion delay and skew across partitions |
| `make topmetal2-check ir-total` | TopMetal2 spacing on the top's GDS, and the IR drop of slice and top added per rail |
| `make pictures` | Pictures of both routed levels |
| `make cases` | Regenerates the bench's case files from the reference model |

Runs are recorded in `runs/`, with the sign-off figures in `runs/signoff.csv`.
Items that are known to miss stand in `signoff/pending`.
