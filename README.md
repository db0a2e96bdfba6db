# Jordanite-TNR

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It filters 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, against the previous filtered frame. The blend gain is the reciprocal
of each pixel's accumulation count plus one, pulled toward pass-through by a
3x3-dilated motion mask. This repository holds the level `tnr` (top module
`tnr_top`) on sky130hd at 75 MHz with eight SRAM macros, and the IHP SG13G2
reference netlist of the same RTL.

<img src="runs/r25_route.png" alt="Layout of tnr (release 1.3)" width="600">

**Release 1.3 is commit 5e81895. The block is signed off.** Its layout run r25
is `make NUM_CORES=8 signoff SIGNOFF_ARGS=--release` from a clean checkout
of f0377b4 with an empty `build/`. Its sign-off failed `electrical` on one
SRAM output pin, 38.35 fF against the macro's 27.56 fF (review R44), and
`record`. The last ECO step now buffers such a pin (3c0249a). r25e ran that
step on r25's ECO database and then the final stage, the views, the
project's scripts (all passed) and the sign-off command, which passed every
check but `record` against release 1.2's row of `runs/signoff.csv`. r25e's
row was then recorded on its database (`signoff run --record`) and committed
as 5e81895, and r25s, the sign-off of 5e81895 with the release bars on the
same database, ended in

    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the power goal met at 100.68 mW (`runs/r25_release.rst`). No file that
the stages up to the ECO read changed between f0377b4 and 5e81895, so `make
signoff` from a clean checkout of 5e81895 builds r25e's database. Every
figure in this README is r25e's unless it names another run.

Release 1.3 mends one fault of the reference unpacker (4d8fde5) and lays the
block out again:
- A reference `tuser` beat that leaves the FIFO at the edge of an `eof`
  pair's own match is now judged by the lost-`tuser` rule (specification,
  "Realignment"), so a reference frame without `tuser` before such a beat
  costs at most the frame in which it happens and the next one.
- The interface note, the integration notes and the specification state the
  realignment bound for a reference frame that the DMA skips, and for stray
  pairs without `sof` that it does not serve, only for a DMA that starts each
  reference frame after the last pair of the frame before (see the known
  weaknesses below).
- The last ECO step puts a `buf_4` on a macro output pin that is still over
  its capacitance or slew limit on the extracted layout (specification,
  "Electrical limits"; review R44).

Scenarios i and j of the bench case `realign` fail on release 1.2's RTL
(750 mismatches) and pass on release 1.3's RTL (`runs/t34_eof_tuser_tests.rst`)
and on r25e's netlists (sign-off `bench` and `gatesim`). No port, register,
address, reset value, latency or throughput changed, and no ECO patch or
metal-change script exists: the RTL change was laid out in a new run.

| figure | release 1.2 (r24) | release 1.3 (r25e) |
|---|---|---|
| setup at ss_100C_1v60 | +0.105 ns | +0.199 ns |
| hold at ff_n40C_1v95 | +0.049 ns | +0.051 ns |
| power on the workload, tt_025C_1v80 (estimate) | 101.31 mW | 100.68 mW |
| clock network | 14.84 mW | 14.11 mW |
| placed cells (sign-off `size`) | 61,251 | 60,222 |
| logic cells | 41,004 | 41,101 |
| mean `clk` insertion at ss_100C_1v60 | 3.907 ns | 3.792 ns |

Power comes from the sign-off `power` check on the bench's workload. The
SRAM figure is the Liberty's typical view plus the specification's macro
budget, so it and the total are estimates.

**Release 1.2 is commit 16ab5e2 (run r24)** and stays buildable from that
commit. r24 was `make NUM_CORES=8 signoff SIGNOFF_ARGS=--release` from a
clean checkout of 13c8af0, and r24s, the sign-off of 16ab5e2 with the
release bars on r24's database, ended in SIGNOFF PASS with 29 checks passing
(setup +0.105 ns, hold +0.049 ns, 101.31 mW; `runs/r24_release.rst`).
Release 1.2 brought the frame counts of the reference stream and of the
pixels back into step after a frame missing on either side, gave a returning
write-back filler no motion, held every SRAM input to the specification's
0.20 ns slew bound (`make sram-slew`) and stated the clock limit of the
transfer-register crossing (`runs/t30_realign_tests.rst`).

