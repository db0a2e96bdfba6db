# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r12n_route.png" alt="Layout of tnr (run r12n, before the ECO)" width="600">

The design is **not signed off**, and there is no release 1.0 yet.

The newest full sign-off is **r12n**: the routing of r12 (flow of a60a523,
whose stages up to routing a clean checkout, r13, reproduced byte for byte)
signed off **before its ECO stage**, SIGNOFF FAIL with 21 checks passing.
Setup now meets at every corner (+0.119 ns at ss_100C_1v60, -2.874 ns in
r9n), the clock-pin slew passes (141.0 ps at tt), and the rest is what the
ECO stage is there to take: shift hold -0.295 ns, func hold -0.003 ns at
ff, 1,987 slew pins and 70 capacitance misses, one port register 0.604 ns
early, 172 antenna nets and two router shorts (which also fail `drc` and
`lvs`). The targets table below gives its figures. r12 itself, the same
database through the ECO stage and `make signoff SIGNOFF_ARGS=--record`,
was stopped in the ECO's detailed route, which had run 2 h 45 min (see
Open). The head's flow differs from r12's in one place: the global-route
stage's repair now has slew and capacitance margins (trial g5, judged at
global route only).

What the passes since r9n found and fixed (`runs/r11_closure.rst`,
`runs/r12_closure.rst`):

- **Detours at global route** (review R22). The worst slew and setup paths
  of r10 were nets that the global router's overflow iterations sent round
  the register-file cluster under the south-west corner of the LINE1 bank,
  at up to seven times their half-perimeter, and the detailed router
  followed those guides. With layer adjustments of 0.3, 0.2, 0 and 0 on met1
  to met4, setup at the first global route went from -5.820 to -0.627 ns,
  and r12n meets setup at the slow corner without any ECO.
