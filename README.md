# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r4_place.png" alt="Placement of tnr" width="600">

The design is **not signed off**. The RTL, testbench, model, constraints and
flow are complete through detailed placement. Clock trees, routing, GDS and
the whole sign-off run are still open, and every check that needs them is
listed in `signoff/pending`.

## Targets and results

Placement figures come from run r4 (RTL of commit 89faf89, flow of commit
f15f935, `runs/r4_placement.rst`). The only later RTL change (affe801)
rewrites five constructs into forms that Icarus accepts, and a Yosys
equivalence proof of the old against the new RTL (run outside the repository)
found them equal. Bench, coverage, mutant, four-state and early sign-off
figures come from `make test` on a clean checkout of commit a5b2a82.
Timing before routing uses ideal clocks and placement
parasitics. Every path through an SRAM rests on its typical-only Liberty, so
those figures are estimates.

| target | required | measured | source |
|---|---|---|---|
| core clock at ss_100C_1v60 with 5% OCV, 0.4 ns uncertainty | 75 MHz, setup slack >= 0 | setup slack +0.31 ns (WNS 0, TNS 0) | placement, `runs/r4_place_timing.txt` |
| hold at ff_n40C_1v95, 50 ps uncertainty | hold slack >= 0 | +0.16 ns (ideal clocks) | placement |
| APB clock | 50 MHz, asynchronous | met at placement, crossings bounded at 13.333 ns | placement |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC through `at_mean_arrival` | `signoff --early`: sdc, constrained, exceptions pass | CI |
| no control output unknown after reset | four-state Icarus run | passed: 11 control outputs known at every edge from reset on (`scripts/fourstate.sh`) | `make test` |
| coverage | 90% of RTL lines and branches | passed: every line, every branch but the `test_mode` arm of the reset synchronizer | `make test` (signoff coverage) |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on every pair of every run (spread 0) | bench, 10 runs |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle, 2,048-pixel lines | bench run `workload` |
| modes | `func`, and scan shift at 25 MHz | SDC for both; shift not yet timed on a tree | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 923 and 924 flops stitched at placement; every flop a scan flop; 218 clock gates on `scan_en` | floorplan check |
| outline | 2:1, 46% starting utilization | 3,367.28 x 1,683.64 um die, 45.8% at floorplan | floorplan check in `make test` at a5b2a82 |
| layers | signals met1 to met4, power met4 and met5 | as set in the flow and checked | floorplan check |
| static IR drop | under 3% per rail | not run (no routed grid yet) | open |
| bit-identical to the IHP reference | on the sustained workload | IHP netlist synthesizes (`make ihp-netlist`); comparison not run | open |
| cells | about 37,000 | 40,634 logic cells at `SEGMENTS` = 32, the lowest accepted setting | `runs/sizing.rst` |

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  review table (`doc/design_review.rst`, findings R1 to R14).
- Bit-exact, cycle-exact Python model with its unit tests, and the generated
  test cases in `tests/cases/`.
- Full RTL of every unit and the kit wrappers for sky130 and IHP.
- Self-checking testbench, ten runs, all passing; coverage and mutants above
  their bars (29 of 30 mutants caught). All three run in CI.
- Constraints for `func` and `shift`, the sign-off configuration, the flow
  through detailed placement with its floorplan, power grid, pin and scan
  scripts, and the cell count with the choice of `SEGMENTS`.

Open:
- Clock trees, routing, antenna repair, fill, GDS and the hand-off views.
  The `cts`, `route` and `final` targets still run the stock ORFS steps; the
  hooks that source the SDC again after the tree are not written. A global
  route of an r3-era placement without a tree overflowed in 64 routing cells,
  where the register file meets the sigma lookups and at the SRAM pin edges,
  and a second probe after a stock tree reached zero overflow only after 14
  minutes of extra iterations.
- The whole `signoff run signoff/tnr.toml` (gate-level simulation,
  equivalence, crossings and structure on the final netlist, timing with
  extracted parasitics, electrical, power, IR drop, DRC and LVS).
- The SRAM address and write-mask pins: OpenSTA does not take
  `set_max_transition` on pins (STA-0100), so the SDC sets no limit there;
  whether sign-off's electrical check accepts them must be seen in a whole
  run (review R10).
- The IHP netlist against the sky130 netlist on the workload, the scan shift
  simulation and the IR-drop figure.
- The placer keeps the logic along the channel and leaves the strip west of
  the SRAM rows to taps, unlike the plan's drawing of a front end there.
  Holding the front end in that strip cost 0.5 ns of setup slack
  (`runs/r2_unit_regions.rst`), so the floorplan is to be revisited with the
  routing.
- The locked limits plan 74,000 cells, twice the requirements' figure; this
  is listed in `signoff/pending` as `limits-cells`.

One mutant of the signoff draw survives (29 of 30 caught, above the bar):
`u_raster.parity` stuck at 1 for the virtual row. It swaps the two mask banks
for the last row's flush, whose 3x3 maximum is symmetric in them and whose
two rows always exist (H is at least 2), so we know of no input that shows it.

The four-state run needs the kit's OpenRAM models, which Icarus 13 rejects as
shipped (a variable used before its declaration), so `scripts/fourstate.sh`
moves that one declaration in run-time copies under `build/` and fails if the
copies differ from the kit in anything else.

Known weaknesses, found by reasoning and written into the specification:
- A `sof` inside an open frame starts a new frame in the reference unpacker,
  so a DMA that sends one `tuser` beat per stored frame leaves the following
  frames compared one frame number apart until a core reset.
- A write-back stall that overflows the 4-beat FIFO turns the rest of that
  line into fillers (count 0), because the input cannot be stalled.

## Using the repository

Tools: the `signoff` command (the project's sign-off, installed at
/opt/signoff), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, KLayout, the sky130A and IHP SG13G2 kits under
`$PDK_ROOT`, and Python 3.11 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI suite: model unit tests, a check that the committed cases equal the generator's output, `signoff run --only lock,design,bench,coverage,mutants`, the four-state Icarus run, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/tnr` |
| `make timing-summary layout-image` | the placed timing summary and picture |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make ihp-netlist` | the IHP SG13G2 reference netlist into `build/ihp` |

`SEGMENTS` comes from the default of `tnr_top` in `rtl/tnr_top.sv`; the flow,
the cases and the IHP netlist all read it from there.

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit wrappers in `rtl/sky130/` and `rtl/ihp/` |
| `tb/` | the self-checking testbench |
| `model/` | the reference model, its unit tests and the case generator |
| `tests/cases/` | generated test cases (committed with their generator) |
| `constraints/` | SDC for `func` and `shift` |
| `flow/`, `scripts/` | ORFS configuration, Tcl hooks and the flow's own checks |
| `ihp/` | the IHP reference synthesis |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
