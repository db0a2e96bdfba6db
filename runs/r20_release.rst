r20 to r22: the release runs of release 1.1
===========================================

Release 1.1 rebuilds the clock network for power (specification, "Clock
structure"; ``p1_clock_power.rst``). Every run before this one started from
r16's placement. These are the first runs of the new tree from a clean
checkout with an empty ``build/``, each ``make NUM_CORES=7 signoff
SIGNOFF_ARGS=--release``, started on 2026-12-28 (times in UTC):

- r20a at 308a0aa, with the antenna diodes at global route of a65ad96 (R40);
- r20b at 37cbd5b, which takes those diodes out again;
- e8, the last ECO step of ba01896 on a copy of r20b's ECO database, then the
  final stage, the project's scripts and ``signoff run signoff/tnr.toml
  --record``, whose figures are the row of ``runs/signoff.csv`` in 1fc90c7;
- r21 at ba01896 and r22 at 1fc90c7, the release commit.

r20a and r20b ran side by side from 01:42, so the ECO could be judged with
and without the diodes on the same tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r20a (diodes at global route)
     - r20b (none)
   * - synthesis through the clock tree
     - 21 min
     - 21 min
   * - global route and its repair
     - 7.5 min; 4,502 diodes for 6,128 gate pins, 5 antenna nets left
     - 6.2 min; 9 antenna nets left
   * - detailed routing
     - 29.5 min, 17 iterations to 0 violations
     - 28.7 min, 13 iterations to 0 violations
   * - ECO stage
     - stopped on ``DRT-1231`` after 5 min, then 23 min in its second run
     - 24 min
   * - ECO entry (after detailed routing)
     - setup +0.055 ns, 156 slew and 2 capacitance misses, 49 antenna nets
     - setup +0.241 ns, 46 slew and 3 capacitance misses, 131 antenna nets
   * - ECO antenna rounds
     - 202, 12 and 3 diodes
     - 284, 54 and 10 diodes
   * - last ECO step
     - stopped with ``EST-0104``
     - stopped with ``EST-0104``

Both ECO stages balanced the port registers first (36 and 34 groups given a
delay cell, the worst then 0.386 and 0.379 ns from the mean at ss, derated)
and repaired shift hold from -0.001 and -0.002 ns to +0.050 and +0.051 ns.
The diodes at global route cut the antenna nets that reached the ECO from
131 to 49, but the ECO's antenna rounds took as long, and they raised the
slew misses from 46 to 156. They bought no time, so 37cbd5b takes them out
again and R40 is withdrawn. Without them, the ECO stage of the new tree took
24 minutes at 7 threads, against r16's 2 h 56 min at 14 on the old tree. We
have not read why the antenna rounds cost so much less here, since r16
entered its ECO with 158 antenna nets and r20b with 131.

The last ECO step
-----------------

In both runs the last ECO step found port registers that the ECO's routes
had left early, the first time in any run, and stopped at the first delay
cell (r20b's log; r20a's entered at setup +0.418 ns with 2 early groups)::

    ECO last before: setup 0.229 ns, hold 0.040 ns, 71 slew and 0 capacitance misses
    ECO last: 0 antenna nets, 1 nets over slew or capacitance; buffered: net288; diodes added:
    ECO port clocks: 444 clk port registers, mean 3.874 ns, worst 0.384 ns from it, 2 early groups (3 registers), 1 late registers
    [ERROR EST-0104] inconsistent parasitics state
    Error: eco_last.tcl, 158 EST-0104

So make wrote no ``5_route.odb``, and neither run reached sign-off (review
R42). The step had removed the fillers and started the incremental global
route before its first ``insert_buffer``. We ran the step's script up to that
call on a copy of r20b's ECO database in three ways. Run as it was (dbg1),
and with the measurement before it left out (dbg2), it stopped the same way.
With the delay cells inserted ahead of ``remove_fillers`` (dbg3), both groups
took their cells. The ECO stage itself makes the same calls in the old order
without the error, and the estimator's source is not on this machine, so the
cause inside the tool was not read further. ba01896 puts the delay cells
ahead of ``remove_fillers``.

e8 ran the step of ba01896 on the same copy of r20b's ECO database::

    ECO port clocks: group of 1 on u_ref_unpack/entry\[16\]$_DFF_P_ gets clkbuf_8 (0.001 ns off)
    ECO port clocks: group of 2 on u_output/pix_out_data\[11\]$_DFF_PN0_ gets clkbuf_16 (0.037 ns off)
    ECO port clocks: 2 groups changed; mean 3.874 ns, worst port register 0.384 ns from it, 0 over 0.5 ns (slow corner, derated)
    ECO last: net288 loses 70 diodes
    ECO last: net288, 1376 um from driver to loads, 3 buffers
    ECO last: 8 nets rerouted
    ECO last: antenna round 1, 2 diodes added
    ECO last: antenna round 2, 1 diodes added
    ECO last: antenna round 3, 0 diodes added
    ECO last after (changed nets estimated from placement, the rest extracted): setup 0.229 ns, hold 0.040 ns, 0 slew and 0 capacitance misses

The step took 12 minutes with its extraction, and the final stage 3 minutes.
This is the first full run in which the last ECO step measured the port
registers again and delayed the early ones (review R27). Sign-off then found
every port register within 0.368 ns of the mean.

Sign-off of e8
--------------

``signoff run signoff/tnr.toml --record -j 7`` on e8's final database took
18 minutes and ended in::

    figures: bench_latency_extra_cycles=14 bench_pixels_per_cycle=2 bench_line_pixels=2048 synth_cells=42753 die_area_um2=5.6693e+06 core_area_um2=5.4745e+06 cell_area_um2=4.6289e+05 wire_length_um=3.1112e+06 power_mw=100.3 period_ns=13.333 setup_slack_ns=0.22506 hold_slack_ns=0.040284 timed_endpoints=33232 exceptions=12 excepted_endpoints=4444 max_delays_ns=13.333 latency_spread_cycles=0
    SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's scripts ran beside it on the same database and all passed
(``make views``: 30 checks; ``make check-floorplan``; ``make clock-report``;
``make scan-shift``: 8 chains, 7,447 flops, 7,961 bits; ``make
compare-kits``: 18,432 pixel pairs and 18,432 write-back beats identical,
latency one line plus 14 cycles on both kits; ``make fourstate``; ``make
ihp-timing``). A release run compares its figures with ``runs/signoff.csv``
within 2%, and the row there was r16's (119.18 mW), so 1fc90c7 commits e8's
row, and the release run r22 starts from that commit.

The release runs
----------------

r21, the clean run at ba01896, started at 03:24 and wrote its GDS at 05:04
(1 h 40 min at 7 threads, beside r22 and the CI run). Its ``5_4_eco.odb``,
``5_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are byte
for byte e8's, so the copy that e8 started from gave the same layout as a
clean build. Its own sign-off step would have compared with r16's record,
so it was stopped while it wrote the views, the checkout was moved to 1fc90c7
(which differs in ``runs/signoff.csv`` alone, a file that the flow does not
read), and ``make NUM_CORES=7 signoff SIGNOFF_ARGS=--release`` ran in it from
05:06 to 05:32 (r21r). ``make final`` found nothing to do, and the views, the
project's scripts and the sign-off command ran::

    VIEWS-CHECK PASS 30 checks in build/tnr/views
    FLOORPLAN PASS all
    SCAN-SHIFT PASS 8 chains, 7447 flops, 7961 bits checked
    COMPARE-KITS PASS 18432 pixel pairs and 18432 write-back beats identical, latency one line plus 14 cycles on sky130 and 14 on IHP
    FOURSTATE PASS
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    9 passed, 0 failed

r22 is the release run: ``make NUM_CORES=7 signoff SIGNOFF_ARGS=--release``
in a clean checkout of 1fc90c7 with an empty ``build/``, from 03:59 to 06:05.
It took 23 min from synthesis through the tree, 7 min for global route and
its repair, 30 min for detailed routing, 24 min for the ECO stage, 12 min for
the last ECO step with its extraction, 3 min for the final stage and GDS, and
26 min for the views, the project's scripts and the sign-off command. Every
database from ``3_place.odb`` to ``6_final.odb``, and ``6_final.v`` and
``6_final.def``, is byte for byte e8's and r21's. Of the views, the netlist,
the LEF and the three Liberty models equal e8's, and the GDS differs from
e8's only in the dates of its BGNLIB and 458 BGNSTR records
(``scripts/gds_compare.py``). The sign-off figures equal e8's apart from the
bench's simulation time. The make ended in::

    VIEWS-CHECK PASS 30 checks in build/tnr/views
    FLOORPLAN PASS all
    SCAN-SHIFT PASS 8 chains, 7447 flops, 7961 bits checked
    COMPARE-KITS PASS 18432 pixel pairs and 18432 write-back beats identical, latency one line plus 14 cycles on sky130 and 14 on IHP
    FOURSTATE PASS
    == signoff run signoff/tnr.toml --release
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_latency_extra_cycles=14 bench_pixels_per_cycle=2 bench_line_pixels=2048 synth_cells=42753 die_area_um2=5.6693e+06 core_area_um2=5.4745e+06 cell_area_um2=4.6289e+05 wire_length_um=3.1112e+06 power_mw=100.3 period_ns=13.333 setup_slack_ns=0.22506 hold_slack_ns=0.040284 timed_endpoints=33232 exceptions=12 excepted_endpoints=4444 max_delays_ns=13.333 latency_spread_cycles=0
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    9 passed, 0 failed

So the release commit's ``make signoff`` with the release bars passes in
full from an empty ``build/``, with the power goal met. It is the run that
release 1.1 rests on.

``lock`` was not applicable in these clean checkouts, which hold no locked
originals to compare with. ``signoff lock`` in the project's own checkout
passes, with 0 of 44 locked files missing or changed and no pending row
(``tb/pending`` is empty since 308a0aa).


Before and after
----------------

Sign-off figures of r16 (release 1.0) and of r22 (release 1.1, equal to
e8's), on extracted parasitics. Power is at tt_025C_1v80 on the workload's activity.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r22
   * - verdict
     - SIGNOFF PASS, 29 passed with the release bars
     - SIGNOFF PASS, 29 passed with the release bars
   * - power (estimate)
     - 119.18 mW
     - 100.30 mW
   * - SRAM macros (estimate)
     - 73.52 mW
     - 73.52 mW
   * - clock network
     - 32.80 mW
     - 13.93 mW
   * - sequential
     - 7.51 mW
     - 7.51 mW
   * - combinational
     - 5.34 mW
     - 5.34 mW
   * - mean ``clk`` arrival at ss, tt, ff
     - 4.497, 2.517, 1.664 ns
     - 3.691, 2.053, 1.337 ns
   * - mean ``apb_pclk`` arrival at ss, tt, ff
     - 4.229, 2.424, 1.592 ns
     - 3.587, 2.045, 1.366 ns
   * - port registers, largest distance from the mean
     - 0.296 ns
     - 0.368 ns
   * - clock-pin slew at tt
     - 114.0 ps
     - 126.4 ps
   * - setup at ss, tt, ff (func)
     - +0.237, +2.612, +3.542 ns
     - +0.225, +2.766, +3.757 ns
   * - hold at ss, tt, ff (func)
     - +0.200, +0.066, +0.029 ns
     - +0.227, +0.102, +0.040 ns
   * - shift setup and hold, worst corner
     - +15.872 ns, +0.029 ns (ff)
     - +16.459 ns, +0.040 ns (ff)
   * - slew, capacitance, antennas, router markers, DRC, LVS
     - 0, 0, 0, 0, 0, passed
     - 0, 0, 0, 0, 0, passed
   * - placed cells, cell area
     - 61,563, 583,085 um2
     - 57,644, 462,885 um2
   * - utilization
     - 49.8%
     - 47.6%
   * - wire length, vias
     - 3.276 m, 453,237
     - 3.111 m, 402,782
   * - static IR drop (estimate)
     - 0.342% (6.16 mV)
     - 0.296% (5.33 mV)
   * - workload energy (estimate)
     - 39.45 uJ
     - 33.20 uJ

The tree draws 18.9 mW less and arrives 0.81 ns sooner at ss. The qualified
crossings that sign-off counts from the bridge's request fell from 8,898 to
3,098, because the register file's clock gates are no longer copied by
location. Every path through an SRAM rests on the typical-only SRAM models,
so the SRAM power, the IR drop and the slacks on those paths are estimates.

Census of the release database
-------------------------------

``make census CENSUS_STAGE=6_final`` on e8's final database with its
hand-off SPEF gives 14.43 mW for the clock network at tt_025C_1v80
(sign-off: 13.93 mW), against 33.4 mW on r16's::

    # Generated by scripts/clock_census.tcl from 6_final.odb, tnr_top_tt_025C_1v80.spef, tt_025C_1v80
    function                        cells         mW
    clock buffers above gates         452      9.083
    clock delay cells                  11      0.066
    clock gates                       833      5.203
    clock buffers below gates        1459      0.081
    hold delay cells                  162      0.094
    antenna diodes                   9566     -0.000

Of the 9.08 mW above the gates, 289 ``clkbuf_16`` draw 8.29 mW. The 1,459
buffers below gates sit behind the static gates, which are off in nearly
every cycle of the workload. At ss_100C_1v60 the census finds the slowest
register clock pin at 212.2 ps (``u_blend/s12_pair[21]$_DFF_P_``) and the
slowest clock-buffer input at 940.8 ps (``clkbuf_leaf_36_clk_regs/A``).

Worst paths
-----------

The worst setup path at ss_100C_1v60 in ``func`` (``timing/func/ss_100C_1v60/setup.rpt``
of e8's sign-off) is of the same class as r16's. It runs from the
``ref_tvalid`` input into the enable of a reference-unpacker clock gate. The
port budget counts from a port register of the register file, on the static
branch::

    Startpoint: ref_tvalid (input port clocked by clk)
    Endpoint: u_ref_unpack/g_entry[2].u_gate/u_icg_11
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
         1   11.2386    0.0738    0.0500    0.0500 ^ clk (in)
         4  345.1519    0.5276    0.5413    0.5913 ^ clk_root_buffer7494/X (sky130_fd_sc_hd__clkbuf_16)
         1   20.2706    0.0748    0.5804    1.1717 ^ static_branch/X (sky130_fd_sc_hd__clkbuf_16)
         4  233.3401    0.3651    0.4747    1.6464 ^ clkbuf_0_clk_static/X (sky130_fd_sc_hd__clkbuf_16)
         4  100.4576    0.1781    0.4816    2.1279 ^ clkbuf_2_2_0_clk_static/X (sky130_fd_sc_hd__clkbuf_16)
        10   83.2055    0.1525    0.3664    2.4943 ^ clkbuf_4_8__f_clk_static/X (sky130_fd_sc_hd__clkbuf_16)
         1   10.8549    0.1203    0.3754    2.8698 ^ u_regfile/g_channel[1].g_word[5].u_active_gate/u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_2)
        10  274.0995    0.4235    0.5409    3.4107 ^ static_root_119/X (sky130_fd_sc_hd__clkbuf_16)
         4   38.5841    0.1293    0.4635    3.8742 ^ static_clkbuf_119_3/X (sky130_fd_sc_hd__clkbuf_8)
                        0.1293    0.0013    3.8755 ^ u_regfile/g_channel[1].g_word[5].active[13]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  7.3000   11.1755 ^ input external delay
         1    5.3770    0.0514    0.0275   11.2030 ^ ref_tvalid (in)
         1  155.8903    0.6652    0.5837   11.7866 ^ input287/X (sky130_fd_sc_hd__buf_4)
         6   37.1067    0.3819    0.7416   12.5283 v u_ref_unpack/_1649_/Y (sky130_fd_sc_hd__nand2_2)
         3   38.5450    0.6896    0.7229   13.2512 ^ u_ref_unpack/_3282_/Y (sky130_fd_sc_hd__nor3_4)
         1   47.6257    0.1668    0.4991   13.7503 ^ load_slew7462/X (sky130_fd_sc_hd__buf_6)
         1   85.9809    0.2769    0.3953   14.1456 ^ wire7461/X (sky130_fd_sc_hd__buf_6)
         1   86.0665    0.2256    0.4039   14.5495 ^ wire7460/X (sky130_fd_sc_hd__buf_8)
         1   65.5012    0.1758    0.3633   14.9129 ^ wire7459/X (sky130_fd_sc_hd__buf_8)
         4   72.9614    0.1958    0.3274   15.2403 ^ wire7458/X (sky130_fd_sc_hd__buf_8)
                        0.2014    0.0274   15.2677 ^ u_ref_unpack/g_entry[2].u_gate/u_icg_11/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                           15.2677   data arrival time

                                 13.3330   13.3330   clock clk (rise edge)
         1   11.2386    0.0738    0.0452   13.3782 ^ clk (in)
         4  345.1519    0.5276    0.4897   13.8680 ^ clk_root_buffer7494/X (sky130_fd_sc_hd__clkbuf_16)
         2  193.1898    0.3075    0.6794   14.5474 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
         3  129.5013    0.2198    0.4334   14.9808 ^ clkbuf_1_1_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
         4  142.3154    0.2371    0.4170   15.3978 ^ clkbuf_2_3_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
        10  180.7731    0.2914    0.4552   15.8530 ^ clkbuf_4_15_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
         6   40.4124    0.0962    0.3398   16.1928 ^ clkbuf_leaf_89_clk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0962    0.0014   16.1942 ^ u_ref_unpack/g_entry[2].u_gate/u_icg_11/CLK (sky130_fd_sc_hd__sdlclkp_4)
                                 -0.4000   15.7942   clock uncertainty
                                  0.0000   15.7942   clock reconvergence pessimism
                                 -0.3014   15.4928   library setup time
                                           15.4928   data required time
    -------------------------------------------------------------------------------------
                                           15.4928   data required time
                                          -15.2677   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2251   slack (MET)

The worst hold path is at ff_n40C_1v95 and the same in ``func`` and ``shift``
(``timing/func/ff_n40C_1v95/hold.rpt``). It is a scan hop from the line delay
into the reference unpacker. The capturing flip-flop sits behind one of the
ECO's port-register delay pairs, so its clock arrives 0.29 ns after the
launching one's::

    Startpoint: u_line_delay/g_bank[2].first_q[26]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_ref_unpack/entry[225]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
         1   10.9309    0.0314    0.0185    0.0185 ^ clk (in)
         4  295.9004    0.2342    0.1943    0.2128 ^ clk_root_buffer7494/X (sky130_fd_sc_hd__clkbuf_16)
                                           ...
         5   37.4929    0.0447    0.1261    1.0690 ^ clkbuf_leaf_85_clk/X (sky130_fd_sc_hd__clkbuf_16)
         1    3.4768    0.0361    0.0768    1.1458 ^ u_line_delay/g_bank[2].u_first_gate/u_icg_1/GCLK (sky130_fd_sc_hd__sdlclkp_1)
                        0.0361    0.0001    1.1459 ^ u_line_delay/g_bank[2].first_q[26]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2   10.3885    0.0796    0.2123    1.3582 ^ u_line_delay/g_bank[2].first_q[26]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0796    0.0005    1.3587 ^ u_ref_unpack/entry[225]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                            1.3587   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
         1   10.9309    0.0314    0.0205    0.0205 ^ clk (in)
         4  295.9004    0.2342    0.2147    0.2352 ^ clk_root_buffer7494/X (sky130_fd_sc_hd__clkbuf_16)
                                           ...
         5   31.6682    0.0408    0.1338    1.1760 ^ clkbuf_leaf_84_clk/X (sky130_fd_sc_hd__clkbuf_16)
         1    5.4863    0.0328    0.0964    1.2724 ^ u_ref_unpack/g_entry[0].u_gate/u_icg_13/GCLK (sky130_fd_sc_hd__sdlclkp_2)
         1    5.3164    0.0296    0.0703    1.3427 ^ u_ref_unpack/eco_port_clock_17_08945/X (sky130_fd_sc_hd__clkbuf_2)
         4   18.6853    0.0360    0.0905    1.4332 ^ u_ref_unpack/eco_port_clock_17_18944/X (sky130_fd_sc_hd__clkbuf_8)
                        0.0360    0.0007    1.4339 ^ u_ref_unpack/entry[225]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  0.0500    1.4839   clock uncertainty
                                 -0.0992    1.3846   clock reconvergence pessimism
                                 -0.0662    1.3184   library hold time
                                            1.3184   data required time
    -------------------------------------------------------------------------------------
                                            1.3184   data required time
                                           -1.3587   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0403   slack (MET)

Weaknesses read in e8's reports
-------------------------------

- The upper nets of the ungated branch (the tree builder's ``clk_regs``) are
  slow at ss. ``clkbuf_2_3_0_clk_regs`` drives 622 fF with 0.931 ns of slew
  at ss_100C_1v60, which is within the 1.5 ns design limit but far above
  the 150 ps that the clock pins get at tt. Its leaf restores the edge
  (0.082 ns at ``clkbuf_leaf_34_clk_regs``).
- The port registers' spread grew from 0.296 to 0.368 ns, within the
  0.5 ns limit. The furthest is a late one
  (``u_regfile/g_channel[0].g_word[8].shadow[7]``), which the last ECO
  step only reports.
- The reset removal checks kept less margin: +0.264 ns at ss and +0.071 ns
  at ff, against +1.157 and +0.397 ns in r16.

Layout
------

``r22_route.png`` is the routed layout of release 1.1 (``make layout-image
IMAGE_STAGE=6_final`` on e8's final database, which r22 wrote again byte for
byte).

.. image:: r22_route.png
   :width: 600
