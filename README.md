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

![Top level of release 1.4 after routing](runs/tfe_top_eco_route.png)

The pictures in `runs/` are written by `make pictures` and `make pictures-eco`
and reduced for the repository with ImageMagick (`convert -resize 1000x
-colors 128`); `tfe_top_route.png` shows release 1.3's top.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for placing the block on a chip are `doc/integration.rst`.

## Status

RTL freeze is declared at commit 7a03c51: the files under `rtl/` have not
changed since, and `rtl/` and `tb/` stay as released. Release 1.4 changes the
design as a metal-only ECO of the routed top, with the change to the RTL, the
reference model and the bench kept as patches in `eco/` (see Release 1.4).

One `make signoff` from a clean checkout at 13260bc (record
`runs/signoff-clean.rst`) built release 1.3 as before (slice route-10, top
top-route-14), then the ECO of the top (top-eco-3), and ran the sign-off
command on the slice, the released top and the ECO's top with the project's
own checks:

- Slice: SIGNOFF PASS, 29 checks passed.
- Top of release 1.3: SIGNOFF PASS, 30 checks passed.
- Top after the ECO: SIGNOFF PASS, 31 checks passed, with no cell added,
  moved, resized or removed and 31 nets routed again.
- Own checks: three steps failed on faults of the project's scripts, both
  hand-off checks (a flat session that read the parasitics once) and the IR
  total of the ECO (a report name it refused). Once they were mended, a
  second `make signoff` at d68324a in the same checkout, with every flow
  stage up to date, passed every step in 4,919 s.
- On the ECO's top every own check passes and fails on its bad input as it
  must: flat timing with its electrical and clock-slew checks, the floorplan
  and routed rule checks, TopMetal2 spacing, the IR drop of both levels
  added, the stricter antenna deck, the scan shift and reset simulations on
  the final netlists, the hand-off with its check, the spare list and the
  changed bench on the released RTL. On release 1.3's top the stricter
  antenna deck fails as release 1.3 lists (6 markers), and the ECO mends it
  (0 markers).

The checkout had built release 1.3's flow stages at c8d71dc first (slice
1,761 s, top 1,382 s); `make signoff` at 13260bc found them up to date,
since their inputs had not changed, and took 4,692 s for the rest.
`signoff run --release` on the ECO's configuration gives SIGNOFF PASS with
32 checks passed (`runs/release-1.4.rst`). `signoff/pending` is empty.
CI (`.ci/run`, which runs `make test`) passed on a clean clone with an empty
HOME at d68324a in 660 s.

