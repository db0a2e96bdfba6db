# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r8_route.png" alt="Layout of tnr (run r8n)" width="600">

The design is **not signed off**, and there is no release 1.0 yet. The
closing pass r8 was one `make signoff` on a clean checkout of commit 6e1656d
at 8 threads. It built the block from synthesis to detailed routing with 0
router violations and 0 antenna nets, but its ECO reroute did not finish in
the session: the first reroute needed 53 detailed-route iterations, and the
second, after the ECO's antenna round, was still running when this README was
written. The figures below therefore come from r8n: the routed database of
r8 before the ECO (`5_3_fillcell.odb`), taken through fill, GDS, the hand-off
views, the project's own scripts and `signoff run signoff/tnr.toml --record`
in a second clean checkout of 6e1656d (6 threads after routing). Its verdict
is **SIGNOFF FAIL**: 21 checks pass, `antenna`, `power`, `ir` and
`parasitics` fail, and `slack`, `clocks` and `electrical` are open
(`runs/r8_closure.rst`). `antenna` fails only because the pending list of
6e1656d still held an antenna row, and the check itself passes. The other
three failures share one cause, given under Open below.

Against r7, the clock-pin slew (1,543.8 ps at tt), the 3.6 ns offset
between the two trees in shift, the `wb_tready` setup class (-2.215 ns) and
the 18 antenna nets are closed, and the SRAM pins are now held to the
design's 1.5 ns limit (R10). Setup, hold and
slew on long nets are open again at larger figures, because r8n carries no
ECO: the same database before the ECO was repaired to -0.18 ns of setup by
the ECO's own repair (`runs/r8_closure.rst`).

CI (`make test`) passed on a clean checkout of commit 15989bd: 6 passed, 0
failed. Later commits change the specification's text, a comment in
`flow/cts.mk` and this file only.

The RTL is frozen at commit affe801. Since then one change was made, with its
reason in the commit message: f69cf09 takes `wb_tready` off the output FIFO's
clock-gate enables (review R15).

## Targets and results

Figures come from r8n (RTL f69cf09, flow and configuration of commit
6e1656d). Timing uses extracted parasitics with 5% OCV. Every path through an
SRAM rests on the typical-only SRAM models and is an estimate.

| target | required | measured (r8n) | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | -6.398 ns on 90 of 16,746 endpoints, TNS -113.9 ns, without the ECO (open) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +2.087 ns at tt_025C_1v80, +3.311 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | -1.109 ns (ss), -0.765 ns (tt), -0.514 ns (ff), SRAM write data of line bank 1, without the ECO (open) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | hold -1.322 ns on APB transfer registers into the register file (314 endpoints at ss), without the ECO (open) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; port registers up to 1.013 ns from the mean arrival at ss, 0.550 ns at tt (open) | sign-off `clocks` |
| clock trees | sharp edges: clock-pin slew at most 150 ps at tt | 121.3 ps at worst, 0 of 7,448 pins over; mean `clk` arrival at the port registers 5.074 ns at ss, 2.833 ns at tt, 1.870 ns at ff; `apb_pclk` 4.120, 2.339 and 1.538 ns | sign-off `clocks`, `make clock-report` |
| slew, capacitance, fanout | Liberty's limits, 1.5 ns on the design | 5,641 slew and 196 capacitance misses at ss on long nets, without the ECO (open) | sign-off `electrical` |
| routing, antennas | clean | router 0, no opens or shorts, antennas pass; 10 port nets without parasitics (open, `tnr:parasitics`) | sign-off `routing`, `antenna`, `parasitics` |
| DRC and LVS | the kit's decks | DRC 0 markers; LVS passes | sign-off `drc`, `lvs` |
| power on the sustained workload | reported | not measured: the power run stops on the same port nets (open) | sign-off `power` |
| static IR drop | under 3% per rail | not measured, as power (open) | sign-off `ir` |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on both kits | bench, `make compare-kits` |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle | bench run `workload` |
| bit-identical to the IHP reference | on the sustained workload | 18,432 pixel pairs and 18,432 write-back beats identical | `make compare-kits` on `6_final.v` |
| modes | `func`, and scan shift at 25 MHz | both timed at every corner | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 930 and 931 flops, 7,961 bits shifted through at 25 MHz | `make scan-shift` on `6_final.v` |
| no control output unknown after reset | four-state Icarus run | passed | `make fourstate` |
| coverage | 90% of RTL lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage` |
| outline | 2:1, 46% starting utilization, die 5.53 to 5.77 mm2 | 3,367.28 x 1,683.64 um (5.669 mm2), 45.8% at floorplan | `make check-floorplan`, sign-off `goals` |
| layers | signals met1 to met4, power met4 and met5 | as routed | sign-off `routing` |
| cells | about 37,000 | 40,892 logic cells (63,484 placed, with the clock tree, repair, taps and diodes) | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed in r8n, each by its fix at the cause:
- Clock-pin slew: each clock gate is copied for every group of its flops
  within 250 um, so no leaf spans the channel (review R16,
  `runs/c5_clock_structure.rst`).
- Shift-mode tree balance: two delay cells at the `apb_pclk` pin bring its
  tree to the `clk` tree (R17). The shift hold misses that remain are data
  paths that the ECO repairs.
- `wb_tready`: it reaches no clock-gate enable (R15).
- Antennas and the SRAM input slew: a `buf_4` beside every SRAM port-0 input
  and the design-wide 1.5 ns limit (R18).
- Floorplan: the free area sits between the row halves, and the west inputs
  enter the channel directly (R19, `runs/floorplan.rst`).

Open (each stands in `signoff/pending`):
- Setup, hold and electrical: r8n has no ECO. In r8 the ECO's repair took the
  same database from -6.383 to -0.18 ns of setup and repaired all hold
  misses before its reroute, which did not finish in the session. The worst
  class is long single-load nets between the unpacker and the sigma lookups
  that placement leaves, and the next step is to give the ECO's reroute
  fewer nets or to repair those nets before routing.
- Port-register skew: up to 1.013 ns at ss, on the unpacker FIFO entries,
  which arrive early. The tree builder balances the 1,504 gate copies
  coarsely, so gated flops spread from 4.26 to 6.48 ns at ss around a mean of
  5.32 ns (`make clock-report`).
- Parasitics, power and IR drop: the flow buffered the 11 unread inputs, and
  the router left those buffers' input nets unrouted, so sign-off finds 10
  loaded nets without parasitics and the power run stops. `flow/port_buffers.tcl`
  now skips unread inputs (after 6e1656d, not yet run).
- `make views` and `make clock-report` failed inside r8n on two faults of
  their own (an input read only through diodes counted as read, and an empty
  `VIEWS` in the clock-report prerequisites). Both were fixed afterwards, and
  both were run again on the r8n database with the fixed scripts: the views
  check passes all 30 checks and the clock report writes all six tables.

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
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; about three and a half hours on 8 threads in r8, most of it in detailed routing and the ECO's reroute |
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
