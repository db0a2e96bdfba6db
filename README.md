# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r14_route.png" alt="Layout of tnr (run r14)" width="600">

The design is **not signed off**, and there is no release 1.0 yet.

The newest whole sign-off is **r14**: `make NUM_CORES=8 signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit be26b19. It ends in
SIGNOFF FAIL with 24 checks passing. Timing, clocks, routing, DRC, LVS, power
and IR all pass: setup +0.237 ns at ss_100C_1v60, func and shift hold +0.029
ns at worst, port registers within 0.296 ns of the mean clock arrival,
clock-pin slew 114.0 ps. Two misses are left, both from the antenna repair's
diodes:

- `antenna`: one net, `net5668`, met3 side ratio 465.6 against 400.
- `electrical`: 73 slew pins (worst 1.552 ns, 1.5 ns allowed) and one
  capacitance miss (355.9 fF on `input289/X`, 353.4 fF allowed), all on one
  net, `net288`, the 1.37 mm wire from the `scan_in[0]` input buffer to the
  head of scan chain 0, which carries 71 diodes.

Since r14 the flow has a last ECO step (`flow/eco_last.tcl`, review R29):
it reads the ECO's database with its own extraction, takes the diodes off a
net that they load past its slew or capacitance limit and puts a `buf_12`
repeater every 400 um along it instead, and adds a diode beside a gate that
is still over the antenna rule on a net that already has diodes. Where the
detailed router stops on a pin without access point (`DRT-1231`), as it
does on that database even with no change, the step runs again from the
start with that pin's net rerouted. Its trials ran on r14's own ECO
database, which a clean run of the current flow should write again (r15
below; `runs/r15_closure.rst`):

- Trial e4 (step with `buf_4` repeaters) passed `antenna` and
  `electrical`, but the path from `scan_in[0]` into the head of chain 0,
  which the func SDC bounds at one `clk` period, missed setup by 0.112 ns
  through the weak repeaters.
- Trial e5 (commit 7598ead, `buf_12` repeaters): **SIGNOFF PASS**, 29
  checks passing, at 8 threads from r14's ECO database through the step,
  the final stage, the views (30 checks), the project's scripts and the
  sign-off command. Setup +0.237 ns at ss_100C_1v60, hold +0.029 ns, port
  registers within 0.296 ns, clock-pin slew 114.0 ps, 0 antenna nets, no
  slew or capacitance miss, routing, DRC and LVS clean. e5 is a trial on a
  copied database, not a clean run, so the block is not signed off by it.

r15, a clean run of the step's first form (commit 4a7d24a) at 14 threads,
wrote the same databases as r14 through detailed routing and the same
violation and diode counts in its ECO for 60 iterations; it was stopped
there, since its step was e3's, which the flow no longer has. The flow now
pins 14 threads. The release run, one clean `make signoff
SIGNOFF_ARGS="--record --release"` at the head, is the next step; until it
has run, the figures below are r14's.

What the passes since r9n found and fixed (`runs/r11_closure.rst`,
`runs/r12_closure.rst`, `runs/r14_closure.rst`):

- **Detours at global route** (review R22). The worst slew and setup paths
  of r10 were nets that the global router's overflow iterations sent round
  the register-file cluster under the south-west corner of the LINE1 bank,
  at up to seven times their half-perimeter. With layer adjustments of 0.3,
  0.2, 0 and 0 on met1 to met4, setup at the first global route went from
  -5.820 to -0.627 ns.
- **Slew repair before routing** (R28). The global-route stage's repair
  judged long nets on the global router's estimate, which was low (0.50
  against 0.63 pF extracted on the worst test-enable net), so r12's ECO
  found 1,981 slew misses and its reroute of about 100 mm of long nets did
  not converge. With a 40% slew and a 30% capacitance margin the ECO of
  r14 found 19, rerouted 507 nets and finished.
- **The ECO stage** (R23 to R26): it times changed nets from placement
  under the extracted SPEF, sets the dont-use list, repairs shift hold with
  the clock-crossing hold exceptions off, puts delay cells ahead of hold
  leftovers, balances the port registers again on extracted parasitics,
  gives nets in router violations a new route, repeats antenna rounds until
  none adds a diode (at most three), and reads the SDC only after the
  extracted SPEF, so that the port budgets count from the register that
  sign-off chooses (R26).
- **The routing stage** routes once, at most 24 iterations, and leaves
  antennas and its last violations to the ECO: g5's took 1 h 17 min and
  ended at one marker, which the ECO removed.

CI (`make test`, through `.ci/run` with an empty HOME) passed on a clean
checkout of commit 8037c32: 6 passed, 0 failed. The later commits change
the README only.

The RTL is frozen at commit affe801. Since then one change was made, with its
reason in the commit message: f69cf09 takes `wb_tready` off the output FIFO's
clock-gate enables (review R15).

## Targets and results

Figures come from r14 (RTL f69cf09, flow of be26b19; `runs/r14_closure.rst`).
Timing uses extracted parasitics with 5% OCV. Every path through an SRAM
rests on the typical-only SRAM models and is an estimate.

| target | required | measured (r14) | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | +0.237 ns (passes) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +2.612 ns at tt_025C_1v80, +3.542 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | +0.200 ns (ss), +0.066 ns (tt), +0.029 ns (ff) (passes) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | setup +15.870 ns, hold +0.029 ns at worst (passes) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; port registers within 0.296 ns of the mean at every corner (0.5 ns allowed) | sign-off `clocks` |
| clock trees | sharp edges: clock-pin slew at most 150 ps at tt | 114.0 ps at worst; mean `clk` arrival 4.497 ns at ss, 2.517 ns at tt, 1.664 ns at ff; `apb_pclk` 4.229, 2.424 and 1.592 ns | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's limits, 1.5 ns on the design | 73 slew pins over at ss (worst 1.552 ns) and 1 capacitance miss (355.9 against 353.4 fF), all on `net288` with its 71 antenna diodes (open) | sign-off `electrical` |
| routing, antennas, parasitics | clean | routing clean (0 router markers); 1 antenna net, `net5668` (fail); every loaded net has parasitics at all three corners | sign-off `routing`, `antenna`, `parasitics` |
| DRC and LVS | the kit's decks | clean | sign-off `drc`, `lvs` |
| power on the sustained workload | reported | 119.2 mW at tt_025C_1v80 (SRAM macros 73.5 mW, clock 32.8 mW; an estimate, since the SRAM model is typical-only) | sign-off `power` |
| static IR drop | under 3% per rail | 0.342% (6.16 mV), fed at the met5 block pins | sign-off `ir` |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on both kits | bench, `make compare-kits` |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle | bench run `workload` |
| bit-identical to the IHP reference | on the sustained workload | 18,432 pixel pairs and 18,432 write-back beats identical | `make compare-kits` on `6_final.v` |
| modes | `func`, and scan shift at 25 MHz | both timed at every corner | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 930 and 931 flops, 7,961 bits shifted through at 25 MHz | `make scan-shift` on `6_final.v` |
| no control output unknown after reset | four-state Icarus run | passed | `make fourstate` |
| coverage | 90% of RTL lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage` |
| outline | 2:1, 46% starting utilization, die 5.53 to 5.77 mm2 | 3,367.28 x 1,683.64 um (5.669 mm2), 45.9% at floorplan | `make check-floorplan`, sign-off `goals` |
| layers | signals met1 to met4, power met4 and met5 | as routed | sign-off `routing` |
| cells | about 37,000 | 40,892 logic cells (61,630 placed, with the clock tree, repair, diodes and taps); 49.8% utilization | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed, each by its fix at the cause:
- Setup at ss: -2.874 ns in r9n, +0.237 ns in r14. The cause was the global
  router's overflow detours (R22), removed by its layer adjustments.
