# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r7_route.png" alt="Routed layout of tnr (run r7)" width="600">

The design is **not signed off**. Run r7 is the first complete pass: the
block is built from synthesis to GDS and the hand-off views, and the whole
`signoff run signoff/tnr.toml` ends in **SIGNOFF OPEN**. 25 checks pass, and
antenna, slack, clocks and electrical are open, each listed in
`signoff/pending` with its figures. The misses are setup at the slow corner,
hold in shift mode between the two clock trees, clock-pin slew and
port-register skew, slew and capacitance on long nets, and 18 antenna nets at
SRAM pins (`runs/r7_first_pass.rst`).

`make test` (CI) passed on a clean checkout of commit ba0df7b: 6 passed, 0
failed. Later commits change run records and this file only.

The RTL is frozen at commit affe801. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

## Targets and results

Figures come from run r7 (RTL of commit 89faf89, flow of commit b4623f3,
`runs/r7_first_pass.rst`) and from the whole sign-off run of that layout
(`signoff run signoff/tnr.toml --record` with the configuration of commit
20c7a75 and the pending list that is committed with its record,
`runs/signoff.csv`). The RTL change affe801 rewrote five constructs into
forms that Icarus accepts; sign-off's `rtl` check proves the r7 netlist
equal to the RTL as it stands. Timing uses extracted parasitics with 5% OCV.
Every path through an SRAM, the SRAM power and so the IR drop rest on the
typical-only SRAM models and are estimates.

| target | required | measured | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | -2.215 ns on 101 endpoints, TNS -51.6 ns (open) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +1.675 ns at tt_025C_1v80, +3.296 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | +0.057 ns at ss; -0.061 ns at tt and -0.034 ns at ff on one endpoint (open) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | setup +17.51 ns; hold -3.123 ns on 2,083 APB-to-core paths (open) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass, every crossing bounded at 13.333 ns | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; port registers up to 1.17 ns from the mean arrival against 0.5 ns (open) | sign-off `clocks` |
| clock trees | built, sharp edges | insertion 5.69 ns (clk) and 1.99 ns (apb_pclk) at ss; clock-pin slew up to 1,543.8 ps at tt against 150 ps on 928 of 7,390 pins (open) | sign-off `clocks`, `make clock-report` |
| slew, capacitance, fanout | Liberty's limits | 675 slew and 30 capacitance misses at ss (open) | sign-off `electrical` |
| routing, antennas | clean | 0 router violations, no opens or shorts; 18 antenna nets at SRAM pins (open) | sign-off `routing`, `antenna` |
| DRC and LVS | the kit's decks | DRC 0 markers, LVS passes | sign-off `drc`, `lvs` |
| power on the sustained workload | reported | 103.0 mW, of which 73.6 mW in the SRAMs (estimate) and 16.8 mW in the clock network | sign-off `power` |
| static IR drop | under 3% per rail | 0.42% (7.5 mV, estimate) | sign-off `ir`, fed at the 120 VDD and 122 VSS block pins on met5 |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on every pair of every run; on the final netlist and the IHP netlist alike | bench, `make compare-kits` |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle, 2,048-pixel lines | bench run `workload` |
| bit-identical to the IHP reference | on the sustained workload | 18,432 pixel pairs and 18,432 write-back beats identical | `make compare-kits` on `6_final.v` |
| modes | `func`, and scan shift at 25 MHz | both timed at every corner | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 923 and 924 flops, every bit shifted through at 25 MHz; 218 clock gates on `scan_en` | `make scan-shift` on `6_final.v`, floorplan check |
| no control output unknown after reset | four-state Icarus run | passed | `make fourstate` |
| coverage | 90% of RTL lines and branches | 100% of lines, 99.6% of branches | sign-off `coverage`, in CI |
| outline | 2:1, 46% starting utilization | 3,367.28 x 1,683.64 um die, 45.83% at floorplan | `make check-floorplan` |
| layers | signals met1 to met4, power met4 and met5 | as routed | sign-off `routing`, floorplan check |
| cells | about 37,000 | 40,554 logic cells at `SEGMENTS` = 32, the lowest accepted setting | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), the
  review table (`doc/design_review.rst`, R1 to R14) and the port note
  (`doc/port_note.rst`).
- Bit-exact, cycle-exact Python model with its unit tests, and the generated
  test cases in `tests/cases/`.
- RTL of every unit and the kit wrappers for sky130 and IHP, frozen at
  affe801.
- Testbench with ten runs; bench, coverage and mutants (29 of 30) pass and
  run in CI, and the bench passes on the synthesized and the final netlist.
- The flow from RTL to GDS with its hooks: floorplan, pins, power grid,
  scan, placement, clock tree with root buffer and clock-gate balance, global
  and detailed routing with antenna repair, the scripted ECO on the routed
  database, fill and GDS. `make views` writes the hand-off views.
- Sign-off checks that pass on r7: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, parasitics, corners, power, ir, drc, lvs, sdc, constrained, exceptions and goals.
- Own scripts on the final netlist: scan shift through all eight chains,
  the IHP comparison, the four-state run, the floorplan check and the clock
  report.

Open (each stands in `signoff/pending`):
- Setup at ss_100C_1v60: -2.215 ns on 101 of 15,356 endpoints (TNS
  -51.6 ns). The worst paths run from `wb_tready` to the output FIFO's clock
  gates, whose clock pins come ahead of the flops that the port budget is
  measured from. Setup at tt and ff is met.
- Hold: one functional endpoint at -0.061 ns (tt). In shift mode, 2,083
  functional paths from the APB flops to the core flops miss hold by up to
  3.123 ns, because one source drives both clocks there and the `apb_pclk`
  tree reaches its flops 3.6 ns before the `clk` tree does.
- Clocks: clock-pin slew at tt_025C_1v80 up to 1,543.8 ps against 150 ps on
  928 of 7,390 pins (median 106 ps), and port registers of the unpacker FIFO
  up to 1.17 ns from the mean arrival.
- Electrical: 675 pins over the 1.5 ns slew limit and 30 over their
  capacitance limit at ss_100C_1v60, the SRAM address pins of line bank 5
  among them (review R10: the SDC sets no design-wide slew limit, so sign-off
  holds the listed SRAM pins to their own 0.04 ns).
- Antennas: 18 nets into SRAM address and data pins on met4.
- The locked limits plan 74,000 cells, twice the requirements' figure
  (`limits-cells`).

The next pass, from these reports: balance the `apb_pclk` tree against the
`clk` tree at its root (three delay cells took the shift hold from -2.76 to
-0.10 ns on the r7 tree, trial c3 in `runs/c1_clock_tree.rst`), lighten the leaf nets of the gated branches, bring the
output FIFO's enable logic and clock gates nearer the east edge or give their
clock pins useful skew, and set a design-wide slew limit with strong last
stages at the SRAM pins. The clock report extracts with the platform's one RC
corner, not with the kit's maximum and minimum rules that sign-off uses.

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

## Using the repository

Tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the sky130A and IHP
SG13G2 kits under `$PDK_ROOT`, and Python 3.11 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI suite: model unit tests, a check that the committed cases equal the generator's output, `signoff run --only lock,design,bench,coverage,mutants`, the four-state Icarus run, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; about two and a half hours on 8 threads |
| `make place`, `cts`, `route`, `final` | the flow into `build/tnr` up to each stage; `route` includes the ECO stage |
| `make views` | GDS, abstract LEF, Liberty and SPEF for ss, tt and ff (one session each), netlist, SDC for both modes and the IHP netlist into `build/tnr/views` |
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
| `doc/` | specification, interface, design review and the port note |
| `runs/` | run table and run records |