Release 1.4 is the ECO's top with the release 1.3 slice. Release 1.3's
commit c8d71dc stays the record of what was handed off before.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, slow corner | 8.695 ns | setup +0.263 ns, hold +0.035 ns (fast corner), every mode and corner, extracted | route-10, 13260bc (sign-off run) |
| Core clock, top after the ECO, slow corner | 8.695 ns | setup +0.384 ns, hold +0.024 ns (fast corner), every mode and corner, extracted; release 1.3's top +0.384 ns and +0.024 ns | top-eco-3, 13260bc (sign-off run) |
| Flat timing of the whole block | no negative slack | setup +0.273 ns (slow), hold +0.021 ns (fast), every mode; paths across slice edges +3.376 ns setup and +0.114 ns hold at least | `make flat-timing-eco`, route-10 and top-eco-3 |
| Core clock insertion delay | at most 5.1 ns | 3.517 ns (slow), 1.568 ns (fast), at a slot table register | `make flat-timing-eco`, route-10 and top-eco-3 |
| Core clock skew across partitions | at most 0.7 ns over all sinks | 0.656 ns (slow), 0.292 ns (fast); release 1.3 0.657 ns; slice clock pins within 0.063 ns | `make flat-timing-eco`, route-10 and top-eco-3 |
| Capacitance, every pin | at least 5% under its limit | slice 70.6% (`u_node_odd/u_macro/A_DOUT[9]`, 45.2 of 64 fF), top 54.2% (`place5973/X`, 162.7 of 300 fF), flat 70.6% (the slice's SRAM output above); at the slow corner, where every level's worst is | each level's routed timing and `make flat-timing-eco`, route-10 and top-eco-3 |
| Data transition, every pin | 1.26 ns, the SRAM pins 0.595 ns | slice 87.4% of its limit (`u_node_even/u_macro/A_DIN[17]`, 0.520 ns), top 84.4% (`u_frame_writer/_1159_/A`, 1.064 ns), flat 87.4% (the slice's SRAM data pin above), 0 of 414,237 pins over; both sign-off runs pass electrical at every corner | as above |
| Clock path transition, every clock tree pin | 0.5 ns | worst 0.238 ns (slow) and 0.160 ns (fast) at `u_slice3/clkbuf_0_adc_clk/A`, 27,442 clock tree pins read in each mode, among them all 16,119 register and SRAM clock pins | `make flat-timing-eco`, route-10 and top-eco-3 |
| Static IR drop, slice plus top | at most 3% a rail | VDD 0.362% (slice 0.076% + top 0.287%), VSS 0.353% (slice 0.070% + top 0.283%), as in release 1.3 | `make ir-total-eco`, the slice's and the ECO's sign-off runs |
| Outline, slice | at most 1,100,000 um2 | 1,044.48 x 1,047.06 um = 1,093,633 um2 | route-10 |
| Outline, top | at most 8,720,000 um2 | 4,368.96 x 1,984.50 um = 8,670,201 um2 (2.202:1), unchanged by the ECO | top-eco-3 |
| Standard cells, four slices and top | about 82,000 (first estimate) | 124,042 (4 x 26,990 + 16,082), spare cells included, unchanged by the ECO; plan corrected to the measured size, with a table per unit in `doc/plan.rst` | route-10, top-eco-3 |
| Spare cells | 1 to 2% of a level's cells, every register within about 200 um of a group | slice 252 in 14 groups (0.93%), top 306 in 17 groups (1.90%), 10 of the top's used by the ECO; farthest register 186.2 um (slice) and 193.7 um (top) from a group's centre | spare lists, route-10 and top-eco-3 |
| ECO of release 1.4 | metal and via layers only, no cell added, moved, resized or removed, at most 33 nets routed again (derived in `doc/plan.rst`) | base layers, placement, ports, pins, outline and the layers above Metal5 unchanged; 0 cells added, moved, resized or removed; 31 nets routed again | sign-off frozen check and goals, top-eco-3 |
| SRAMs | 16 | 16 | route-10, top-eco-3 |
| Pen report latency | at most 20 core cycles | 18 | bench workload, slice and ECO sign-off runs |
| Frame drain per channel | at most 35 cycles | 5.7 (57 cycles at 10 channels) | bench workload, slice and ECO sign-off runs |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches of the changed RTL | ECO sign-off run; CI |
| Mutants | 85% of 30, 70% of 20 in control | 93%, 85% | ECO sign-off run |
| Slice utilization | 52% at floorplan | 60.5% routed | route-10 |
| Channels between partitions | at most 40 um | 39.06 to 39.84 um | `make flow-check-routed-eco`, top-eco-3 |
| Scan chains | at most 500 flops | slice 8 core and 1 ADC chain, top 6 core and 1 register chain, all within 500; all 9 and 43 chains shift on the final netlists; the ECO's new register is on no chain | `make scan-shift-sim-final-eco`, route-10 and top-eco-3 |
| Reset | every control output known after the resets | 0 unknown samples; the ECO's `pen_detected_only` register reads 0 after every first reset | `make reset-sim-final-eco`, route-10 and top-eco-3 |
| Reserved Metal5 tracks | no Metal5 shape within spacing | 0 shapes at both levels | routed checks, route-10 and top-eco-3 |
| Clock trunks | Metal4 and Metal5 only | 0 shapes off Metal4 and Metal5 at both levels | routed checks, route-10 and top-eco-3 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places | `make topmetal2-check-eco`, top-eco-3 |
| Stricter antenna deck on the top | ratio at most 220 | 0 markers; release 1.3 had 6 markers up to 257.5 (top-route-14, as top-route-12) | `make antenna-strict-eco`, top-eco-3 |
| Hand-off black box against flat timing | never optimistic on a compared arc, clock arrivals within 0.05 ns of flat | no arc optimistic at either corner, the closest at -0.005 ns (the guard band); `frame_ready` fast hold +0.179 ns against +0.184 ns flat, each corner read with its own SDC; clock arrivals within 0.009 ns of flat; release 1.3 read -0.249 ns and a fast `core_clk` path of 0.719 ns below its 1.108 ns minimum | `make handoff-check-eco`, route-10 and top-eco-3, second run at d68324a |

Every figure of the table comes from the clean-checkout `make signoff` at
13260bc (runs route-10 and top-eco-3, record `runs/signoff-clean.rst`),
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

### Release 1.4

The firmware asked that a listen slot without a pen wake the MCU no more.
`CONTROL[2]` is the new field `pen_detected_only` (read-write, 0 after
`core_rst_n`): while it is 1, a listen slot whose report would carry
`detected` = 0 gives no report, so `pen_valid` stays low and `pen_data` keeps
the last report given (`doc/interface.rst`, Registers and Where requests
meet). With the field at 0 the block behaves as release 1.3.

- Change as a patch: `eco/rtl.patch`, `eco/model.patch` and `eco/tb.patch`
  are applied by `make eco-src` to a copy in `build/eco/src`. The bench's
  new tests (reset value and read-back, pens above and below the threshold
  at 0 and 1, the field changed between slots, CONTROL writes swept over
  reports in flight, the frame stream and counters unchanged) fail on the
  released RTL in their run alone, which CI checks with
  `make bench-eco-released` beside `make bench-eco` on the changed RTL
  (`runs/eco-bench.rst`). The change was reviewed before its ECO stage
  landed (design review rows R4-1 to R4-7).
- ECO on the routed top: `flow/tfe_top/eco_change.tcl` reads release 1.3's
  routed top as make rebuilds it and builds the change from 10 spare cells
  of groups g11 and g16, found and connected by query from `run`,
  `report_valid`, the CONTROL write enable and the address decodes
  (`doc/plan.rst`, Release 1.4 metal-only change). The new register is a
  spare `sg13g2_dfrbp_1` on a core clock leaf of the register block and its
  reset, and it is on no scan chain. Only the touched nets are routed
  again, fill stays, and no cell is added, moved, resized or removed.
- Antennas: new routes that broke the technology LEF's rule are lifted to
  Metal4 and Metal5 by new guides, since a diode would be a new cell. The
  stricter deck's 6 markers of release 1.3 trace to `A_ADDR[5]` of
  `u_delta0`, `A_ADDR[4]` of `u_delta2` and `A_ADDR[0]` of `u_delta3`, not to
  the clock pins as release 1.3 said; the same lift mends them
  (`runs/eco-antennas.rst`). The kit's own deck gives 0 markers on release
  1.3's GDS.
- Sign-off of the ECO: `signoff/tfe_top_eco.toml` includes the locked
  limits and the settings shared with the released top
  (`signoff/tfe_top.common.toml`), reads the changed RTL and bench, takes
  the changed RTL through the top's synthesis as the netlist for
  equivalence, freezes everything but the signal routing layers against
  release 1.3's routed top, and bounds the change by goals.
- Hand-off: each corner has its own SDC, whose budgets count from the
  block's clock pin, so a fast reading of `frame_ready` gives +0.179 ns hold
  where release 1.3's read -0.249 ns; the clock tree paths of the views now
  include the slices' own trees (fast `core_clk` 1.108 to 1.526 ns, where
  release 1.3 wrote 0.719 ns below 1.108), and `make handoff-check` fails on
  a view whose largest path lies below its smallest or more than 0.05 ns
  from flat timing (`runs/handoff-check.rst`).

### Open items and known weaknesses

- The ECO's register is a spare flop without scan, so in capture it feeds
  the report enable and read data bit 2 with a value that the tester does
  not control. The stuck-at faults of the three spare gates behind it are
  lost to scan test; the project runs no ATPG, so the loss is not measured.
- The bench checks the interface's rule for a CONTROL write that meets a
  report at the ports (new value after `reg_ack`, old before `reg_req`,
  whole or no report between), not the exact cycle of the change inside:
  the field taken one cycle late in a planted fault passed
  (`runs/eco-bench.rst`). The sign-off command's mutants drew none of the
  new lines, so they rest on eight faults planted by hand. The bench's limit
  of 12 runs puts the new tests in one run after `writes_running`.
- Design review row R4-5 asks for a fault case of the unclocked-register
  check with a used spare flop whose clock is tied; it was not written. The
  check now leaves out a spare only while a tie cell holds its clock, and it
  runs on the placed databases, where no spare is used. The ECO's own
  netlist is judged by the sign-off command's clock checks, equivalence and
  gate-level bench runs, which pass.
- The stricter deck's three nets are named in the ECO stage from the traced
  markers of release 1.3; the stage does not run the deck itself, which
  takes about 10 minutes.
- The detailed router moved the wires of 2 nets that the change does not
  touch (`u_regs/_2384_`, `u_regs/net4778`); the bound on rerouted nets
  allows for 2 such.
- Skew over all sinks is 0.656 ns against 0.7 ns. The SRAM clock balance
  allows for an estimate error of 0.25 ns read from one run, not derived,
  and the top's own register spread was not tightened.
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
at the typical corner. The ECO's top gives 76.47 mW (release 1.3's top
76.47 mW), counting each of the four slices with the power of the slice's
own run under the same workload (15.51 mW, route-10), since the slices'
timing views carry no power. The activity comes from a simulation without
cell delays, so glitch power is left out.

