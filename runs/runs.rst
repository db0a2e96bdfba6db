Runs
====

All runs are of the full design on sky130hd with ``SEGMENTS`` = 32, timed in
``func`` with the project's SDC: setup at ss_100C_1v60 and hold at
ff_n40C_1v95. Up to r4, clocks are ideal and parasitics come from placement.
From r5 on, the figures after the clock tree use propagated clocks, and the
stage named says which parasitics they use. The SRAMs have a typical view
only, so every figure on a path through a macro is an estimate. Area is the
design area that ``report_design_area`` gives at the stage reached (cells,
taps and macros). Overflow is the global placer's final density overflow up
to r4, for r3 also the edge overflow of the flow's global-route probe, and
from g1 on that of the global router. DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r1
     - before 19a189e
     - detailed placement
     - -0.48
     - -49.85
     - 0.16
     - 0.10
     - not routed
     - 2,524,415
     - ``r1_placement.rst``
   * - r2
     - 19a189e
     - detailed placement
     - -0.97
     - -107.63
     - 0.14
     - 0.10
     - not routed
     - 2,550,399
     - ``r2_unit_regions.rst``
   * - r3
     - 19a189e
     - detailed placement
     - 0 (slack 0.57)
     - 0
     - 0.11
     - 0.10, probe 68
     - not routed
     - 2,532,084
     - ``r3_placement.rst``
   * - r4
     - 89faf89
     - detailed placement
     - 0 (slack 0.31)
     - 0
     - 0.16
     - 0.10
     - not routed
     - 2,530,492
     - ``r4_placement.rst``
   * - g1
     - 19a189e
     - global route after a stock tree, stopped in repair
     - not timed
     - not timed
     - not timed
     - 0 after extra iterations
     - not routed
     - as r3
     - ``grt_probes.rst``
   * - g2
     - 89faf89
     - global route after a stock tree, stopped
     - not timed
     - not timed
     - not timed
     - not zero when stopped
     - not routed
     - as r4
     - ``grt_probes.rst``
   * - r5
     - 89faf89
     - global route (routability placement), stopped
     - 0 (slack 0.17) after the tree
     - 0 after the tree
     - 0.05 after the tree
     - 275 at the SRAM pin edges
     - not routed
     - 2,577,662
     - ``r5_routability.rst``
   * - r6
     - 89faf89
     - global route with repair (banks at a 0.2 um cover)
     - -1.47 at global route
     - -15.70
     - -0.01
     - 0
     - not routed
     - 2,609,938
     - ``r6_first_route.rst``
   * - r7
     - 89faf89
     - GDS and the whole sign-off (balanced clock gates, ECO)
     - -2.215 (sign-off, extracted)
     - -51.61
     - -0.061 func, -3.123 shift
     - 0
     - 0 (router and KLayout deck)
     - 2,618,535
     - ``r7_first_pass.rst``
   * - r8
     - f69cf09
     - detailed route; ECO reroute not finished (split rows, split clock
       gates, ``apb_pclk`` root delay, SRAM input drivers)
     - -4.04 at global route; -0.18 in the ECO's repair before its reroute
     - -122.7 at global route
     - +0.05 after the tree
     - 0
     - 0 before the ECO
     - 2,695,021 after the tree
     - ``r8_closure.rst``
   * - r8n
     - f69cf09
     - r8 without the ECO, to GDS and the whole sign-off
     - -6.398 (sign-off, extracted)
     - -113.9
     - -1.109 func, -1.322 shift
     - 0
     - 0 (router and KLayout deck)
     - 2,730,537
     - ``r8_closure.rst``
   * - r9
     - f69cf09
     - ECO reroute stopped at its 53rd iteration, one met4 short left
       (repair at global route, port-register clocks)
     - -1.043 at global route; -2.859 routed before the ECO; -0.573 in the
       ECO's repair before its reroute
     - -24.3 at global route
     - -0.068 at global route
     - 0
     - 0 before the ECO
     - 2,702,724 at global route
     - ``r9_closure.rst``
   * - r9n
     - f69cf09
     - r9 without the ECO, to GDS and the whole sign-off
     - -2.874 (sign-off, extracted)
     - -88.4
     - +0.017 func, -2.309 shift
     - 0
     - 0 (router and KLayout deck)
     - 2,729,727
     - ``r9_closure.rst``
   * - r10
     - f69cf09
     - detailed route and a partial sign-off without ECO: setup -3.636, shift hold -0.748 (r9's placement; tree stage of 6f30388: ungated delay
       chain shortened, slew-bounded port moves, test-enable repair,
       ``apb_pclk`` trim)
     - -2.221 at global route
     - -15.3 at global route
     - -0.078 at global route
     - 0
     - 0 after each pass that finished
     - 2,700,926 at global route, before its repair
     - ``r9_closure.rst``
   * - r10e
     - f69cf09
     - r10's routed database through the ECO of 0c10ce9's flow (port
       clocks, shift hold, hold leftovers, one antenna round), then a
       partial sign-off (``parasitics,slack,clocks,electrical,routing,antenna``)
     - -0.383 (sign-off, extracted)
     - -1.46
     - +0.028 func, +0.028 shift (passes)
     - 0
     - 0 (router); antenna 11 nets
     - not measured
     - ``r11_closure.rst``
   * - r11
     - f69cf09
     - ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout at 8
       threads (placement and tree of 9529582, global route of 933ae21);
       stopped in detailed routing's antenna round 2 at two shorts: no
       routed database, no ECO, no sign-off
     - -0.627 at the first global route, -0.459 after its repair, -0.43 at
       the end of the stage
     - -3.73 at the end of global route
     - +0.04 at the end of global route
     - 0
     - 0 after the first pass; 1 or 2 shorts through antenna round 1
     - not measured
     - ``r11_closure.rst``
   * - r10f
     - f69cf09
     - r10's routed database through the ECO of 36dc9b4's flow (scan
       chains' end registers counted, antenna rounds, new routes for nets
       in violations), then the same partial sign-off as r10e
     - -0.744 (sign-off, extracted)
     - -11.22
     - -0.123 func and shift (``scan_in[6]``, R26)
     - 0
     - 0 (router); antenna passes
     - not measured
     - ``r12_closure.rst``
   * - r12
     - f69cf09
     - flow of a60a523 from r11's tree (byte for byte r13's): global route,
       one detailed-routing pass of at most 24 iterations, then ``make
       NUM_CORES=8 signoff SIGNOFF_ARGS=--record``; stopped in the ECO's
       detailed route (414 violations after its 17th iteration, 509 after
       its 18th, 2 h 45 min in): no result after the ECO
     - -0.627 at the first global route, -0.459 after its repair (equal to
       r11); +0.119 in the ECO's view of the routed database
     - -3.5 after the global-route repair
     - -0.002 func, -0.293 shift in the ECO's view
     - 0
     - 3 after the 24th iteration; 172 antenna nets
     - not measured
     - ``r12_closure.rst``
   * - r12n
     - f69cf09
     - r12's routed database without the ECO, to GDS and the whole sign-off
       (6 threads, no record)
     - +0.119 (sign-off, extracted)
     - 0
     - -0.003 func (ff), -0.295 shift
     - 0
     - 3 (router), 2 (KLayout deck), 172 antenna nets
     - 578,378 of cells and 2,088,656 of macros (sign-off's ``cell_area_um2``
       and ``macro_area_um2``)
     - ``r12_closure.rst``
   * - g5
     - f69cf09
     - r12's tree through the global-route stage with a 40% slew and 30%
       capacitance margin on its repair (6 threads), then detailed routing
       at 8 threads
     - -0.462 after the repair, -0.43 at the end of the stage
     - -3.33 at the end of the stage
     - +0.04 at the end of the stage
     - 0
     - 1 after the 24th iteration (a met4 short at r12's place); 158
       antenna nets
     - not measured
     - ``r12_closure.rst``
   * - g5s
     - f69cf09
     - g5's routed database through the ECO stage of be26b19 and the whole
       sign-off (``make NUM_CORES=6 signoff``, no record): SIGNOFF FAIL,
       24 checks passing; ``antenna`` fails on 1 net, ``electrical`` open
       on 1 net
     - +0.237 (sign-off, extracted); +2.612 tt, +3.542 ff
     - 0
     - +0.029 func and shift (ff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean; 1 antenna net
     - 583,201 of cells and 2,088,656 of macros
     - ``r14_closure.rst``
   * - e1
     - f69cf09
     - a last ECO step (diodes off two nets, buffers on one) on a copy of
       g5s's ECO output; stopped by the detailed router (``DRT-1231``)
       before any change was routed
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not measured
     - ``r14_closure.rst``
   * - r14
     - f69cf09
     - ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` in a clean
       checkout of be26b19: SIGNOFF FAIL, 24 checks passing; databases
       from detailed routing on byte for byte g5s's, the same figures
     - +0.237 (sign-off, extracted); +2.612 tt, +3.542 ff
     - 0
     - +0.029 func and shift (ff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean; 1 antenna net
     - 583,201 of cells and 2,088,656 of macros
     - ``r14_closure.rst``
   * - e2
     - f69cf09
     - the last ECO step on r14's ECO database (8 threads), the router run
       again in the same session after ``DRT-1231``; stopped at 54,056
       violations in its 1st iteration
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not measured
     - ``r15_closure.rst``
   * - e3
     - f69cf09
     - the last ECO step of 4a7d24a on r14's ECO database (8 threads), run
       again after ``DRT-1231``; stopped in its second reroute round
     - 0.236 before the step (its own extracted timing)
     - not timed
     - 0.029 before the step
     - 0
     - 8 after 24 iterations, 13 after the first reroute round (around
       ``net5668``'s new route)
     - not measured
     - ``r15_closure.rst``
   * - e4
     - f69cf09
     - the last ECO step of 1f383ea on r14's ECO database, then the final
       stage, views, scripts and sign-off (``make NUM_CORES=8 signoff``, no
       record): SIGNOFF FAIL, 27 checks passing; ``antenna`` and
       ``electrical`` pass, ``slack`` fails on 1 endpoint (and ``record``
       on that figure)
     - -0.112 (sign-off, extracted; ``scan_in[0]`` through the step's
       ``buf_4`` repeaters); +2.612 tt, +3.542 ff
     - 0
     - +0.029 func and shift (ff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean; 0 antenna nets
     - 583,048 of cells and 2,088,656 of macros
     - ``r15_closure.rst``
   * - e5
     - f69cf09
     - the last ECO step of 7598ead (``buf_12`` repeaters) on r14's ECO
       database, then the final stage, views, scripts and sign-off
       (``make NUM_CORES=8 signoff``, no record): SIGNOFF PASS, 29 checks
       passing
     - +0.237 (sign-off, extracted); +2.612 tt, +3.542 ff
     - 0
     - +0.029 func and shift (ff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean; 0 antenna nets
     - 583,085 of cells and 2,088,656 of macros
     - ``r15_closure.rst``
   * - r15
     - f69cf09
     - ``make NUM_CORES=14 signoff SIGNOFF_ARGS="--record --release"`` in a
       clean checkout of 4a7d24a; stopped in its ECO (its step was e3's);
       databases through detailed routing as r14's
     - as r14 up to the ECO
     - as r14
     - as r14
     - 0
     - as r14 up to the ECO
     - not measured
     - ``r15_closure.rst``
   * - r16
     - f69cf09
     - ``make NUM_CORES=14 signoff SIGNOFF_ARGS="--record --release"`` in a
       clean checkout of 72765f7, whose sign-off step refused the two options
       together, then ``signoff run --release`` on its database: the release
       run of release 1.0, SIGNOFF PASS, 29 checks passing; a second ``make
       NUM_CORES=14 signoff SIGNOFF_ARGS=--release`` in the same checkout
       (nothing to rebuild): 9 of 9 steps passed, SIGNOFF PASS, 29 checks
     - +0.237 (sign-off, extracted); +2.612 tt, +3.542 ff
     - 0
     - +0.029 func and shift (ff)
     - 0
     - 0 (router), 0 (KLayout deck), LVS clean; 0 antenna nets
     - 583,085 of cells and 2,088,656 of macros
     - ``r16_release.rst``
   * - v17
     - f69cf09
     - ``scripts/write_views.sh`` and ``scripts/check_views.sh`` of 399a127
       on r16's final database: the timing models without the input driver
       (R30); 30 checks passed
     - as r16
     - as r16
     - as r16
     - as r16
     - as r16
     - as r16
     - ``r17_rebuild.rst``, ``views.rst``
   * - r17
     - f69cf09
     - ``make NUM_CORES=14 signoff SIGNOFF_ARGS=--release`` in a clean
       checkout of 399a127; stopped in its ECO stage (antenna round 2)
       for the work to land; databases through detailed routing and fill
       as r16's, ECO log as r16's up to the stop
     - as r16 up to the ECO
     - as r16 up to the ECO
     - as r16 up to the ECO
     - 0
     - as r16 up to the ECO
     - not measured
     - ``r17_rebuild.rst``
   * - t1 to t21
     - f69cf09
     - tree trials of the power tree on r16's placement (placement
       parasitics; t21 is the tree of f12afd1)
     - t21: +0.05 after the stage's repair
     - t21: 0.00
     - t21: +0.03
     - not routed
     - not routed
     - not measured
     - ``p1_clock_power.rst``
   * - r18
     - f69cf09
     - ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` in a clean checkout
       of 9301596 from r16's placement; detailed routing done, the ECO
       stage stopped on ``DRT-1231`` and no final database was written
     - -0.58 at global route
     - -5.14 at global route
     - +0.06 at global route
     - 0
     - 0
     - as r18n
     - ``r18_first_route.rst``
   * - r18n
     - f69cf09
     - r18's routed database before the ECO through the final stage and the
       whole sign-off (SIGNOFF FAIL, 23 passed; 100.14 mW)
     - +0.192 (ss)
     - 0 (ss)
     - -0.002 (func, ff), -0.853 (shift, ss)
     - 0
     - 0 router markers; 128 antenna nets
     - 458,342 (cells)
     - ``r18_first_route.rst``
   * - r19
     - f69cf09
     - clean checkout of f12afd1 with r16's placement and t21's tree, the
       routing stage of a65ad96 (4 threads); not taken through the ECO
     - as r19n
     - as r19n
     - as r19n
     - 0
     - 0 router markers; 49 antenna nets
     - as r19n
     - ``r18_first_route.rst``
   * - r19n
     - f69cf09
     - r19's routed database before the ECO through the final stage and the
       whole sign-off (SIGNOFF FAIL, 25 passed; 100.40 mW; slack and clocks
       pass)
     - +0.051 (ss)
     - 0 (ss)
     - +0.001
     - 0
     - 0; 49 antenna nets; 156 slew pins
     - 475,760 (cells)
     - ``r18_first_route.rst``
   * - e7
     - f69cf09
     - the ECO stage and last step of 32af7ed on r18's routed database, the
       final stage and the whole sign-off (SIGNOFF FAIL, 23 passed; clocks
       on r18's older tree, and checks without the synthesis netlist)
     - +0.216 (ss)
     - 0
     - +0.028
     - 0
     - 0; 0 antenna nets
     - 459,580 (cells)
     - ``r18_first_route.rst``
   * - r20a
     - f69cf09
     - ``make NUM_CORES=7 signoff SIGNOFF_ARGS=--release`` in a clean
       checkout of 308a0aa (diodes at global route); the last ECO step
       stopped on ``EST-0104`` and no final database was written
     - +0.055 after detailed routing, +0.418 after the ECO (ss)
     - 0
     - +0.013 after detailed routing, +0.040 after the ECO
     - 0
     - 0; 49 antenna nets before the ECO
     - not measured
     - ``r20_release.rst``
   * - r20b
     - f69cf09
     - as r20a in a clean checkout of 37cbd5b (no diodes at global route);
       stopped in the same place
     - +0.241 after detailed routing, +0.229 after the ECO (ss)
     - 0
     - +0.009 after detailed routing, +0.040 after the ECO
     - 0
     - 0; 131 antenna nets before the ECO
     - as e8
     - ``r20_release.rst``
   * - e8
     - f69cf09
     - the last ECO step of ba01896 on a copy of r20b's ECO database, the
       final stage, the project's scripts and the record run (SIGNOFF PASS,
       28 passed; 100.30 mW)
     - +0.225 (ss)
     - 0
     - +0.040 (ff)
     - 0
     - 0; 0 antenna nets
     - 462,885 (cells)
     - ``r20_release.rst``
   * - r21
     - f69cf09
     - ``make NUM_CORES=7 signoff SIGNOFF_ARGS=--release`` in a clean
       checkout of ba01896, stopped in its views (databases byte
       for byte e8's); then, moved to 1fc90c7, ``make signoff
       SIGNOFF_ARGS=--release`` on those databases (r21r, SIGNOFF PASS, 29
       passed)
     - as e8
     - as e8
     - as e8
     - 0
     - as e8
     - as e8
     - ``r20_release.rst``
   * - r22
     - f69cf09
     - the release run of release 1.1: ``make NUM_CORES=7 signoff
       SIGNOFF_ARGS=--release`` in a clean checkout of 1fc90c7 (SIGNOFF
       PASS, 29 passed; 100.30 mW)
     - +0.225 (ss)
     - 0
     - +0.040 (ff)
     - 0
     - 0; 0 antenna nets
     - 462,885 (cells)
     - ``r20_release.rst``
   * - v22
     - f69cf09
     - reads of r22's views and logs and r16's logs: the timing models timed
       as cells against flat timing at every corner, the clock nets' slew
       and the sinks' arrivals, the ECOs' detailed-routing calls
     - as r22
     - as r22
     - as r22
     - as r22
     - as r22
     - as r22
     - ``v22_release_reads.rst``, ``views.rst``
   * - v23
     - f69cf09
     - reads of r16's and r22's reset removal paths with
       ``scripts/reset_removal.tcl`` at every corner
     - as r22
     - as r22
     - as r22 (removal +0.264 ns at ss, +0.071 ns at ff)
     - as r22
     - as r22
     - as r22
     - ``v23_reset_removal.rst``
   * - t30
     - 13c8af0
     - the bench's new cases ``realign`` and ``filler`` on release 1.2's RTL
       (pass) and on release 1.1's (fail)
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - ``t30_realign_tests.rst``
   * - r24
     - 13c8af0
     - release 1.2: ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--release`` in a
       clean checkout of 13c8af0 (28 passed, ``record`` failed against
       release 1.1's row; 101.31 mW), then r24s, its sign-off after the record
     - +0.105 (ss)
     - 0
     - +0.049 (ff)
     - 0
     - 0; 0 antenna nets
     - 479,566 (cells)
     - ``r24_release.rst``
   * - t34
     - 4d8fde5
     - the ``realign`` case's new scenarios i and j on release 1.3's RTL
       (pass) and on release 1.2's (fail, 750 mismatches)
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - ``t34_eof_tuser_tests.rst``
   * - r25
     - 4d8fde5
     - ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--release`` in a clean checkout
       of f0377b4 (27 passed; ``electrical`` failed on one SRAM output pin at
       38.35 fF, and ``record``)
     - +0.199 (ss)
     - 0
     - +0.051 (ff)
     - 0
     - 0; 0 antenna nets
     - 473,619 (cells)
     - ``r25_release.rst``
   * - r25e
     - 4d8fde5
     - release 1.3: the last ECO step of 3c0249a on r25's ECO database, then
       the final stage, views, scripts and sign-off (28 passed, ``record``
       failed against release 1.2's row; 100.68 mW), then r25s, its sign-off
       after the record
     - +0.199 (ss)
     - 0
     - +0.051 (ff)
     - 0
     - 0; 0 antenna nets
     - 473,627 (cells)
     - ``r25_release.rst``
   * - r13
     - f69cf09
     - ``make NUM_CORES=8`` in a clean checkout of 36dc9b4 up to detailed
       routing; stopped in its ECO
     - as r12 (``5_1_grt.odb``, ``5_2_route.odb``, ``5_3_fillcell.odb``
       identical to r12's)
     - as r12
     - as r12
     - 0
     - as r12
     - not measured
     - ``r12_closure.rst``

``c1_clock_tree.rst`` records the clock-tree trials (c1, c2 and the gate
balance of r7), ``c5_clock_structure.rst`` the trials k1 to k6, f1 and f2 of
the clock structure of r8, and ``r9_closure.rst`` the global-route repair
trials g1 to g3 and the port-register trials p1 to p8 of r9, and
``r11_closure.rst`` the global-route trials g4, a1, a2 and r1 and the ECO
trial r10e, and ``r12_closure.rst`` the ECO trial r10f, r12, r12n, r13 and
the trials drtx and g5, and ``r14_closure.rst`` g5s, e1 and r14, ``r15_closure.rst`` the last ECO step's trials e2 to e5 and the run r15, ``r16_release.rst`` the release run r16 of release 1.0, and ``r17_rebuild.rst`` the views run v17 of review R30 and the stopped rebuild r17, ``p1_clock_power.rst`` the census and the tree trials t1 to t21 of the power tree, ``r18_first_route.rst`` its first routing r18 and r18n, ``n1_grt_antennas.rst`` the antenna trial n1, ``h1_clock_nets.rst`` the clock-net trials h0 to e6 of review R27 and ``d1_access_point.rst`` the trials d1 and d2 of ``DRT-1231``, and ``r20_release.rst`` the clean runs r20a, r20b, r21 and r22 and the trials dbg1 to dbg3 and e8 of release 1.1, and ``v22_release_reads.rst`` the reads v22 of release 1.1's views and logs, and ``v23_reset_removal.rst`` the reset removal reads v23, ``t30_realign_tests.rst`` the realignment and filler cases, ``r24_release.rst`` the layout r24 and sign-off r24s of release 1.2, ``t34_eof_tuser_tests.rst`` the scenarios of a ``tuser`` beat at an ``eof`` pair's match, and ``r25_release.rst`` the layout r25, the last ECO step r25e and the sign-off r25s of release 1.3. ``floorplan.rst`` derives the outline, macro positions, grid and pins,
``sizing.rst`` records the cell count and the choice of ``SEGMENTS``, and
``checks.rst`` the flow's own checks on bad inputs.