**Release 1.1 is commit 1fc90c7 (run r22)** and stays buildable from that
commit. r22 was `make NUM_CORES=7 signoff SIGNOFF_ARGS=--release` from a
clean checkout of 1fc90c7 and ended in SIGNOFF PASS with 29 checks passing
(setup +0.225 ns, hold +0.040 ns, 100.30 mW; `runs/r20_release.rst`).
Release 1.1 rebuilt the clock network for power: the locked limits gained a
goal of at most 105 mW on the sustained workload after release 1.0, which
drew 119.2 mW (specification, "Clock structure"; `runs/p1_clock_power.rst`).

**Release 1.0 is commit 72765f7 (run r16)** and stays buildable from that
commit. r16 was `make NUM_CORES=14 signoff` in a clean checkout of 72765f7
with an empty `build/`, and its sign-off with the release bars ended in
SIGNOFF PASS with 29 checks passing (setup +0.237 ns, hold +0.029 ns,
119.18 mW; `runs/r16_release.rst`). The timing models that release 1.0
itself writes count the SDC's input driver into every input arc, which gives
the inputs up to 44 ps too much hold margin at ff_n40C_1v95 (review R30).
Release 1.1 writes its models with every input driven ideally, so the
integrating level should take release 1.1's views.

How release 1.1 was reached (`runs/r18_first_route.rst` and
`runs/r20_release.rst`, review R31 to R42):
- The census (`make census`) split r16's power by function with the
  workload's gate duty. 862 `clkbuf_16` below the datapath gates drew
  8.4 mW, 402 delay buffers 7 mW, and 1,296 copies of gates that never open
  3 mW. The trials t1 to t21 judged each tree at the tree stage.
- The dont-use list is set before the tree stage's first repair.
- The ECO keeps the port registers balanced after its routes. The last ECO
  step measures them again on its own extraction and delays any group that
  came out early (R27). Holding the clock nets fixed through the ECO's
  routes was tried instead and left the router at 5,185 violations and then
  `DRT-0300` (trials h1 and h1b, `runs/h1_clock_nets.rst`). e8 was the first
  run in which the step delayed a group (2 groups, 3 registers).
- `DRT-1231` lies in the router (R41), so the ECO stage and the last step
  keep their work-round of rerouting the named net and running again.
- The antenna diodes at global route (R40) cut the antenna nets that reached
  the ECO from 131 to 49 in r20a but saved no ECO time and tripled the slew
  misses, so they were taken out again (37cbd5b). The ECO stage now takes
  24 minutes, against 2 h 56 min in r16.
- The first clean runs, r20a and r20b, stopped in the last ECO step on
  `EST-0104` as soon as it had early port registers to delay (R42). ba01896
  inserts the delay cells before the fillers are removed.

Release 1.0 was closed from the first full pass r7 (SIGNOFF OPEN with
`slack`, `clocks`, `electrical` and `antenna` open) to r16, each class at its
cause (`runs/r8_closure.rst` to `runs/r16_release.rst`, review R15 to R29):

- **Clock trees** (R16, R17, R21, `runs/c5_clock_structure.rst`): the root
  buffer beside the pin, the port registers moved onto the tree by their
  measured arrival, and the two trees made to meet in `shift`. Clock-pin
  slew went from 1,543.8 ps in r7 to 114.0 ps at tt, and the port registers
  from 1.170 ns off the mean to 0.296 ns.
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

