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

![Top level of release 1.5 after routing](runs/tfe_top_route.png)

The pictures in `runs/` are written by `make pictures` and reduced for the
repository with ImageMagick (`convert -resize 1000x -colors 128`);
`tfe_top_eco_route.png` shows release 1.4's top.

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for placing the block on a chip are `doc/integration.rst`.

## Status

Release 1.5 is built from `rtl/` as it stands, with release 1.4's
`pen_detected_only` and the register port's handling of a request held
through a reset (see Release 1.5). The slice is built from the same inputs
as before, and the top is laid out again.

One `make signoff` at 28f884e (record `runs/signoff-clean.rst`) ran on a
build folder in which every flow stage had been built from committed
sources (slice route-11, top top-route-21):

- Slice: SIGNOFF PASS, 29 checks passed, with the figures of route-10.
- Top: SIGNOFF PASS, 30 checks passed.
- Own checks: every one passes, and every fault target fails on its bad
  input as it must.

The block is signed off at its targets, and `signoff/pending` is empty.
CI (`.ci/run`, which runs `make test`) passed on a clean clone with an
empty HOME at 28f884e in 1,298 s while `make signoff` ran beside it. The
later commits change only documents and run records.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, slice, slow corner | 8.695 ns | setup +0.263 ns, hold +0.035 ns (fast corner), every mode and corner, extracted | route-11, 28f884e (sign-off run) |
| Core clock, top, slow corner | 8.695 ns | setup +0.316 ns, hold +0.041 ns (fast corner), every mode and corner, extracted | top-route-21, 28f884e (sign-off run) |
| Flat timing of the whole block | no negative slack | setup +0.280 ns (slow), hold +0.039 ns (fast), every mode; paths across slice edges +3.113 ns setup and +0.052 ns hold at least | `make flat-timing`, route-11 and top-route-21 |
| Core clock insertion delay | at most 5.1 ns | 3.853 ns (slow), 1.767 ns (fast), at a held register of the pen centroid | `make flat-timing`, route-11 and top-route-21 |
| Core clock skew across partitions | at most 0.7 ns over all sinks | 0.679 ns (slow), 0.323 ns (fast); slice clock pins within 0.170 ns (slow); the top's own registers within 0.627 ns | `make flat-timing`, route-11 and top-route-21 |
| Capacitance, every pin | at least 5% under its limit | slice 70.6% (`u_node_odd/u_macro/A_DOUT[9]`, 45.2 of 64 fF), top 55.2% (`u_frame_writer/captured[65]$_DFF_P_/Q`, 165.6 of 300 fF), flat 70.6% (the slice's SRAM output above); at the slow corner, where every level's worst is | each level's routed timing and `make flat-timing`, route-11 and top-route-21 |
| Data transition, every pin | 1.26 ns, the SRAM pins 0.595 ns | slice 87.4% of its limit (`u_node_even/u_macro/A_DIN[17]`, 0.520 ns), top 86.6% (`u_centroid/_3110_/B1`, 1.092 ns), flat 87.4% (the slice's SRAM data pin above), 0 of 414,063 pins over | as above |
| Clock path transition, every clock tree pin | 0.5 ns | worst 0.280 ns (slow) and 0.187 ns (fast) at `u_centroid/clkbuf_reach_6857/A`, 27,493 clock tree pins read in each mode, among them all 16,120 register and SRAM clock pins | `make flat-timing`, route-11 and top-route-21 |
| Static IR drop, slice plus top | at most 3% a rail | VDD 0.362% (slice 0.076% + top 0.287%), VSS 0.353% (slice 0.070% + top 0.283%) | `make ir-total`, the sign-off runs |
| Outline, slice | at most 1,100,000 um2 | 1,044.48 x 1,047.06 um = 1,093,633 um2 | route-11 |
| Outline, top | at most 8,720,000 um2 | 4,368.96 x 1,984.50 um = 8,670,201 um2 (2.202:1) | top-route-21 |
| Standard cells, four slices and top | about 82,000 (first estimate) | 124,247 (4 x 26,990 + 16,287), spare cells included; plan corrected to the measured size, with a table per unit in `doc/plan.rst` | route-11, top-route-21 |
| Spare cells | 1 to 2% of a level's cells, every register within about 200 um of a group | slice 252 in 14 groups (0.93%), top 324 in 18 groups (1.99%); every register within 179.7 um (slice) and 179.8 um (top) of a group's centre at global placement, not measured after routing | spare lists, route-11 and top-route-21 |
| SRAMs | 16 | 16 | route-11, top-route-21 |
| Pen report latency | at most 20 core cycles | 18 | bench workload, both sign-off runs |
| Frame drain per channel | at most 35 cycles | 5.7 (57 cycles at 10 channels) | bench workload, both sign-off runs |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.5% of branches | top sign-off run; CI |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 85% | top sign-off run |
| Slice utilization | 52% at floorplan | 60.5% routed | route-11 |
| Channels between partitions | at most 40 um | 39.06 to 39.84 um | `make flow-check-routed`, top-route-21 |
| Scan chains | at most 500 flops | slice 8 core and 1 ADC chain, top 6 core and 1 register chain, all within 500; all 9 and 43 chains shift on the final netlists | `make scan-shift-sim-final`, route-11 and top-route-21 |
| Reset | every control output known after the resets | 0 unknown samples | `make reset-sim-final`, route-11 and top-route-21 |
| Reserved Metal5 tracks | no Metal5 shape within spacing | 0 shapes at both levels | routed checks, route-11 and top-route-21 |
| Clock trunks | Metal4 and Metal5 only | 0 shapes off Metal4 and Metal5 at both levels | routed checks, route-11 and top-route-21 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 0 places | `make topmetal2-check`, top-route-21 |
| Stricter antenna deck on the top | ratio at most 220 | 0 markers | `make antenna-strict`, top-route-21 |
| Hand-off black box against flat timing | never optimistic on a compared arc, clock arrivals within 0.05 ns of flat | no compared arc optimistic at either corner (the closest at -0.005 ns, the guard band), `frame_ready` fast hold +0.201 ns against +0.206 ns flat; `core_clk` through the views 2.884 to 3.853 ns against 2.871 to 3.853 ns flat at the slow corner, 0.013 ns apart at most | `make handoff-check`, route-11 and top-route-21 |

Every figure of the table comes from the `make signoff` at 28f884e (runs
route-11 and top-route-21, record `runs/signoff-clean.rst`), unless its row
names another run. A ratio is the value over its limit; the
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

### Release 1.5

Release 1.5 mends the register port and lays the top out again from `rtl/`.

- Register port: a master may keep `reg_req` high after its `reg_ack`. When
  `reg_rst_n` or `core_rst_n` then comes, the block takes the still-high
  request as a new transfer 4 to 6 `reg_clk` cycles after the release, which
  the master cannot see. Release 1.4 answered that transfer even when the
  master had lowered `reg_req` in the meantime, so the master's next
  transfer took the old acknowledge and its data, and a write could be
  acknowledged but not made. The block now raises `reg_ack` only for a
  request that is still high and has not fallen since the block took it. A
  request lowered before its `reg_ack` may still have its access made, and
  gets no `reg_ack` and no read data (`doc/interface.rst`, Register port).
  The bench's `held_request` test, in the run `resets+held_request`, fails
  on release 1.4's register port with 16 errors and passes on this one
  (`runs/held-request.rst`).
- Sources: release 1.4's `pen_detected_only` is now part of `rtl/`,
  `model/` and `tb/`, so `make` builds the top from `rtl/` as it stands. Its
  register is an ordinary register of the register block, on a scan chain.
  The scripts and patches of release 1.4's metal-only ECO (`eco/`,
  `flow/tfe_top/eco_change.tcl`, `signoff/tfe_top_eco.toml`,
  `scripts/eco_design.py`) are no longer needed by the layout. They stay in
  the tree outside the build and CI, and they run at commit 21e9253.
- Layout: the slice is built from the same inputs as before (route-11, the
  figures of route-10). The top is laid out again from synthesis, and its
  run records are `runs/top-route-15.rst` to `runs/top-route-20.rst`. After
  the tree, the flow gives every leaf net that reaches its registers over
  more than 400 um a buffer at those registers, balances the slice clock
  pins with the nets into them estimated on the trunk layers, puts buffers
  ahead of a clock gate whose registers come out more than 0.45 ns ahead of
  the top's latest register, and takes no slice balance buffer whose slew at
  the slice pin would pass 0.4 ns. An antenna diode stands at every driven
  input of the four delta SRAMs, and after the global route's repair every
  slice pin and every gate that a slice drives has a diode of its own net
  within 20 um. The routed ECO's repair takes no `sg13g2_buf_1`.
- Documents: the interface now gives the bounds that a master or a
  testbench needs (cycles from `reg_req` to `reg_ack`, the repeat's strobe,
  the next strobe after a slot, the status fields' timing) and the rules
  that were missing, and the plan's sample FIFO crossing, `adc_rst_n`
  length and `test_mode` resets now say what the RTL does. The bounds were
  counted from the RTL and checked in a simulation outside the repository.
  The project's bench does not check them.

### Open items and known weaknesses

- The top's north-edge signal pins (register port, frame stream, pen
  report) and the `scan_out` pins stand in other places than in release
  1.4, since the pins are placed again with the new netlist
  (`doc/integration.rst`).
- The skew across partitions has little margin: 0.679 ns against
  0.7 ns at the slow corner. The leaf buffers of the pen centroid's gated
  branches made those registers the latest sinks (3.853 ns, against
  3.707 ns without them in top-route-19). The slice balance reads the four
  slice clock pins within 0.006 ns by its estimate, where the extracted
  routes spread them by 0.170 ns.
- The leaf reach of 400 um and the diode distance of 20 um were each set
  from one run. The diode rule is applied after the global route's repair,
  so a cell that the routed ECO adds on a slice net gets no diode beside it;
  the stricter antenna deck on the layout judges the result.
- `held_request` releases each reset at one phase of `reg_clk`, holds only a
  read of TOUCH_FREQ, applies each reset alone at its minimum length, and
  never restarts a transfer in the cycle after `reg_req` falls. On release
  1.4's register port only 3 of the 20 delays after each reset showed the
  fault, so a fault with a narrower window at another phase could pass
  (`runs/held-request.rst`).
- The interface's bound for a request raised after a withdrawn one adds
  the waits of both accesses in full. Whether slot commits and node updates
  can hold both that long was not derived. A scratch simulation saw at most
  22 cycles for a readback after a withdrawn readback, against the bound of
  31 (`runs/held-request.rst`).
- The top's sign-off run names six surviving mutants that have no better
  test yet: lost resets of `u_scheduler.done_q` and
  `u_scheduler.update_start`, `test_mode` inverted in slice 0's ADC reset
  synchronizer, `commit_wanted` of slice 1 stuck at 0, bit 2 of slice 3's
  node update index stuck at 0, and slice 3's `rb_req_q` stuck at 1. The
  bars are met (27 of 30 and 17 of 20).
- The bench checks the interface's rule for a CONTROL write that meets a
  report at the ports (new value after `reg_ack`, old before `reg_req`,
  whole or no report between), not the exact cycle of the change inside:
  the field taken one cycle late in a planted fault passed
  (`runs/eco-bench.rst`). The bench's limit of 12 runs puts these tests in
  one run after `writes_running`, and `held_request` after `resets`.
- The SRAM clock balance allows for an estimate error of 0.25 ns read from
  one run, not derived.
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
at the typical corner. The top gives 76.69 mW (top-route-21), counting each
of the four slices with the power of the slice's own run under the same
workload (15.51 mW, route-11), since the slices' timing views carry no
power. The activity comes from a simulation without cell delays, so glitch
power is left out.

## Hand-off

`make handoff` writes `build/handoff/tfe_top/` and `build/handoff/tfe_slice/`
from the routed databases. Each holds the GDS, a LEF abstract with pins,
supply pins, antenna areas and obstructions that leave the reserved Metal5
tracks and the keep-out open, late and early Liberty views at the slow,
typical and fast corners with the 5% on-chip variation and the pins'
boundary limits, the netlist with and without supplies and fill, SPEF at
each corner, a stand-alone SDC of each mode and corner, the list of spare
cells, a manifest with the source and hash of every file, and
`rule-compliance.txt`. `make handoff-check` reads the views back and times
the top as a black box against flat timing. Nothing from `build/` is
committed. `doc/integration.rst` describes the hand-off for the chip.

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
| `make signoff` | Both levels from a clean checkout to GDS with their routed checks, the whole sign-off run of each level (recorded in `runs/signoff.csv`), flat timing with its electrical and clock-slew checks, the floorplan, TopMetal2, IR and stricter antenna checks, the scan shift and reset simulations on the final netlists, the hand-off with its check and spare lists, and every own check on a bad input. It runs the routed timing of both levels first, then the two sign-off runs beside three lanes of own checks. At 28f884e, with every flow stage built but the top's routed ECO, it took 8,870 s while CI ran beside it (`runs/signoff-clean.rst`). |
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
