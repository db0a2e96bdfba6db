# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r16_route.png" alt="Layout of tnr (run r16, release 1.0)" width="600">

**Release 1.1 is in progress and not signed off.** The locked limits now
carry a power goal of 105 mW on the sustained workload, which release 1.0
misses at 119.2 mW (`tnr:goals:power_mw` in `tb/pending`, the one list of
open items). The clock network drew 32.8 mW of that, and the head rebuilds
it for power (specification, "Clock structure"; `runs/p1_clock_power.rst`).
The runs so far all start from r16's placement, whose inputs are unchanged
(`runs/r18_first_route.rst`):

- r18 (commit 9301596) routed the new tree in 30 min of detailed routing to
  0 violations. Its ECO stage stopped on the router's `DRT-1231` (review
  R41), which the ECO stage now handles too (32af7ed).
- r18n, r18's routed database before the ECO, gave at sign-off 100.14 mW,
  the clock network 13.77 mW against r16's 32.80 mW, and the mean `clk`
  arrival 3.703 ns at ss_100C_1v60 against 4.497 ns. It missed `clocks` on
  2 register clock pins at 151.19 ps at tt_025C_1v80.
- r19n, the head's tree (f12afd1, with the antenna diodes of a65ad96) routed
  and before its ECO, passes `slack` (setup +0.051 ns, hold +0.001 ns in
  both modes), `clocks` (127.0 ps), `power` (100.40 mW), `drc` and `lvs`,
  and leaves 49 antenna nets and 156 slew pins to the ECO.
- e7, the head's ECO stage on r18's routed database, took 31 min with its
  antenna rounds (r16: 2 h 56 min) and then passed `antenna`,
  `electrical`, `slack`, `drc` and `lvs` at 100.17 mW, with `clocks`
  failing only on r18's older tree.

No run of the head has been through the ECO and sign-off, so release 1.0
(below) stays the signed-off release, and every figure in this README is
r16's unless it names another run.

**Release 1.0 is commit 72765f7. The block is signed off.** The release run
r16 is `make NUM_CORES=14 signoff SIGNOFF_ARGS="--record --release"` from a
clean checkout of 72765f7 with an empty `build/`, which built the layout,
wrote the views and ran the project's scripts (all passed), followed by
`signoff run signoff/tnr.toml --release` on its final database, which ends in

    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The sign-off step inside that `make signoff` did not run, because the
command refuses the two options together:

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the release bars were applied in the run above, and the record
(`runs/signoff.csv`) was written by a second run on the same database,
`signoff run signoff/tnr.toml --record --out build/signoff/tnr_record`,
which ends in

    SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Then `make NUM_CORES=14 signoff SIGNOFF_ARGS=--release` ran a second time in
the same checkout. `make final` had nothing to rebuild; the views, the
project's scripts and the sign-off command with the release bars ran again on
r16's database, with the same figures, and the make ended in

    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    9 passed, 0 failed

Every figure in this README comes from r16 (`runs/r16_release.rst`) unless
it names another run. At release 1.0 nothing was pending.

**After the release (review R30).** Release 1.0's Liberty models count the
SDC's `buf_4` input driver into every input's setup and hold arcs, which the
top counts again with its own driver: they give the inputs up to 44 ps too
much hold margin at ff_n40C_1v95. Commit 399a127 writes the models with every
input driven ideally (`scripts/views_corner.tcl`). Run v17, `make views`'s
script of 399a127 on r16's final database, wrote models that differ from
release 1.0's in the input constraints alone, and GDS, LEF, netlists, SDC and
SPEF equal to release 1.0's (the SPEF files apart from their date line); the
read-back passed all 30 checks, and timed under the models' own conditions
the flat netlist agrees with them within 1 ps at every compared input
(`runs/views.rst`). The integrating level should take the models that `make
views` writes at 399a127 or later. A clean `make signoff
SIGNOFF_ARGS=--release` of 399a127 (r17) wrote r16's databases byte for byte
through detailed routing and fill (the global-route database aside, which
differs in bytes and writes the same `route.guide`) and the same ECO log lines
and violation counts up to its stop in the ECO stage, where it was stopped so
that this work could land (`runs/r17_rebuild.rst`).

