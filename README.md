# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r9n_route.png" alt="Layout of tnr (run r9n)" width="600">

The design is **not signed off**, and there is no release 1.0 yet. No run
has yet taken the block through the ECO stage to a full sign-off. The last
full sign-off is **r9n** (the routed database of r9 before its ECO, flow of
c6abe81): **SIGNOFF FAIL** with 22 checks passing and `slack`, `clocks` and
`electrical` open. The targets table below gives its figures.

What the passes since r9n found and fixed (`runs/r11_closure.rst`):

- **Detours at global route** (review R22). The worst slew and setup paths
  of r10 were nets that the global router's overflow iterations sent round
  the register-file cluster under the south-west corner of the LINE1 bank,
  at up to seven times their half-perimeter, and the detailed router
  followed those guides (one 530 um net routed with 2,474 um). The cause was
  the router's layer adjustments, not the repair. With 0.3, 0.2, 0 and 0 on
  met1 to met4 (trial a1) setup at the first global route went from -5.820
  to -0.627 ns (TNS -53.4 to -4.2 ns), and the nets with guides over 1 mm
  beyond their half-perimeter from 114 to 23, all but one of them nets of
  69 to 150 pins.
- **The ECO stage**, run on the r10 database and given a partial sign-off
  (r10e, `parasitics,slack,clocks,electrical,routing,antenna`; SIGNOFF
  FAIL): setup -3.636 to -0.383 ns, func and shift hold pass at every corner
  (shift hold -0.748 ns before), clock-pin slew 110.8 ps at tt (passes), 1 of
  443 port registers over 0.5 ns (41 before), 900 slew pins over (3,093
  before, on the detours that r10 still had), routing clean, 11 antenna
  nets. Five faults of the stage were fixed on the way (R23 to R25): it
  timed changed nets without wires, never timed the shift paths between
  the two clocks for hold, set no dont-use list, left hold leftovers, and
  ran one antenna round. The ECO also balances the port registers again on
  extracted parasitics now.
- **r11**, one `make signoff SIGNOFF_ARGS=--record` in a clean checkout at 8
  threads, brought forward between stages (placement and tree at 9529582,
  global route at 933ae21): global route reached setup -0.43 ns, hold +0.04
  ns and TNS -3.73 ns on its own parasitics, with no overflow. Its detailed
  routing reached 0 violations in about 80 minutes, but the stock stage's
  antenna rounds then routed again: round 1 (172 nets) stood at one or two
  shorts from its 22nd to its 64th iteration, two hours in all, and round 2
  (40 nets) was at two shorts again by its 15th iteration when r11 was
  stopped (08:58) to free the cores for r12. r11 therefore has no routed
  database, no ECO and no sign-off. The routing
  stage now routes once with at most 24 iterations and leaves antennas and
  any last violations to the ECO (45ce4b3, not yet run through). **r12**
  runs that flow from r11's tree: its global route gave r11's figures
  exactly (-0.627 ns before and -0.459 ns after the stage's repair, 1,540
  antenna violations at the stage's antenna repair), and its detailed
  routing was in its 17th iteration when this work landed, with the same
  count as r11's first pass after each of the 16 before it (58,359 down to
  78); r12 has no routed database yet.

CI (`make test`) passed on a clean checkout of commit 9fbd66f: 6 passed, 0
failed. The later commits change documents and one comment line of
`flow/pre_global_route.tcl`.

The RTL is frozen at commit affe801. Since then one change was made, with its
reason in the commit message: f69cf09 takes `wb_tready` off the output FIFO's
clock-gate enables (review R15).

## Targets and results

Figures come from r9n (RTL f69cf09, flow of c6abe81 up to routing, no ECO).
Timing uses extracted parasitics with 5% OCV. Every path through an SRAM
rests on the typical-only SRAM models and is an estimate.

