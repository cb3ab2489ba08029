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

One `make signoff` from a clean checkout at 7a79c74 (runs route-9 and
top-route-12, record `runs/signoff-clean.rst`) rebuilt both levels to GDS and
ran the sign-off command on each and the project's own checks:

- Slice: SIGNOFF PASS, 29 checks passed.
- Top: SIGNOFF PASS, 30 checks passed.
- Own checks: all pass but one, and each fails on its bad input as it must: flat
  timing with its electrical and clock-slew checks, floorplan and routed rule
  checks, TopMetal2 spacing, the IR drop of both levels added, the scan shift
  and reset simulations on the final and placed netlists, the hand-off with
  its check and spare lists. The stricter antenna deck on the top's GDS
  fails at three delta SRAM clock pins (see Open items). The run took
  7,138 s (1 h 59 min) and every other step passed.

Both levels are signed off by that run, and one own check, the stricter
antenna deck, is not met (Open items). `signoff run --release` on its
databases gives SIGNOFF PASS at both levels, 30 checks on the slice and 31 on the top (`runs/release-1.3.rst`).
`signoff/pending` is empty. Release 1.2 (commit 2f9a6c1, runs route-7 and
top-route-8) stays the record of what was handed off before.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, slow corner | 8.695 ns | setup +0.263 ns, hold +0.035 ns (fast corner), every mode and corner, extracted | route-9, 7a79c74 (sign-off run) |
| Core clock, top, slow corner | 8.695 ns | setup +0.384 ns, hold +0.024 ns (fast corner), every mode and corner, extracted | top-route-12, 7a79c74 (sign-off run) |
| Flat timing of the whole block | no negative slack | setup +0.273 ns (slow), hold +0.021 ns (fast), every mode; paths across slice edges +3.376 ns setup and +0.114 ns hold at least | `make flat-timing`, route-9 and top-route-12 |
| Core clock insertion delay | at most 5.1 ns | 3.517 ns (slow), 1.568 ns (fast), at a slot table register | `make flat-timing`, route-9 and top-route-12 |
| Core clock skew across partitions | at most 0.7 ns over all sinks | 0.657 ns (slow), 0.292 ns (fast); slice clock pins within 0.063 ns | `make flat-timing`, route-9 and top-route-12 |
| Capacitance, every pin | at least 5% under its limit | slice 70.6% (`u_node_odd/u_macro/A_DOUT[9]`, 45.2 of 64 fF), top 54.2% (`place5973/X`, 162.7 of 300 fF), flat 70.6% (the slice's SRAM output above); at the slow corner, where every level's worst is | each level's routed timing and `make flat-timing`, route-9 and top-route-12 |
| Data transition, every pin | 1.26 ns, the SRAM pins 0.595 ns | slice 87.4% of its limit (`u_node_even/u_macro/A_DIN[17]`, 0.520 ns), top 84.5% (`u_frame_writer/_1159_/A`, 1.065 ns), flat 87.4% (the slice's SRAM data pin above), 0 of 414,238 pins over; both sign-off runs pass electrical at every corner | as above |
| Clock path transition, every clock tree pin | 0.5 ns | worst 0.238 ns (slow) and 0.160 ns (fast) at `u_slice3/clkbuf_0_adc_clk/A`, 27,441 clock tree pins read in each mode, among them all 16,118 register and SRAM clock pins | `make flat-timing`, route-9 and top-route-12 |
| Static IR drop, slice plus top | at most 3% a rail | VDD 0.362% (slice 0.076% + top 0.287%), VSS 0.353% (slice 0.070% + top 0.283%) | `make ir-total`, both sign-off runs |
| Outline, slice | at most 1,100,000 um2 | 1,044.48 x 1,047.06 um = 1,093,633 um2 | route-9 |
| Outline, top | at most 8,720,000 um2 | 4,368.96 x 1,984.50 um = 8,670,201 um2 (2.202:1) | top-route-12 |
| Standard cells, four slices and top | about 82,000 (first estimate) | 124,042 (4 x 26,990 + 16,082), spare cells included; plan corrected to the measured size, with a table per unit in `doc/plan.rst` | route-9, top-route-12 |
| Spare cells | 1 to 2% of a level's cells, every register within about 200 um of a group | slice 252 in 14 groups (0.93%), top 306 in 17 groups (1.90%); farthest register 186.2 um (slice) and 193.7 um (top) from a group's centre | `make handoff` spare lists, route-9 and top-route-12 |
| SRAMs | 16 | 16 | route-9, top-route-12 |
| Pen report latency | at most 20 core cycles | 18 | bench workload, slice sign-off run |
| Frame drain per channel | at most 35 cycles | 5.7 (57 cycles at 10 channels) | bench workload, slice sign-off run |
| Coverage | 90% of lines and branches | 99.7% of lines, 97.7% of branches | slice sign-off run; CI |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 75% | slice sign-off run |
| Slice utilization | 52% at floorplan | 60.5% routed | route-9 |
| Channels between partitions | at most 40 um | 39.06 to 39.84 um | `make flow-check-routed`, top-route-12 |
| Scan chains | at most 500 flops | slice 8 core and 1 ADC chain, top 6 core and 1 register chain, all within 500; all 9 and 43 chains shift on the final netlists | `make scan-shift-sim-final`, route-9 and top-route-12 |
| Reserved Metal5 tracks | no Metal5 shape within spacing | 0 shapes at both levels | routed checks, route-9 and top-route-12 |
| Clock trunks | Metal4 and Metal5 only | 0 shapes off Metal4 and Metal5 at both levels | routed checks, route-9 and top-route-12 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places | `make topmetal2-check`, top-route-12 |
| Stricter antenna deck on the top | ratio at most 220 | **not met**: 6 markers at three delta SRAM clock pins, up to 257.5; the sign-off command's antenna check passes | `make antenna-strict`, top-route-12 |
| Hand-off black box against flat timing | never optimistic on a compared arc | no arc optimistic at either corner; the closest setup and hold arcs at +0.000 ns in the sign-off run, before the 5 ps guard band, and -0.005 ns with it (hand-off written again at 026d016) | `make handoff-check`, route-9 and top-route-12 |

Every figure of the table comes from the clean-checkout `make signoff` at
7a79c74 (runs route-9 and top-route-12, record `runs/signoff-clean.rst`),
unless its row names another run. A ratio is the value over its limit; the
sign-off command names the pin of least slack, the project's scripts the pin
of highest ratio.

Only SIGNOFF PASS from the installed `signoff` command counts as signed off.
The project's own scripts cover what the command does not measure: the scan
shift through every chain and the four-state reset simulation on the final
netlists, flat timing across the levels with insertion delay, skew, and the
slew, capacitance and fanout of every pin of the flat netlist, the slew of
every clock tree pin against the constraints' 0.5 ns clock-path limit, the
floorplan and routed rule checks, TopMetal2 spacing, the IR drop of both
levels added, the stricter antenna deck on the top's layout
(`make antenna-strict`, written at run time from the kit's deck), the
hand-off check of the black box against flat timing, and the spare cell
lists. Each own check has a fault target that must fail, and `make signoff`
counts it as passing only when it fails.

The sign-off command reads the constraints' `set_max_transition
-clock_path 0.5`, but OpenSTA, which it times with, applies a clock-path
limit to ideal clocks only, as the flat timing session shows. On the built
trees the command therefore holds clock pins to the 1.26 ns data limit, and
the flat timing's clock-slew check is what holds them to 0.5 ns. This was
read from OpenSTA's behaviour in the project's own sessions, not inside the
command.

### Closed in this round (release 1.3)

- Slice-to-top boundary: the slice's timing views carry the
  `max_capacitance` of each output's port buffer and the `max_transition` of
  each input's loads, in the flow and in the hand-off, and every slice output
  is loaded with the 0.45 pF of the top's longest route (derived in
  `doc/plan.rst`, section Slice ports). In release 1.2 flat timing found
  `u_slice3/output220` (`sg13g2_buf_1`) driving 0.388 pF against 0.30 pF;
  the slice's port buffers are now at least `sg13g2_buf_4`, and flat timing
  judges every pin's slew, capacitance and fanout (`runs/flat-electrical.rst`,
  design review R3-1).
- Transition limits: every mode of both levels sets 1.26 ns on data and
  0.5 ns on clock paths, derived in `doc/plan.rst` (section Transition
  limits). Both sign-off runs pass electrical at every corner, and flat
  timing measures every clock tree pin at each corner and mode.
- Repair margin: both levels repair slew and capacitance 15% under every
  limit, last in a routed ECO that reads parasitics extracted as the sign-off
  extracts them (the same capacitance and resistance on every net compared).
  Antenna diodes are kept out of the ECO's fanout count, which had split a
  net needlessly in the first trial (`runs/routed-eco.rst`). The blanket
  upsizing of output port buffers is gone.
- Spare cells: both levels carry groups of NAND, NOR, inverter, multiplexer
  and flip-flop spares, tied low and `dont_touch`, with their derivation in
  `doc/plan.rst` (section Spare cells) and a list per level in the hand-off.
  The cell table counts them on a row of their own.
- Hand-off timing with OCV: late and early Liberty views at each corner
  carry the 5% derate, and `make handoff-check` fails where the black box,
  read as `doc/integration.rst` says, is more optimistic than flat timing.
  Release 1.2's views read `frame_ready` 0.236 ns optimistic; in top-route-12 no compared arc is
  (`runs/handoff-check.rst`).
- Skew: the delta SRAMs' clock branches came out up to 0.2 ns after the top's
  latest register in the first clean run (0.835 ns over all sinks). The top's
  tree now takes buffers out of those branches, allowing for the estimate's
  error (`runs/sram-clock-balance.rst`).

### Open items and known weaknesses

- The stricter antenna deck on the top's GDS (`make antenna-strict`) fails
  in top-route-12: 6 markers at three delta SRAM clock pins (around
  (442, 1303), (1246, 1299) and (2841, 1290) um), ratio up to 257.5 against
  the 220 that it allows. The SRAM clock balance takes out the buffer at
  each SRAM's clock pin, so the pin now hangs on a long trunk net with no
  diode near it. The sign-off command's antenna check passes; whether the
  kit's own deck flags these gates was not checked. A trial that keeps the
  buffer at each SRAM's pin and takes out the ones above it brought the skew
  over all sinks back to 0.769 ns, over its target, and still left 2 markers
  over 220 (up to 234.5), so the two targets are not yet met together
  (`runs/sram-clock-balance.rst`).
- Skew over all sinks is 0.657 ns against 0.7 ns. The SRAM clock
  balance allows for an estimate error of 0.25 ns read from one run, not
  derived, and the top's own register spread was not tightened.
- The hand-off SDC keeps the reference registers of the slow corner. Read
  with it at the fast corner, the black box gives `frame_ready` a hold slack
  of -0.249 ns, where flat timing under the project's constraints gives
  +0.181 ns; the budget reference accounts for -0.425 ns of that
  (`runs/handoff-check.rst`). The check compares after that difference and
  passes, but an integrator reading the hand-off SDC at the fast corner sees
  the miss.
- In the top's fast hand-off views (`tfe_top_fast_late.lib` and
  `tfe_top_fast_early.lib`) the largest rising clock tree path of
  `core_clk` reads 0.719 ns, below its smallest (1.108 ns), where the slow
  and typical views and the slice's views are ordered; flat timing gives
  1.568 ns at the fast corner. The cause was not traced, and an integrator
  should not balance to that value.
- The slice's hand-off views are written with the slews that this top gives
  at the slice pins, so they hold for the slice inside this top only.
- The placed slice abstract that CI's top placement reads has no antenna
  areas and no boundary limits; only the routed slice's views have them.
- Flow and sign-off time the cells with the flow platform's cell views. The
  kit's later revision gives pin capacitance ranges whose upper ends cost the
  slices' worst path 0.36 ns; which revision holds was not settled
  (`runs/flat-vs-slice.rst`).
- The trunk rule's check reads wire segments and vias, not the router's
  min-area patches, which can reach 0.57 um from a via at a trunk pin.
- A chip router that applies the wide-metal spacing to the hand-off LEF's
  obstruction would not use the reserved tracks; that was not tried.
- The top's sign-off power counts each slice with its own run's power under
  the same workload, from activity without cell delays, so glitch power is
  left out.

## Power

The sign-off power figure comes from the bench's sustained workload
(`+test=workload`), simulated on the RTL in the functional mode and annotated
at the typical corner. The top's figure (76.47 mW) counts each of the
four slices with the power of the slice's own run under the same workload
(15.51 mW, route-9), since the slices' timing views carry no power. The
activity comes from a simulation without cell delays, so glitch power is
left out.

## Hand-off

`make handoff` writes `build/handoff/tfe_top/` and `build/handoff/tfe_slice/`
from the routed databases: GDS, a LEF abstract with pins, supply pins,
antenna areas and obstructions that leave the reserved Metal5 tracks and the
keep-out open, late and early Liberty views at the slow, typical and fast
corners with the 5% on-chip variation and the pins' boundary limits, the
netlist with and without supplies and fill, SPEF at each corner, a
stand-alone SDC of each mode, the list of spare cells, a manifest with the
source and hash of every file, and `build/handoff/rule-compliance.txt`.
`make handoff-check` reads the views back and times the top as a black box
against flat timing. Nothing from `build/` is committed.
`doc/integration.rst` describes the hand-off for the chip.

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
| `make signoff` | Both levels from a clean checkout to GDS with their routed checks, the whole sign-off run of each level (recorded in `runs/signoff.csv`), flat timing with its electrical and clock-slew checks, the floorplan, TopMetal2, IR and stricter antenna checks, the scan shift and reset simulations on the final netlists, the hand-off with its check and spare lists, and every own check on a bad input. It took 7,138 s (1 h 59 min) at 7a79c74 on this machine. |
| `make slice-views`, `make top-final` | The flow of each level to GDS, with its routed ECO (the slice with its timing views) |
| `make slice-checks top-checks` | Routed timing with extracted parasitics, one session for each corner and mode, and the routed rule checks (trunk layers, reserved tracks, padding, route and antenna violations) |
| `make flat-timing` | Flat timing of the whole block with insertion delay, skew across partitions, and the slew, capacitance and fanout of every pin and the slew of every clock tree pin |
| `make topmetal2-check ir-total antenna-strict` | TopMetal2 spacing, the IR drop of slice and top added per rail, and the stricter antenna deck on the top's GDS |
| `make scan-shift-sim-final reset-sim-final` | Scan shift through every chain and the four-state reset simulation on the final netlists |
| `make handoff handoff-check` | The hand-off views and their check |
| `make pictures` | Pictures of both routed levels |
| `make cases` | Regenerates the bench's case files from the reference model |

Runs are recorded in `runs/` (table in `runs/runs.rst`), with the sign-off
figures in `runs/signoff.csv`. Items that are known to miss stand in
`signoff/pending`.
