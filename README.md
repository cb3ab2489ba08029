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
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for placing the block on a chip are `doc/integration.rst`.

## Status

RTL freeze is declared at commit 7a03c51: the files under `rtl/` have not
changed since, and any later change to them needs a reason from a report, a
review or a failing test.

One `make signoff` from a clean checkout at 344bc2f (runs route-7 and
top-route-8, record `runs/signoff-clean.rst`) rebuilt both levels to GDS and
ran the sign-off command on each and the project's own checks:

- Slice: SIGNOFF PASS, 29 checks passed.
- Top: SIGNOFF PASS, 30 checks passed.
- Own checks: all pass, and each fails on its bad input as it must: flat
  timing, floorplan and routed rule checks, TopMetal2 spacing, the IR drop of
  both levels added, the stricter antenna deck, the scan shift and reset
  simulations on the final and placed netlists, and the hand-off with its
  check. The run took 5,894 s and every step passed.

The block is signed off by that run. `signoff run --release` on its
databases gives SIGNOFF PASS at both levels, 30 checks on the slice and 31
on the top (`runs/release-1.2.rst`). `signoff/pending`
is empty. The run before it, at 6636dac, also passed at both levels, with the
slice's LEF still without antenna areas.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, slow corner | 8.695 ns | setup +0.415 ns, hold +0.030 ns (fast corner), every mode and corner, extracted | route-7, 344bc2f (sign-off run) |
| Core clock, top, slow corner | 8.695 ns | setup +0.227 ns, hold +0.092 ns (fast corner), every mode and corner, extracted | top-route-8, 344bc2f (sign-off run) |
| Flat timing of the whole block | no negative slack | setup +0.227 ns (slow), hold +0.033 ns (fast), every mode; paths across slice edges +3.798 ns setup and +0.095 ns hold at least | `make flat-timing`, route-7 and top-route-8 |
| Core clock insertion delay | at most 5.1 ns | 3.511 ns (slow), 1.573 ns (fast), at the delta SRAM clock pin | `make flat-timing`, route-7 and top-route-8 |
| Core clock skew across partitions | at most 0.7 ns | 0.625 ns (slow), 0.283 ns (fast); slice clock pins within 0.169 ns | `make flat-timing`, route-7 and top-route-8 |
| Static IR drop, slice plus top | at most 3% a rail | VDD 0.338% (slice 0.055% + top 0.284%), VSS 0.343% (slice 0.063% + top 0.280%) | `make ir-total`, both sign-off runs |
| Outline, slice | at most 1,100,000 um2 | 1,044.48 x 1,047.06 um = 1,093,633 um2 | route-7 |
| Outline, top | at most 8,720,000 um2 | 4,368.96 x 1,984.50 um = 8,670,201 um2 (2.202:1) | top-route-8 |
| Standard cells, four slices and top | about 82,000 (first estimate) | 121,879 (4 x 26,638 + 15,327); plan corrected to the measured size, with a table per unit in `doc/plan.rst` | route-7, top-route-8 |
| SRAMs | 16 | 16 | route-7, top-route-8 |
| Pen report latency | at most 20 core cycles | 18 | bench workload, slice sign-off run |
| Frame drain per channel | at most 35 cycles | 5.7 (57 cycles at 10 channels) | bench workload, slice sign-off run |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.7% of branches | slice sign-off run; CI |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 75% | slice sign-off run |
| Slice utilization | 52% at floorplan | 60.1% routed | route-7 |
| Channels between partitions | at most 40 um | 39.06 to 39.84 um | `make flow-check-routed`, top-route-8 |
| Scan chains | at most 500 flops | slice 8 core and 1 ADC chain, top 6 core and 1 register chain, all within 500; all 9 and 43 chains shift on the final netlists | `make scan-shift-sim-final`, route-7 and top-route-8 |
| Reserved Metal5 tracks | no Metal5 shape within spacing | 0 shapes at both levels | routed checks, route-7 and top-route-8 |
| Clock trunks | Metal4 and Metal5 only | 0 shapes off Metal4 and Metal5 at both levels (137 um and 107 um on Metal2 and Metal3 within 0.6 um of the trunks' own pins) | routed checks, route-7 and top-route-8 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places | `make topmetal2-check`, top-route-8 |
| Stricter antenna deck on the top | ratio at most 220 | 8 markers on one gate at 200.2, none over 220 | `make antenna-strict`, top-route-8 |

Every figure of the table comes from the clean-checkout `make signoff` at
344bc2f (runs route-7 and top-route-8, record `runs/signoff-clean.rst`),
unless its row names another run.

Only SIGNOFF PASS from the installed `signoff` command counts as signed off.
The project's own scripts cover what the command does not measure: the scan
shift through every chain and the four-state reset simulation on the final
netlists, flat timing across the levels with insertion delay and skew, the
floorplan and routed rule checks, TopMetal2 spacing, the IR drop of both
levels added, and the stricter antenna deck on the top's layout
(`make antenna-strict`, written at run time from the kit's deck), which also
finds nets that only a higher metal joins to their driver. The slice's LEF
gives the antenna areas of its pins, so the command's antenna check on the
top judges the nets that cross a slice's edge. Each own check has a fault target that must
fail, and `make signoff` counts it as passing only when it fails.

### Closed in this round

- Top DRC: the 5,120 off-grid metal1_pin markers lay inside the slices' kit
  SRAMs, in all four slices, because the top's configuration named the slice
  without its GDS. With the GDS given, the top's DRC leaves the slices' SRAMs
  to the slice's own run and is clean, and LVS and levels judge the slice
  (`runs/top-drc-lvs.rst`).
- Clock trunks on Metal4 and Metal5 at both levels: the trunks are routed on
  their own before the other nets and held as fixed wires. 0 shapes off the
  trunk layers, where route-4 had 1,096 (`runs/trunk-layers.rst`).
- Flat setup inside the slices read 0.36 ns below the slice alone because flat
  timing read a later revision of the kit's cell views than the flow and the
  sign-off. Flat and alone now agree (`runs/flat-vs-slice.rst`).
- The top's tree balances the four slice clock pins by itself, and no ECO
  buffers a clock net (`runs/top-clock.rst`).
- The routed ECO of the top repairs setup, slew and capacitance on the
  extracted routes, and the antenna repair after detailed routing keeps a
  margin. The stricter antenna deck on the top's layout passes
  (`runs/antenna-strict.rst`).
- The slice's LEF carries the antenna areas of its ports, and the command's
  antenna check on the top now judges the nets into the slices, which it had
  noted as not checked (`runs/slice-pin-antennas.rst`).
- The port buffer of `scan_out[1]` drove 304.8 fF against 300 fF in the run
  at bd7bdb7, where the ECO's own extraction had read it just under the
  limit. The routed ECO now sizes every output port's smallest buffer up, and
  the top passes electrical (`runs/signoff-clean.rst`).
- The plan gives the size as built: 121,879 standard cells, with a table of
  cells and registers per unit (`doc/plan.rst`, section Size).
- Hand-off views of both levels with their check (`make handoff`,
  `runs/handoff-check.rst`), and the release (`runs/release-1.2.rst`).

### Open items and known weaknesses

- The top's electrical margins at the slow corner are thin in top-route-8:
  the input buffer `input283` drives 296.8 fF against 300 fF, and the gate
  pin of the clock gate `u_centroid/g_hold[3]` sees a slew of 2.487 ns
  against 2.507 ns. The ECO repairs to its own extraction, which read
  `scan_out[1]`'s buffer just under 300 fF in top-route-6 where the sign-off
  read 304.8 fF, so a rebuild can cross these limits.
- The placed slice abstract that CI's top placement reads has no antenna
  areas; only the routed slice's LEF has them.
- Skew across partitions is 0.625 ns against 0.7 ns. The slice clock pins are
  balanced within 0.169 ns; the rest is the spread of the top's own sinks,
  which was not tightened. The balance step works on estimated parasitics and
  was 0.13 ns off the extracted routes (`runs/top-clock.rst`).
- Flow and sign-off time the cells with the flow platform's cell views. The
  kit's later revision gives pin capacitance ranges whose upper ends cost the
  slices' worst path 0.36 ns; which revision holds was not settled
  (`runs/flat-vs-slice.rst`).
- The trunk rule's check reads wire segments and vias, not the router's
  min-area patches, which can reach 0.57 um from a via at a trunk pin.
- The hand-off Liberty carries no on-chip variation derate, so the top as a
  black box reads up to 0.24 ns of setup better than flat timing on a long
  input path (`runs/handoff-check.rst`). A chip router that applies the
  wide-metal spacing to the LEF's obstruction would not use the reserved
  tracks; that was not tried.
- The top's sign-off power counts each slice with its own run's power under
  the same workload, from activity without cell delays, so glitch power is
  left out.

## Power

The sign-off power figure comes from the bench's sustained workload
(`+test=workload`), simulated on the RTL in the functional mode and annotated
at the typical corner. At the top, 100% of the 46,191 pins that the command
reads were annotated by that simulation. The top's figure (75.8 mW)
counts each of the four slices with the power of the slice's own run under the
same workload (15.36 mW), since the slices' timing views carry no power.
The activity comes from a simulation without cell delays, so glitch power is
left out.

## Hand-off

`make handoff` writes `build/handoff/tfe_top/` and `build/handoff/tfe_slice/`
from the routed databases: GDS, a LEF abstract with pins, supply pins,
antenna areas and obstructions that leave the reserved Metal5 tracks and the
keep-out open, Liberty at the slow, typical and fast corners (each written in
a session of its own), the netlist with and without supplies and fill, SPEF
at each corner, a stand-alone SDC of each mode, a manifest with the source and
hash of every file, and `build/handoff/rule-compliance.txt`. `make
handoff-check` reads the views back and times the top as a black box against
flat timing. Nothing from `build/` is committed. `doc/integration.rst`
describes the hand-off for the chip.

## Building

You need the installed tools: the sign-off command `signoff`, which the
project needs for its sign-off and its CI, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`. Link `build/` to a folder of your own before the first run if you
want results outside the checkout.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model self-test, bench, coverage and mutants through `signoff`, the slice through placement with its constraint gate, the top placed on the slice's placed views, the floorplan check, the early sign-off checks of both levels, the scan shift and reset simulations, and each own check on a bad input |
| `make signoff` | Both levels from a clean checkout to GDS with their routed checks, the whole sign-off run of each level (recorded in `runs/signoff.csv`), flat timing, the floorplan, TopMetal2, IR and stricter antenna checks, the scan shift and reset simulations on the final netlists, the hand-off with its check, and every own check on a bad input. It took 5,894 s (1 h 38 min) at 344bc2f on this machine. |
| `make slice-views`, `make top-final` | The flow of each level to GDS (the slice with its timing views) |
| `make slice-checks top-checks` | Routed timing with extracted parasitics, one session for each corner and mode, and the routed rule checks (trunk layers, reserved tracks, padding, route and antenna violations) |
| `make flat-timing` | Flat timing of the whole block with insertion delay and skew across partitions |
| `make topmetal2-check ir-total antenna-strict` | TopMetal2 spacing, the IR drop of slice and top added per rail, and the stricter antenna deck on the top's GDS |
| `make scan-shift-sim-final reset-sim-final` | Scan shift through every chain and the four-state reset simulation on the final netlists |
| `make handoff handoff-check` | The hand-off views and their check |
| `make pictures` | Pictures of both routed levels |
| `make cases` | Regenerates the bench's case files from the reference model |

Runs are recorded in `runs/` (table in `runs/runs.rst`), with the sign-off
figures in `runs/signoff.csv`. Items that are known to miss stand in
`signoff/pending`.