| target | required | measured (r9n) | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | -2.874 ns on 105 of 16,747 endpoints, TNS -88.4 ns, without the ECO (open) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +1.502 ns at tt_025C_1v80, +2.908 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | +0.261 ns (ss), +0.070 ns (tt), +0.017 ns (ff) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | setup +16.2 ns; hold -2.309 ns on APB transfer registers into the register file (511 endpoints at ss; -1.323 ns at tt, -0.877 ns at ff) (open) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; 2 of 443 port registers over 0.5 ns from the mean at ss (the core reset synchronizer, 1.196 ns late), 1 at tt (0.633 ns), none at ff (open) | sign-off `clocks` |
| clock trees | sharp edges: clock-pin slew at most 150 ps at tt | 441.8 ps at worst, 87 of 7,448 pins over, behind the port-register step's delay cells (open); mean `clk` arrival 4.659 ns at ss, 2.597 ns at tt, 1.713 ns at ff; `apb_pclk` 3.308, 1.859 and 1.218 ns | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's limits, 1.5 ns on the design | 5,212 slew pins over at ss (2,784 SCE pins of gate copies, up to 5.5 ns) and 130 capacitance misses, without the ECO (open) | sign-off `electrical` |
| routing, antennas, parasitics | clean | router 0, no opens or shorts, 0 antenna nets; every loaded net has parasitics at all three corners | sign-off `routing`, `antenna`, `parasitics` |
| DRC and LVS | the kit's decks | DRC 0 markers; LVS passes | sign-off `drc`, `lvs` |
| power on the sustained workload | reported | 120.1 mW at tt_025C_1v80 (SRAM macros 73.6 mW, clock 33.4 mW; an estimate, since the SRAM model is typical-only) | sign-off `power` |
| static IR drop | under 3% per rail | 0.346% on VDD, 0.345% on VSS, fed at the met5 block pins | sign-off `ir` |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on both kits | bench, `make compare-kits` |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle | bench run `workload` |
| bit-identical to the IHP reference | on the sustained workload | 18,432 pixel pairs and 18,432 write-back beats identical | `make compare-kits` on `6_final.v` |
| modes | `func`, and scan shift at 25 MHz | both timed at every corner | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 930 and 931 flops, 7,961 bits shifted through at 25 MHz | `make scan-shift` on `6_final.v` |
| no control output unknown after reset | four-state Icarus run | passed | `make fourstate` |
| coverage | 90% of RTL lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage` |
| outline | 2:1, 46% starting utilization, die 5.53 to 5.77 mm2 | 3,367.28 x 1,683.64 um (5.669 mm2), 45.9% at floorplan | `make check-floorplan`, sign-off `goals` |
| layers | signals met1 to met4, power met4 and met5 | as routed | sign-off `routing` |
| cells | about 37,000 | 40,892 logic cells (62,961 placed, with the clock tree, repair, taps and diodes); 49.9% utilization | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed, each by its fix at the cause:
- Clock-pin slew of the gated branches: each clock gate is copied for every
  group of its flops within 250 um (review R16, `runs/c5_clock_structure.rst`).
  r9n misses again, but only behind the new port-register step (see Open).
- `wb_tready` reaches no clock-gate enable (R15).
- Antennas and the SRAM input slew: a `buf_4` beside every SRAM port-0 input
  and the design-wide 1.5 ns limit (R18).
- Floorplan: the free area sits between the row halves, and the west inputs
  enter the channel directly (R19, `runs/floorplan.rst`).
- Parasitics, power and IR drop: the port-buffer hook no longer buffers the
  11 unread inputs, whose nets the router had left unrouted (r9n).
- Func hold at every corner (r9n, without any ECO).

Open (each stands in `signoff/pending`), with the r9n figure and what has
been run on it since:
- Setup at ss: -2.874 ns in r9n before any ECO. The cause found since, the
  detours of the global router's overflow iterations (R22), is removed at
  global route (r11: -0.459 ns after the stage's repair, against -2.221 ns
  in r10), and the ECO took the detoured r10 database from -3.636 to -0.383 ns
  (r10e). Not yet through a routed run with both.
- Shift hold: -2.309 ns in r9n. The flow never timed those paths (R23); the
  ECO now does, and r10e passes shift hold at every corner.
- Port registers: 2 of 443 over 0.5 ns in r9n. They drift once routed (41
  in r10); the ECO balances them again (R24), 1 left in r10e, the last
  register of scan chain 7, which the ECO step counts since.
- Clock-pin slew: 441.8 ps in r9n, behind the port-register step's delay
  cells. Bounded at the tree stage since; r10 (112.6 ps) and r10e (110.8 ps)
  pass.
- Slew: 5,212 pins over in r9n. 3,093 in r10 (mostly on the detoured nets),
  900 in r10e, whose repair estimates changed nets from placement and so
  could not see the detours; the detours themselves are removed since (R22).
- Antennas: 0 in r9n, 11 nets after the single ECO round of r10e; the ECO
  now repeats its rounds (R25).
- The routing stage's antenna rounds took hours in r11 (above); the stage
  now routes once and the ECO takes antennas and the last violations
  (45ce4b3, not yet run through).
- Found by reasoning: the tree stage's repair before the tree
  (`flow/pre_cts.tcl`) runs before the stock stage sets the dont-use list,
  so it could pick a dont-use cell; r11's global-route database holds none
  (checked by master name), and the hook is not changed, so that r11's tree
  stage stays that of the head.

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
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; in r11 at 8 threads: about 18 min to placement, 10 min for the tree, 8 min for global route and its repair, about 80 min for the first detailed-routing pass (the stock antenna rounds after it took over two hours and are now left to the ECO); the ECO took about 50 min on the r10 database (r10e, 6 threads), and the views, scripts and sign-off about 35 min (r9n, 6 threads) |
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
