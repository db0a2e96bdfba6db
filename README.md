# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r9n_route.png" alt="Layout of tnr (run r9n)" width="600">

The design is **not signed off**, and there is no release 1.0 yet. The
closing pass r9 is one `make signoff SIGNOFF_ARGS=--record` in a clean
checkout at 8 threads, brought forward between stages to commit c6abe81
(each stage ran with files whose content for that stage equals c6abe81's;
`runs/r9_closure.rst`). It routed with 0 violations and 0 antenna nets. Its
ECO repaired setup from -2.859 to -0.573 ns before rerouting 434 nets, and
that reroute stood at one met4 short from its 27th to its 53rd iteration,
where it was stopped. The figures
below come from **r9n**: the routed database of r9 before the ECO, taken
through fill, GDS, the hand-off views, the project's own scripts and
`signoff run signoff/tnr.toml --record` in a copy of the r9 checkout (6
threads after routing). Its verdict is **SIGNOFF FAIL**: 22 checks pass;
`power`, `ir` and `parasitics` fail only on pending rows that nothing fails
under any more (the rows are now removed); `slack`, `clocks` and
`electrical` are open.

Against r8n: the unread-port fault is closed, so parasitics, power (120.1 mW)
and static IR drop (0.346%) pass; func hold passes at every corner; the worst
setup miss before the ECO fell from -6.398 to -2.874 ns, because the flow now
repairs on the global route's own parasitics; and port registers over 0.5 ns
fell from 40 to 2. Clock-pin slew and shift hold got worse, through two
faults of the new port-register step that r9n showed: its delay cells were
too weak (now bounded at the tree stage, not yet routed), and its driver
copies overloaded a branch net of the ungated tree (the tree stage now
shortens that branch's delay chain instead, not yet routed). See Open below.

The flow at the head of main differs from r9's in the tree stage (commits
cd5f661 and 6f30388). A trial run r10 of it on r9's placement was routed
(0 violations) and given a partial sign-off without an ECO: clock-pin slew
112.6 ps at tt (passes), shift hold -0.748 ns (r9n -2.309), 3,093 slew pins
over (r9n 5,212), but setup -3.636 ns, func hold -0.157 ns and 41 port
registers over 0.5 ns once routed; it is not signed off (`runs/r9_closure.rst`).

CI (`make test`) passed on a clean checkout of commit 019fb39: 6 passed, 0
failed. The later commits change documents only.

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

Open (each stands in `signoff/pending`), with the r9n figure:
- Setup -2.874 ns at ss before the ECO (R20). The global router takes nets
  of the dense cluster round the port-0 corner of the north-east bank at up
  to ten times their half-perimeter. The repair on the global route's
  parasitics (`flow/grt_repair.tcl`) halved the miss against r8, and the ECO
  of r9 repaired it to -0.573 ns before its reroute, which was stopped with
  one met4 short left after 53 iterations (as in r8, a few stubborn tiles). The resizer stopped at -0.573 ns on a clock-gate enable
  of the unpacker (`u_ref_unpack/g_entry[3].u_gate/u_icg_6/GATE`), after
  repeated `RSZ-0075` (makeBufferedNet failed) on unpacker drivers. The cause, the
  congested bank corner, is not removed.
- Shift hold -2.309 ns and the core reset synchronizer 1.196 ns late (R21):
  the port-register step hung twelve driver copies on one branch net of the
  ungated tree, 699 fF once routed with 1.05 ns of slew, which makes
  everything below it late. Capping the copies at two per net (trial p8 at
  the tree stage) made it worse, 1.860 ns on placement parasitics, because
  even two copies far from a high branch net load it, so the cap was not
  kept. The tree stage now shortens the chain of six delay buffers that the
  tree builder puts ahead of the ungated branch instead (trial p9: two
  removed, no driver copy needed, port registers within 0.255 ns of the mean
  on placement parasitics; not yet routed).
- Clock-pin slew 441.8 ps at tt on 87 pins: `clkbuf_1` delay cells of the
  port-register step. The step now keeps each group at or under 0.19 ns at
  the slow corner (trial p7; not yet routed).
- Slew 5,212 pins at ss: the gate copies' test-enable nets were never
  repaired, because the SDC holds them constant in func. The repairs now
  lift that case analysis. In the trial run r10 (r9's placement, the current
  tree stage) the global route's slew misses fell from 2,921 to 859 before
  its repair and from 2,733 to 430 after it; r10 is not signed off.
- A gate copy of the port-register step fed from higher in the tree sees its
  enable earlier: one `ref_tvalid` path misses by 0.675 ns (not addressed).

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
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; in r9 at 8 threads: 12 min to placement, 7.5 min for the tree, 12 min for global route and its repair, 40 min of detailed routing, then the ECO (its reroute took over an hour in r8 and in r9), and about 35 min for the views, scripts and sign-off (r9n, 6 threads) |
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