- Hold in both modes: the ECO repairs func hold at every corner and shift
  hold with the clock-crossing hold exceptions off (R23): +0.029 ns at worst
  in r14 (r9n: shift hold -2.309 ns).
- Port registers: within 0.296 ns of the mean in r14 (R24, R26). R27 (the
  ECO's routing moving the clock trunk after the balance) did not show in
  r14, but nothing yet prevents it.
- Clock-pin slew: 441.8 ps in r9n, 114.0 ps in r14 (R16, R21).
- Slew and capacitance of the long nets: repaired at global route with
  margins (R28): 1,987 slew pins in r12n, 73 on one net in r14.
- Router markers, DRC and LVS: clean in r14.
- `wb_tready` reaches no clock-gate enable (R15).
- SRAM input slew: a `buf_4` beside every SRAM port-0 input and the
  design-wide 1.5 ns limit (R18).
- Floorplan: the free area sits between the row halves, and the west inputs
  enter the channel directly (R19, `runs/floorplan.rst`).

Open:
- `antenna` (fail in r14) and `electrical` (fail in r14; no pending row):
  `net5668` over the antenna rule and `net288` loaded by 71 diodes. The
  last ECO step fixes both in trial e5 (above, `runs/r15_closure.rst`),
  but no clean run of the current flow has been made yet, so they stay
  open until the release run.
- Release 1.0 is not made, since the block is not signed off. The release
  run and its views, port note, integration notes and views comparison
  come next. `make views` wrote r14's views and read them back (30 checks passed), and
  `runs/views.rst` sets its ss model against flat timing, but r14 is not the
  closing database, so its views are not handed over.
- Found by reasoning: the tree stage's repair before the tree
  (`flow/pre_cts.tcl`) runs before the stock stage sets the dont-use list,
  so it could pick a dont-use cell; the global-route database holds none
  (checked by master name on r11's, which r12's and r14's equal up to
  the tree), and the hook is not changed.

One mutant of the signoff draw survives (29 of 30 caught, above the bar):
`u_raster.parity` stuck at 1 for the virtual row. It swaps the two mask banks
for the last row's flush, whose 3x3 maximum is symmetric in them and whose
two rows always exist (H is at least 2), so we know of no input that shows it.

The four-state run and the scan shift simulation need the kit's OpenRAM
models, which Icarus 13 rejects as shipped (a variable used before its
declaration), so the scripts move that one declaration in run-time copies
under `build/` and fail if the copies differ from the kit in anything else.

Known weaknesses, found by reasoning and written into the specification:
- A `sof` inside an open frame starts a new frame in the reference unpacker,
  so a DMA that sends one `tuser` beat per stored frame leaves the following
  frames compared one frame number apart until a core reset.
- A write-back stall that overflows the 4-beat FIFO turns the rest of that
  line into fillers (count 0), because the input cannot be stalled.
- The Liberty models give the `apb_pclk` clock arcs about 0.6 ns less
  insertion than sign-off's mean arrival (seen on r7, not yet explained), and
  the model carries no derate or uncertainty (`runs/views.rst`).
- The placement estimate of the clock tree and the routed one differ by up to
  0.8 ns on the `apb_pclk` branch (r9: 0.79 ns apart from `clk` on placement
  parasitics, 1.35 ns once routed), which the tree stage cannot see.
- Each antenna round of the ECO restarts the detailed router from thousands
  of violations (g5s: 23,615 after 342 diodes), so the rounds cost about
  90 minutes of the ECO's 2 h 45 min (g5s, 6 threads).

## Conditional rules of the requirements

| rule | applies here | why |
|---|---|---|
| IHP TopMetal2 spacing (TM2.bR), measured by an own script | no | nothing is laid out on IHP; the IHP deliverable is a synthesized reference netlist |
| own clock-slew script when the SDC limits clock-path slew | no | the SDC sets no `set_max_transition -clock_path`; sign-off's `clocks` check judges clock-pin slew at tt_025C_1v80 |
| a port on a divided clock gets that clock or its phase | no | the block has no divided or generated clock |
| flat timing across a hierarchy, and IR drop shared between levels | no | the block is flat and signed off as one level; the integration notes give the top its share of the 3% drop |
| SBY or EQY proof of a 64-bit sum on z3 | no | no proof of that kind is part of the project |
| an ECO asked for after the freeze (patch in `eco/`, own sign-off) | no | none was asked for; the ECO stage here is part of the flow that `make` runs |

## Using the repository

Tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the sky130A and IHP
SG13G2 kits under `$PDK_ROOT`, and Python 3.11 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI suite: model unit tests, a check that the committed cases equal the generator's output, `signoff run --only lock,design,bench,coverage,mutants`, the four-state Icarus run, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; the flow pins 14 threads (`NUM_CORES`), and its databases up to the ECO do not depend on the count (r15 against r14). Times: 26 min from synthesis through the tree, 8 min for global route and its repair, 68 min for detailed routing (r15, 14 threads, beside a trial), 2 h 26 min for the ECO stage (r14, 8 threads; about 90 min of it its three antenna rounds), 16 min for the last ECO step and about 50 min for the final stage, the views, the scripts and the sign-off command (e5, 8 threads) |
| `make place`, `cts`, `route`, `final` | the flow into `build/tnr` up to each stage; `route` includes the ECO stage and its last step |
| `make views` | GDS, abstract LEF, Liberty and SPEF for ss, tt and ff (one session each), netlist, SDC for both modes and the IHP netlist into `build/tnr/views`, then `scripts/check_views.sh` reads every view back |
| `make scan-shift compare-kits clock-report check-floorplan fourstate` | the project's own scripts |
| `make ihp-netlist ihp-timing` | the IHP SG13G2 reference netlist into `build/ihp`, and synthesis timing on both kits |
| `make layout-image timing-summary` | the layout picture of a stage and the placed timing summary |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |

`SEGMENTS` comes from the default of `tnr_top` in `rtl/tnr_top.sv`; the flow,
the cases and the IHP netlist all read it from there.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated test cases (committed with their generator) |
| `tests/scan/`, `tests/kits/`, `tests/fourstate/` | the benches of the scan shift simulation, the kit comparison and the four-state run |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | ORFS configuration by stage and the Tcl hooks, the ECO stage among them |
| `scripts/` | the project's own checks and reports, and the hand-off views |
| `ihp/` | the IHP reference synthesis |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, design review and the port note |
| `runs/` | run table and run records |