- **The ECO stage** (R23 to R26): it times changed nets from placement
  under the extracted SPEF, sets the dont-use list, repairs shift hold with
  the clock-crossing hold exceptions off, puts delay cells ahead of hold
  leftovers, balances the port registers again on extracted parasitics
  (scan chains' end registers included), gives nets in router violations a
  new route, and repeats antenna rounds until none adds a diode. Since
  a60a523 it reads the SDC only after the extracted SPEF: in the trial r10f
  the global-route SDC's reference register for the port budgets was
  0.129 ns later than sign-off's choice, which left one scan input 0.123 ns
  short of hold at sign-off (R26).
- **The routing stage** routes once, at most 24 iterations, and leaves
  antennas and its last violations to the ECO: r12's took 1 h 23 min and
  ended at three markers, where r11's stock antenna rounds had stood at one
  or two shorts for two hours.

CI (`make test`) passed on a clean checkout of commit fb2475f: 6 passed, 0
failed. The later commits change documents and one comment of
`flow/route.mk`.

The RTL is frozen at commit affe801. Since then one change was made, with its
reason in the commit message: f69cf09 takes `wb_tready` off the output FIFO's
clock-gate enables (review R15).

## Targets and results

Figures come from r12n (RTL f69cf09, flow of a60a523 up to routing, no
ECO; `runs/r12_closure.rst`). Timing uses extracted parasitics with 5% OCV.
Every path through an SRAM rests on the typical-only SRAM models and is an
estimate.

| target | required | measured (r12n) | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | +0.119 ns (passes) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +2.748 ns at tt_025C_1v80, +3.632 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | +0.117 ns (ss), +0.009 ns (tt), -0.003 ns at ff on one SRAM `din0` pin (open) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | setup +15.94 ns; hold -0.295 ns on APB transfer registers into the register file (31 endpoints at ss; -0.187 ns at tt, -0.154 ns at ff) (open) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; 1 of 443 port registers over 0.5 ns from the mean at ss (`u_line_delay/g_bank[5].wdata_q[12]`, 0.604 ns early), none at tt and ff (open) | sign-off `clocks` |
| clock trees | sharp edges: clock-pin slew at most 150 ps at tt | 141.0 ps at worst, 0 of 7,448 pins over; mean `clk` arrival 4.504 ns at ss, 2.527 ns at tt, 1.668 ns at ff; `apb_pclk` 4.072, 2.309 and 1.518 ns | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's limits, 1.5 ns on the design | 1,987 slew pins over at ss (worst 2.095 ns, test-enable pins of the register file's clock gates) and 70 capacitance misses, without the ECO (open) | sign-off `electrical` |
| routing, antennas, parasitics | clean | 3 router markers (two shorts to the rails and a met4 width marker under the LINE1 bank's corner) and 172 antenna nets, which the routing stage leaves to the ECO (fail); every loaded net has parasitics at all three corners | sign-off `routing`, `antenna`, `parasitics` |
| DRC and LVS | the kit's decks | DRC 2 markers (m4.1) and LVS 2 shorts, both at the router's shorts (fail) | sign-off `drc`, `lvs` |
| power on the sustained workload | reported | 118.9 mW at tt_025C_1v80 (SRAM macros 73.6 mW, clock 32.7 mW; an estimate, since the SRAM model is typical-only) | sign-off `power` |
| static IR drop | under 3% per rail | 0.339% on VDD, 0.342% on VSS, fed at the met5 block pins | sign-off `ir` |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on both kits | bench, `make compare-kits` |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle | bench run `workload` |
| bit-identical to the IHP reference | on the sustained workload | 18,432 pixel pairs and 18,432 write-back beats identical | `make compare-kits` on `6_final.v` |
| modes | `func`, and scan shift at 25 MHz | both timed at every corner | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 930 and 931 flops, 7,961 bits shifted through at 25 MHz | `make scan-shift` on `6_final.v` |
| no control output unknown after reset | four-state Icarus run | passed | `make fourstate` |
| coverage | 90% of RTL lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage` |
| outline | 2:1, 46% starting utilization, die 5.53 to 5.77 mm2 | 3,367.28 x 1,683.64 um (5.669 mm2), 45.9% at floorplan | `make check-floorplan`, sign-off `goals` |
| layers | signals met1 to met4, power met4 and met5 | as routed | sign-off `routing` |
| cells | about 37,000 | 40,892 logic cells (61,488 placed, with the clock tree, repair and taps); 49.7% utilization | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed, each by its fix at the cause:
- Setup at ss: -2.874 ns in r9n, +0.119 ns in r12n before any ECO. The
  cause was the global router's overflow detours (R22), removed by its
  layer adjustments.
- Clock-pin slew: 441.8 ps in r9n behind the port-register step's delay
  cells; bounded at the tree stage since, 141.0 ps in r12n (R16, R21).
- `wb_tready` reaches no clock-gate enable (R15).
- SRAM input slew: a `buf_4` beside every SRAM port-0 input and the
  design-wide 1.5 ns limit (R18).
- Floorplan: the free area sits between the row halves, and the west inputs
  enter the channel directly (R19, `runs/floorplan.rst`).
- Parasitics, power and IR drop: the port-buffer hook no longer buffers the
  11 unread inputs, whose nets the router had left unrouted (r9n).

Open, with the r12n figure (before the ECO) and what the ECO stage does
about it. `slack`, `clocks` and `electrical` stand in `signoff/pending`;
`routing`, `antenna`, `drc` and `lvs` are not pending and fail r12n, since
the routing stage now leaves their items to the ECO:
- r12 (this routing through the ECO stage and the whole sign-off) did not
  finish before this work landed. Its ECO found setup +0.119 ns, hold
  -0.002 ns, shift hold -0.293 ns, 1,981 slew and 70 capacitance misses,
  172 antenna nets and 2 nets in router violations; it repaired shift hold
  to +0.050 ns in its own view and balanced 26 groups of port registers
  (0.635 to 0.281 ns from its mean), then rerouted 767 nets, whose detailed
  route went from 39,052 violations to 414 after its 17th iteration and
  509 after its 18th, at 4 to 17 minutes an iteration; it was stopped
  there. Trials on copies of the database showed why: an incremental route
  of 9 nets took 6 minutes, but the ECO's repairs change 208 nets over
  200 um long (104 mm, 4,134 pins), mostly the test-enable trees and the
  placement buffers' nets, which the global-route stage's repair did not
  see on its estimate (849 slew pins over there, 1,987 once extracted).
- The slew repair is therefore moved ahead of routing (R28): the global-route
  stage now repairs with a 40% slew and a 30% capacitance margin (trial g5
  from r12's tree: 1 slew pin over on the stage's estimate instead of 849,
  setup and hold as before, no overflow). g5's detailed routing took
  1 h 17 min and ended at 1 marker (a met4 short at the place of one of
  r12's) and 158 antenna nets; it has no ECO and no sign-off yet.
- Shift hold: -0.295 ns in r12n (-2.309 ns in r9n); the ECO repairs it
  with the clock-crossing hold exceptions off (R23; r10e and r10f pass).
- Func hold: -0.003 ns at ff on one SRAM `din0` pin in r12n.
- Port registers: 1 of 443 over 0.5 ns in r12n; the ECO balances them
  again (R24). Its routing can move the clock trunk after that balance: in
  r10f the mean fell by 0.38 ns under it (R27, open).
- Slew and capacitance: 1,987 pins and 70 misses in r12n, on 86 nets: a
  third on seven nets of the test-enable trees (`buf_16` with 86 to 150
  loads), most of the rest on nets of placement buffers (`buf_2` with 20
  to 46 loads over about 0.7 mm) in the line delay and the sigma lookups.
  The ECO repairs them (case analysis lifted), at the cost above, and the
  global-route stage now does it before routing (g5, not yet routed).
- Antennas and the two shorts: 172 nets and 3 router markers in r12n; the
  ECO's rounds left none in r10f.
- Found by reasoning: the tree stage's repair before the tree
  (`flow/pre_cts.tcl`) runs before the stock stage sets the dont-use list,
  so it could pick a dont-use cell; r12's global-route database holds none
  (r11's, checked by master name, is byte for byte the same), and the hook
  is not changed, so that the stages stay those of r12 and r13.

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
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; at 8 threads about 18 min to placement, 10 min for the tree and 8 min for global route and its repair (r11), 83 min for detailed routing (r12), then the ECO stage, whose detailed route had run over two and a half hours in r12 without finishing (see Open); the views, scripts and sign-off took 40 min (r12n, 6 threads) |
| `make place`, `cts`, `route`, `final` | the flow into `build/tnr` up to each stage; `route` includes the ECO stage |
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