CI (`make test`, through `.ci/run` with an empty HOME) passed on a clean checkout of 5e81895, the release 1.3 commit: 6 passed, 0 failed, in about 30 min at low priority beside r25s. The commits after 5e81895 change only this README, `doc/` and `runs/`. For release 1.2 it passed on a clean checkout of 16ab5e2, the release commit
(6 passed, 0 failed, in about 20 min beside r24s). For release 1.1 CI passed on a clean checkout of
1fc90c7, the release commit: 6 passed, 0 failed, in 19 min
at the lowest priority beside r21 and r22, again on 6c5bec5 in 13 min, and
on d0d4635 (the reads v22) in 14 min. For release 1.0 it passed on
72765f7, the release commit, on 399a127 and on 3292139 (6 passed, 0 failed
each).

The RTL was frozen at commit affe801. Since then, with the reasons in the
commit messages, f69cf09 took `wb_tready` off the output FIFO's clock-gate
enables (review R15), release 1.2 mends the reference unpacker (db1633f
and 13c8af0): the frame counts of the reference stream and of the pixels come
back into step after a frame missing on either side, and a write-back filler
that returns as a reference gives no motion, and release 1.3 (4d8fde5) judges
a reference `tuser` beat that leaves at an `eof` pair's match by the
lost-`tuser` rule. Release 1.1 changed no RTL. With
a reference stream that follows the DMA rules, every cycle at the ports is as
in release 1.0 (every locked case, `make compare-kits` and the latency figure
below).

## Targets and results

Figures come from r25e, the layout of release 1.3 (r25 from f0377b4
through the ECO stage, then the last ECO step of 3c0249a;
`runs/r25_release.rst`), and its sign-off r25s. Timing uses
extracted parasitics with 5% OCV. Every path through an SRAM rests on the
typical-only SRAM models and is an estimate.

| target | required | measured (r25e) | source |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz, setup slack >= 0 | +0.199 ns (passes) | sign-off `slack` |
| setup at tt and ff | slack >= 0 | +2.926 ns at tt_025C_1v80, +3.723 ns at ff_n40C_1v95 | sign-off `slack` |
| hold, func | slack >= 0 at every corner | +0.278 ns (ss), +0.111 ns (tt), +0.051 ns (ff) (passes) | sign-off `slack` |
| scan shift at 25 MHz | setup and hold >= 0 | setup +16.498 ns, hold +0.051 ns at worst (passes) | sign-off `slack` |
| APB clock | 50 MHz, asynchronous to the core clock | crossings pass | sign-off `crossings`, `constrained` |
| port budgets (west 6.0 / 7.3 ns, east 5.3 / 6.7 ns, north 8.0 ns) | in the SDC, from the mean clock arrival | `sdc` and `constrained` pass; port registers within 0.353 ns of the mean at every corner (0.5 ns allowed) | sign-off `clocks` |
| clock trees | sharp edges: clock-pin slew at most 150 ps at tt | 121.3 ps at worst; mean `clk` arrival 3.792 ns at ss, 2.098 ns at tt, 1.370 ns at ff; `apb_pclk` 3.741, 2.124 and 1.417 ns | sign-off `clocks` |
| slew, capacitance, fanout | Liberty's limits, 1.5 ns on the design | no slew, capacitance or fanout miss at any corner (passes); the SRAM outputs at most 21.51 fF of their 27.56 fF | sign-off `electrical` |
| SRAM input slew | the specification's 0.20 ns on every driven SRAM input | 0.0873 ns at ss, 0.0505 ns at tt, 0.0375 ns at ff, in both modes (passes); the macro's own 0.04 ns is missed at ss and tt and listed in `tb/pending` | `make sram-slew` |
| routing, antennas, parasitics | clean | routing clean (0 router markers); 0 antenna nets; every loaded net has parasitics at all three corners (passes) | sign-off `routing`, `antenna`, `parasitics` |
| DRC and LVS | the kit's decks | clean (passes) | sign-off `drc`, `lvs` |
| power on the sustained workload | at most 105 mW (a goal added to the locked limits after release 1.0) | 100.7 mW at tt_025C_1v80 (SRAM macros 73.5 mW, clock 14.1 mW, sequential 7.5 mW, combinational 5.6 mW; an estimate, since the SRAM model is typical-only): meets the goal. Release 1.2 (r24): 101.3 mW, release 1.1 (r22): 100.3 mW, release 1.0 (r16): 119.2 mW | sign-off `power`, goal `power_mw` |
| clock network power at the tree stage | no target of its own | 33.8 mW in r16's tree, 14.7 mW in release 1.1's (t21); census estimates on placement parasitics | `make census`, `runs/p1_clock_power.rst` |
| static IR drop | under 3% per rail | 0.292% (5.26 mV), fed at the met5 block pins | sign-off `ir` |
| latency | one input line plus at most 17 cycles, equal on both kits | one line plus 14 on both kits | bench, `make compare-kits` |
| throughput | 2 pixels per cycle on 2,048-pixel lines | 2.00 pixels per cycle | bench run `workload` |
| bit-identical to the IHP reference | on the sustained workload | 18,432 pixel pairs and 18,432 write-back beats identical | `make compare-kits` on `6_final.v` |
| modes | `func`, and scan shift at 25 MHz | both timed at every corner | `constraints/` |
| scan | 8 chains, clock gating throughout | 8 chains of 932 and 933 flops, 7,978 bits shifted through at 25 MHz | `make scan-shift` on `6_final.v` |
| no control output unknown after reset | four-state Icarus run | passed | `make fourstate` |
| coverage | 90% of RTL lines and branches | 100% of lines, 99.6% of branches; mutants 29 of 30 and 20 of 20 in control logic | sign-off `coverage` |
| outline | 2:1, 46% starting utilization, die 5.53 to 5.77 mm2 | 3,367.28 x 1,683.64 um (5.669 mm2), 45.9% at floorplan | `make check-floorplan`, sign-off `goals` |
| layers | signals met1 to met4, power met4 and met5 | as routed | sign-off `routing` |
| cells | about 37,000 | 41,101 logic cells (60,222 placed, with the clock tree, repair, diodes and taps); 47.8% utilization | sign-off `size`, `runs/sizing.rst` |