## Hand-off

`make handoff-eco` writes `build/handoff_eco/tfe_top/` and
`build/handoff_eco/tfe_slice/` for release 1.4, from the ECO's routed top and
the release 1.3 slice; `make handoff` writes the same set for release 1.3
into `build/handoff/`. Each holds the GDS, a LEF abstract with pins, supply
pins, antenna areas and obstructions that leave the reserved Metal5 tracks
and the keep-out open, late and early Liberty views at the slow, typical and
fast corners with the 5% on-chip variation and the pins' boundary limits,
the netlist with and without supplies and fill, SPEF at each corner, a
stand-alone SDC of each mode and corner, the list of spare cells (each used
spare with the signal it carries), a manifest with the source and hash of
every file, and `rule-compliance.txt`. `make handoff-check-eco` reads the
views back and times the top as a black box against flat timing. Nothing
from `build/` is committed. `doc/integration.rst` describes the hand-off for
the chip.

## Building

You need the installed tools: the sign-off command `signoff`, which the
project needs for its sign-off and its CI, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`. Link `build/` to a folder of your own before the first run if you
want results outside the checkout.

| Command | What it does |
|---|---|
| `make test` | The CI run: lock, model self-test, bench, coverage and mutants through `signoff`, the slice through placement with its constraint gate, the top placed on the slice's placed views, the floorplan check, the early sign-off checks of both levels, the scan shift and reset simulations, and each own check on a bad input; the bench and coverage of the release 1.4 change on the changed RTL, and its new tests failing on the released RTL |
| `make signoff` | Both levels of release 1.3 from a clean checkout to GDS with their routed checks, then the ECO of release 1.4 with its routed checks, the whole sign-off run of the slice, the released top and the ECO's top (recorded in `runs/signoff.csv`), flat timing with its electrical and clock-slew checks, the floorplan, TopMetal2, IR and stricter antenna checks, the scan shift and reset simulations on the final netlists, the hand-offs with their checks and spare lists, the changed bench on the released RTL, and every own check on a bad input, for both tops. Release 1.3's flow stages took 3,143 s at c8d71dc, and the rest 4,692 s at 13260bc; a second run at d68324a with the stages up to date took 4,919 s (`runs/signoff-clean.rst`). |
| `make eco-src bench-eco bench-eco-released` | The copy of the sources with the change of `eco/`, its bench and coverage, and the changed bench on the released RTL, which must fail in its new run alone |
| `make top-eco-change top-eco-checks` | The ECO of the routed top (FLOW_VARIANT `eco`) to GDS, and its routed timing and rule checks |
| `make signoff-top-eco` | The sign-off command on the ECO's top, with the changed RTL synthesized for equivalence (`make eco-synth`) |
| `make flat-timing-eco antenna-strict-eco scan-shift-sim-final-eco reset-sim-final-eco spare-list-eco handoff-eco handoff-check-eco` | The own checks and the hand-off on the ECO's top |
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