The commits after 72765f7 change the README, `doc/` and `runs/`, the views
script of R30, and two scripts that only make records
(`scripts/views_compare.*` and `scripts/gds_compare.py`). The flow up to the
views reads none of them, and the sign-off command reads only
`runs/signoff.csv`, to which the record run added r16's row.

Release 1.0 hands over:
- the layout and its views, written by `make views` from r16's final
  database and read back by `scripts/check_views.sh` (30 checks passed):
  GDS, abstract LEF, netlist, Liberty and SPEF for ss_100C_1v60,
  tt_025C_1v80 and ff_n40C_1v95 (one session each), SDC for `func` and
  `shift`, and the IHP SG13G2 reference netlist, with the Liberty models
  superseded as above;
- the integration notes (`doc/integration.rst`), the interface note
  (`doc/interface.rst`), the specification (`doc/spec.rst`) and the port
  note (`doc/port_note.rst`), all with r16's figures;
- `runs/views.rst`, which sets r16's ss model, and v17's, against flat
  timing at a few ports of each interface (a record, not a check).

How the block was closed, from the first full pass r7 (SIGNOFF OPEN with
`slack`, `clocks`, `electrical` and `antenna` open) to r16, each class at its
cause (`runs/r8_closure.rst` to `runs/r16_release.rst`, review R15 to R29):