The block is flat, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed in release 1.3 (r25e and r25s): every sign-off check with the release bars, the power goal among them, and the project's
own scripts on r25e's database: `make views` (30 checks passed), `make
check-floorplan`, `make clock-report`, `make sram-slew`, `make scan-shift`
(8 chains, 7,462 flops), `make compare-kits` (18,432 pixel pairs and 18,432
write-back beats identical on the workload), `make fourstate` and `make
ihp-timing`. The mended unpacker fault and R44 are listed at the top. The
reset removal margins were read on r25's views with
`scripts/reset_removal.tcl`: +0.309 ns at ss and +0.121 ns at ff at worst,
above r22's (`runs/r25_release.rst`). Release 1.2 closed the same checks on
r24, and the reset removal margins of release 1.1 were read in v23
(`runs/v23_reset_removal.rst`): r16's hold repair had put a hold cell after
each reset synchronizer, and r22's bare margins lay above the repair margin,
so it added none.

Pending (`tb/pending`, the project's own rows, none of them a sign-off
check):
- The SRAM Liberty's 0.04 ns input slew limit is missed at ss and tt
  (0.0873 ns and 0.0505 ns at worst on r25e), so SRAM timing there is
  extrapolated from the macro's tables.
- The three reference-stream cases that the block cannot tell apart from
  others (see the known weaknesses below).

Closed in release 1.1 (r22), each by its fix at the cause: every sign-off
check with the release bars, the power goal among them (`slack`, `clocks`,
`electrical`, `antenna`, `routing`, `drc`, `lvs`, `goals` and the rest), and
the project's own scripts in the same run.

Release 1.1's work, each with its run:
- The census (`make census`) and the workload's gate duty
  (`scripts/gate_duty.sh`), run on r16's tree and final databases and on
  every trial (`runs/p1_clock_power.rst`). Both fail on a bad input: a duty
  file that lacks gates, an unparsed duty line and a missing SRAM model were
  each seen to stop them.
- The clock structure for power, designed from the census, reviewed
  (R31 to R39), judged at the tree stage by trials t1 to t21, and signed off
  in e8 and r22.
- R27: the last ECO step measures the port registers again on its own
  extraction and delays any group that came out early. In e8 and r22 it
  delayed 2 groups (3 registers), and sign-off found every port register
  within 0.368 ns of the mean.
- The dont-use list is set before the tree stage's first repair
  (`flow/pre_cts.tcl`).
- `DRT-1231` read (R41, `runs/d1_access_point.rst`): the ECO's reroute
  ends a wire exactly on a worker edge across the pin, and the router does
  not read it back in a new session. The cause lies in the router, so the
  ECO stage and the last ECO step keep their work-round. r20a met it once.
- Antennas before detailed routing (R40): tried with diodes at global route
  (a65ad96) and withdrawn (37cbd5b), since in r20a they saved no ECO time.
  The ECO stage of the new tree takes 24 minutes with its antenna rounds.
- R42: the last ECO step's `EST-0104`, mended by ordering (ba01896).
- R30: the clean run r22 wrote the views with the corrected models script.
- The port note and the integration notes carried r22's figures until release 1.2.
- R43 and the reads v22 of r22's views and logs (`runs/v22_release_reads.rst`):
  - Each corner's model, timed as a cell in OpenSTA (`make views-compare`),
    agrees with flat timing within 1 ps on every compared input and output
    at ss, tt and ff when both are timed bare. The ff model carries ff
    delays (`pix_out_data[0]` 1.788 ns, 5.114 at ss), as one session a
    corner ensures. The 6 to 23 ps that v17 left unexplained on r16's
    outputs came from the comparison reading the tables at 0.020 pF without
    the model pin's own capacitance; on v17's views too the outputs agree
    within 1 ps once the model is timed as a cell.
  - The routed tree (`make clock-nets`): the slowest tree net is
    `clknet_2_3_0_clk_regs` at 0.941 ns at ss (0.590 at tt), the register
    file's static root nets reach 0.815 ns (0.1 ns over the tree stage's
    estimate), all within the 1.5 ns design limit and all driving buffer
    inputs only. The blend register that trial t20 put 1.45 ns after the
    mean arrives 0.374 ns before it; the latest `clk` sink is 0.467 ns
    after the mean of all 7,368 `clk` sinks.
  - The ECO's time: r16 and r22 made the same four detailed-routing calls
    with edits of about the same size (507 and 544 nets rerouted; 342 and
    284 diodes in the first antenna round). After the timing edits r16's
    router stood at 9,767 violations and needed 22 iterations (61 min), r22's
    at 282 and 4 (1.2 min). So the hours went to the violations each edit
    left in r16's denser routing, not to the number of rounds.

Open:
- R42's cause inside the tool was not read (its source is not on this
  machine), and the order that avoids it was found by trial.
- Why the same size of edit left 35 times as many violations in r16's
  routing as in r22's was not read: which nets the shorts lie on, and
  whether wire or cell density round the edits sets their number.
- R27: a port register that comes out late after the ECO is still only
  reported (1 in e8), and sign-off judges it.
- The upper nets of the ungated branch and the register file's static root
  nets are slow at ss: `clknet_2_3_0_clk_regs` carries 622 fF with 0.941 ns
  of slew and `static_root_62_net` 548 fF with 0.815 ns at ss_100C_1v60
  (v22), within the 1.5 ns design limit. They cost insertion delay and
  short-circuit current in the buffers they drive; the tree was not
  rebuilt for them.
- Where between trial t20 and r22's final database the blend register
  `u_blend/valid_s10` moved from 1.45 ns after the mean to 0.374 ns before
  it was not read.
- Release 1.0 (72765f7) itself writes the old timing models of R30.
- The reset removal checks keep less margin than in release 1.0 (+0.264 ns
  at ss and +0.071 ns at ff in r22, against +1.157 and +0.397 ns in r16).
  They pass, their cause was read in v23, and the base flow was not changed
  for it. r25's are +0.309 and +0.121 ns (`runs/r25_release.rst`).

One mutant of the signoff draw survives, as in release 1.1 and 1.2 (29 of
30 caught in r25e's own sign-off; in release 1.2 r24's second survivor, a lost
reset of the beat line count, got scenario h of the `realign` case):
`u_raster.parity` stuck at 1 for the virtual row. It swaps the two mask banks
for the last row's flush, whose 3x3 maximum is symmetric in them and whose
two rows always exist (H is at least 2), so we know of no input that shows it.

The four-state run and the scan shift simulation need the kit's OpenRAM
models, which Icarus 13 rejects as shipped (a variable used before its
declaration), so the scripts move that one declaration in run-time copies
under `build/` and fail if the copies differ from the kit in anything else.

Known weaknesses, found by reasoning and written into the specification:
- Three reference-stream faults cannot be told apart from others (the
  specification's *Realignment*, the interface's *Reference mismatches*). A
  reference frame whose lines beyond its pixel frame's height number exactly
  the next frame's height (twice its height before a frame of that height,
  or one extra line before a one-line frame) looks like a frame whose
  successor lost its `tuser`: from the frame after next on, every frame
  takes the reference frame before its own, without a flag, until a core
  reset. With a DMA that
  offers the next reference frame as soon as the last one is sent, a
  reference frame that it skips, or stray pairs without `sof` that it does
  not serve, leave every later frame on the reference frame that follows its
  own, without a flag, until a core reset. A DMA that starts each reference
  frame after the last pair of the frame before avoids the last two, and a
  reference frame without `tuser` realigns at either pace. All three are
  listed in `tb/pending`.
- For scenarios i and j of the `realign` case the case generator checks on
  the model that every frame from the second after the fault on has its own
  reference frame, and the bench holds the RTL to the model pair by pair.
  The frames that the specification lets lose their reference (frames 1 and
  2 of i, frame 3 of j) have no check of their own on the model.
- Pins moved against release 1.2 (the pin placer follows the new
  placement), so a top built on release 1.2's views must place and balance
  the block again.
- A beat with `tdata[55:0]` all 0 is taken for a returning filler. A real
  pair writes such a beat only with all four components 0 at count 0 and
  confidence 0, and it then gives no motion either.
- A write-back stall that overflows the 4-beat FIFO turns the rest of that
  line into fillers (count 0), because the input cannot be stalled.
- The Liberty models carry no derate or uncertainty, so they are more
  lenient than flat timing on inputs (399a127's models of r16's database,
  v17: by 0.22 to 0.41 ns on setup and 0.32 to 0.39 ns on hold;
  `runs/views.rst`); an integrator adds both. Timed without derates,
  uncertainty and input driver, the flat netlist agrees with them within
  1 ps on the inputs; its outputs agree within 1 ps too once each model is
  timed as a cell in OpenSTA, which adds the model pin's own capacitance to
  the load (v22, R43). On r22's views at ff_n40C_1v95, where the top checks
  hold, the models are more lenient than flat timing with the SDC by 0.135
  to 0.154 ns on the inputs' hold and 61 to 69 ps on the outputs' earliest
  arrival (`runs/v22_release_reads.rst`). On r7 the models gave the
  `apb_pclk` clock arcs about 0.6 ns less insertion than sign-off's mean
  arrival; in r22's ss model the arcs span 3.470 to 3.582 ns, and sign-off's
  mean is 3.587 ns.
- The placement estimate of the clock tree and the routed one differ by up to
  0.8 ns on the `apb_pclk` branch (r9: 0.79 ns apart from `clk` on placement
  parasitics, 1.35 ns once routed), which the tree stage cannot see.
- In release 1.0 each antenna round of the ECO restarted the detailed router
  from thousands of violations (g5s: 23,615 after 342 diodes), so the rounds
  cost about 90 minutes of the ECO's 2 h 45 min (g5s, 6 threads). In r20b
  the whole ECO stage took 24 minutes.

## Conditional rules of the requirements

| rule | applies here | why |
|---|---|---|
| IHP TopMetal2 spacing (TM2.bR), measured by an own script | no | nothing is laid out on IHP; the IHP deliverable is a synthesized reference netlist |
| own clock-slew script when the SDC limits clock-path slew | no | the SDC sets no `set_max_transition -clock_path`; sign-off's `clocks` check judges clock-pin slew at tt_025C_1v80 |
| a port on a divided clock gets that clock or its phase | no | the block has no divided or generated clock |
| flat timing across a hierarchy, and IR drop shared between levels | no | the block is flat and signed off as one level; the integration notes give the top its share of the 3% drop |
| SBY or EQY proof of a 64-bit sum on z3 | no | no proof of that kind is part of the project |
| an ECO asked for after the freeze (patch in `eco/`, own sign-off) | no | release 1.3's RTL change and release 1.2's RTL, constraint and flow changes were each laid out in a new run (r25 with r25e, and r24) instead of as an ECO on the released database, so there is no patch or metal-change script; the ECO stage and its last step are part of the flow that `make` runs |

## Using the repository

Tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the sky130A and IHP
SG13G2 kits under `$PDK_ROOT`, and Python 3.11 with NumPy and pytest.

| command | what it does |
|---|---|
| `make test` | the CI suite: model unit tests, a check that the committed cases equal the generator's output, `signoff run --only lock,design,bench,coverage,mutants`, the four-state Icarus run, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | rebuilds `tnr` from the RTL to GDS (`make final`), writes the hand-off views, runs the project's own scripts and then `signoff run signoff/tnr.toml`; `NUM_CORES` sets the threads, and the databases do not depend on the count (r16 at 14 against r14 and e5 at 8; r22 at 7). Times in r25 (8 threads, about 2 h 50 min in all, CI beside it for the first 35 min): 36 min from synthesis through the tree, 9 min for global route and its repair, 34 min for detailed routing, 34 min for the ECO stage, 2 min for the last ECO step, 4 min for the final stage and about 50 min for the views, the project's scripts and the sign-off command, 29 min of it in the sign-off's DRC. In r25e the last ECO step with its extraction took 9 min |
| `make place`, `cts`, `route`, `final` | the flow into `build/tnr` up to each stage; `route` includes the ECO stage and its last step |
| `make views` | GDS, abstract LEF, Liberty and SPEF for ss, tt and ff (one session each), netlist, SDC for both modes and the IHP netlist into `build/tnr/views`, then `scripts/check_views.sh` reads every view back |
| `make scan-shift compare-kits clock-report sram-slew check-floorplan fourstate` | the project's own scripts |
| `make views-compare clock-nets` | records on the views, not part of `make signoff`: each corner's flat timing (with the SDC and bare) beside its Liberty model timed as a cell, and each clock-tree net's slew and the sinks' arrivals, into `build/tnr/views/records` |
| `make census` | power of a stage's database by function (`CENSUS_STAGE`, default `4_cts`), with every clock net below a gate at that gate's duty on the workload (`scripts/gate_duty.sh`): the clock buffers by size and tree level, the gates, each gate copy's flops and insertion delay, and the tree's mean, spread, port registers and slowest slews |
| `make ihp-netlist ihp-timing` | the IHP SG13G2 reference netlist into `build/ihp`, and synthesis timing on both kits |
| `make layout-image timing-summary` | the layout picture of a stage and the placed timing summary |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |

`make signoff SIGNOFF_ARGS=...` passes its options to the sign-off command.
That command refuses `--record` together with `--release`, and with the
release bars it compares the run's main figures with `runs/signoff.csv`
within 2%. After a change that moves them, the record therefore comes first,
from a run of its own on the new database (`signoff run signoff/tnr.toml
--record --out build/signoff/tnr_record`), and is committed. The release run
`make signoff SIGNOFF_ARGS=--release` then starts from that commit. Release
1.1 was cut so (e8's record in 1fc90c7, then r22).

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