- **Clock trees** (R16, R17, R21, `runs/c5_clock_structure.rst`, the
  specification's clock structure): the root buffer beside the pin, the
  clock gates copied by location so that no copy's flip-flops span more
  than 250 um, the port registers moved onto the tree by their measured
  arrival, and delay cells at the `apb_pclk` root so that in `shift` the two
  trees meet. Clock-pin slew went from 1,543.8 ps in r7 to 114.0
  ps at tt, and the port registers from 1.170 ns off the mean to
  0.296 ns.
- **Setup at ss** (R15, R20, R22): `wb_tready` off the write-back FIFO's
  clock-gate enables (RTL, f69cf09), and global-route layer adjustments that
  removed the overflow detours round the register-file cluster. -2.215 ns in
  r7, +0.237 ns in r16.
- **Hold** (R23, R26): the ECO repairs func hold at every corner and shift
  hold with the clock-crossing hold exceptions off; -3.123 ns shift hold in
  r7, +0.029 ns at worst in r16.
- **Slew and capacitance** (R10, R18, R28): a design-wide 1.5 ns
  `set_max_transition`, input buffers beside the pins, a strong last stage
  beside each SRAM input, repair at global route with margins. 675 slew and
  30 capacitance misses in r7, none in r16.
- **Antennas** (R18, R29): a last stage beside each SRAM input, antenna
  rounds in the ECO until none adds a diode, and a last ECO step
  (`flow/eco_last.tcl`) that puts `buf_12` repeaters in place of the diodes
  on a net they overload and a diode beside each gate still over the rule.
  18 nets in r7, none in r16.
- **Floorplan** (R19, `runs/floorplan.rst`): the free area between the SRAM
  row halves, where the west inputs enter the channel, held by `make
  check-floorplan`.

CI (`make test`, through `.ci/run` with an empty HOME) passed on a clean
checkout of commit 72765f7, the release commit: 6 passed, 0 failed (beside
r16, at the lowest priority, in 23 min 42 s), on 399a127 (beside r17, in
24 min 13 s) and on 3292139 (in 16 min 28 s). For release 1.1 it passed
with 6 passed, 0 failed on clean checkouts of 8e58466, ae59a19 and
8fc661e; the commits after 8fc661e change only this README and a record
picture.

The RTL is frozen at commit affe801. Since then one change was made, with its
reason in the commit message: f69cf09 takes `wb_tready` off the output FIFO's
clock-gate enables (review R15).

## Targets and results

Figures come from r16, the release run (RTL f69cf09, flow and configuration
of 72765f7; `runs/r16_release.rst`). Timing uses extracted parasitics with 5%
OCV. Every path through an SRAM rests on the typical-only SRAM models and is
an estimate.

| target | required | measured (r16) | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | +0.237 ns (passes) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +2.612 ns at tt_025C_1v80, +3.542 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | +0.200 ns (ss), +0.066 ns (tt), +0.029 ns (ff) (passes) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | setup +15.872 ns, hold +0.029 ns at worst (passes) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; port registers within 0.296 ns of the mean at every corner (0.5 ns allowed) | sign-off `clocks` |
| clock trees | sharp edges: clock-pin slew at most 150 ps at tt | 114.0 ps at worst; mean `clk` arrival 4.497 ns at ss, 2.517 ns at tt, 1.664 ns at ff; `apb_pclk` 4.229, 2.424 and 1.592 ns | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's limits, 1.5 ns on the design | no slew, capacitance or fanout miss at any corner (passes) | sign-off `electrical` |
| routing, antennas, parasitics | clean | routing clean (0 router markers); 0 antenna nets; every loaded net has parasitics at all three corners (passes) | sign-off `routing`, `antenna`, `parasitics` |
| DRC and LVS | the kit's decks | clean (passes) | sign-off `drc`, `lvs` |
| power on the sustained workload | at most 105 mW (a goal added to the locked limits after release 1.0) | 119.2 mW at tt_025C_1v80 (SRAM macros 73.5 mW, clock 32.8 mW, sequential 7.5 mW, combinational 5.3 mW; an estimate, since the SRAM model is typical-only): misses the goal, listed in `tb/pending`. r18n, the power tree before its ECO: 100.14 mW (macros 73.52, clock 13.77, sequential 7.50, combinational 5.34 mW), not signed off | sign-off `power`, goal `power_mw` |
| clock network power at the tree stage | no target of its own | 33.8 mW in r16's tree, 14.7 mW in the head's (t21); census estimates on placement parasitics | `make census`, `runs/p1_clock_power.rst` |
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
| cells | about 37,000 | 40,892 logic cells (61,563 placed, with the clock tree, repair, diodes and taps); 49.8% utilization | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed in r16, each by its fix at the cause: every sign-off check (`slack`,
`clocks`, `electrical`, `antenna`, `routing`, `drc`, `lvs` and the rest,
SIGNOFF PASS with `--release`), and the project's own scripts in the same
run: `make views` (30 checks passed), `make check-floorplan`, `make
clock-report`, `make scan-shift`, `make compare-kits`, `make fourstate` and
`make ihp-timing`.

Read since the release: two runs that write the same databases write GDS
files that differ only in the dates of their BGNLIB and BGNSTR records
(`scripts/gds_compare.py` on r16's GDS against trial e5's, which come from the
same final database). r14 against g5s, where the question arose, was not read
again, since g5s's files are gone.

Release 1.1, done at the head and run as far as stated:
- The census (`make census`) and the workload's gate duty
  (`scripts/gate_duty.sh`), run on r16's tree and final databases and on
  every trial (`runs/p1_clock_power.rst`). Both fail on a bad input: a duty
  file that lacks gates, an unparsed duty line and a missing SRAM model were
  each seen to stop them.
- The clock structure for power, designed from the census, reviewed
  (R31 to R39) and judged at the tree stage by trials t1 to t21.
- R27: the last ECO step measures the port registers again on its own
  extraction and delays any group that came out early (trials m1 and e6 on
  r16's ECO database, `runs/h1_clock_nets.rst`). A late group is still
  only reported, and no ECO of the new tree has run to its end.
- The dont-use list is set before the tree stage's first repair
  (`flow/pre_cts.tcl`); t19's tree database holds no dont-use cell.
- `DRT-1231` read (R41, `runs/d1_access_point.rst`): the ECO's reroute
  ends a wire exactly on a worker edge across the pin, and the router does
  not read it back in a new session. The cause lies in the router, so the
  last ECO step keeps its work-round.
- Antennas before detailed routing (R40): diodes at global route for gates
  that pass there only on their driver's diffusion (commit a65ad96). The
  routing stage then left 58 antenna nets against 158 on r16's tree (trial
  n1) and 54 against 128 on r18's (trial n2); no ECO has run on such a
  routing yet.

Open:
- The power goal: no run of the head has been through the ECO and sign-off.
  The next step is a clean `make signoff SIGNOFF_ARGS=--release` at the
  release 1.1 commit.
- R30: release 1.0 (72765f7) itself writes the old timing models. The
  corrected ones come from 399a127's views script on r16's database (v17).
  No clean `make signoff` with that script has been recorded here to its
  end; the release 1.1 run will be the first.
- The port note, the integration notes and the hand-off views still carry
  r16's figures; the clock arrivals at the ports change with the new tree.
- Weaknesses of the new tree, listed in `runs/p1_clock_power.rst`: the
  static root nets reach 0.7 ns of slew at ss at their leaf buffers' inputs,
  a leaf copy of the ungated branch 1.05 ns, both within the 1.5 ns design
  limit, and one ungated register of the blend sits 1.45 ns after the mean
  at ss for a reason not read.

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
- The Liberty models carry no derate or uncertainty, so they are more
  lenient than flat timing on inputs (399a127's models of r16's database,
  v17: by 0.22 to 0.41 ns on setup and 0.32 to 0.39 ns on hold;
  `runs/views.rst`); an integrator adds both. Timed without derates,
  uncertainty and input driver, the flat netlist agrees with them within
  1 ps on the inputs, and its outputs arrive 6 to 23 ps after the models'
  arcs, which is not explained. On r7 the models gave the `apb_pclk` clock arcs
  about 0.6 ns less insertion than sign-off's mean arrival; in r16's ss
  model the arcs span 4.092 to 4.232 ns around a mean of 4.229 ns.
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
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; the flow pins 14 threads (`NUM_CORES`), and its databases do not depend on the count (r16 at 14 against r14 and e5 at 8). Times in r16 (14 threads): 32 min from synthesis through the tree, 8 min for global route and its repair, 1 h 13 min for detailed routing, 2 h 56 min for the ECO stage (most of it its detailed routes and three antenna rounds), 11 min for the last ECO step with its extraction, 4 min for the final stage and 13 min for the views and the project's scripts, and 29 min for the sign-off command |
| `make place`, `cts`, `route`, `final` | the flow into `build/tnr` up to each stage; `route` includes the ECO stage and its last step |
| `make views` | GDS, abstract LEF, Liberty and SPEF for ss, tt and ff (one session each), netlist, SDC for both modes and the IHP netlist into `build/tnr/views`, then `scripts/check_views.sh` reads every view back |
| `make scan-shift compare-kits clock-report check-floorplan fourstate` | the project's own scripts |
| `make census` | power of a stage's database by function (`CENSUS_STAGE`, default `4_cts`), with every clock net below a gate at that gate's duty on the workload (`scripts/gate_duty.sh`): the clock buffers by size and tree level, the gates, each gate copy's flops and insertion delay, and the tree's mean, spread, port registers and slowest slews |
| `make ihp-netlist ihp-timing` | the IHP SG13G2 reference netlist into `build/ihp`, and synthesis timing on both kits |
| `make layout-image timing-summary` | the layout picture of a stage and the placed timing summary |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |

`make signoff SIGNOFF_ARGS=...` passes its options to the sign-off command.
That command refuses `--record` together with `--release`, so a release takes
`make signoff SIGNOFF_ARGS=--release`, and the record a run of its own on the
same database (`signoff run signoff/tnr.toml --record --out
build/signoff/tnr_record`), as in r16.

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
