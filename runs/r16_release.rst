r16: the release run of release 1.0
====================================

r16 is ``make NUM_CORES=14 signoff SIGNOFF_ARGS="--record --release"`` in a
fresh clone of commit 72765f7 with an empty ``build/``, from 03:31 to 08:49
UTC on 2026-12-27, followed by the sign-off command on its final database from
08:54 to 09:23. Its flow is that of the trials e4 and e5
(``r15_closure.rst``) with ``buf_12`` repeaters in the last ECO step
(7598ead); the later commits up to 72765f7 change records and documents
only. It is the closing run of the closure and the run that release 1.0 rests
on.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis through the clock tree
     - 32 min
     - ``3_place.odb`` and ``4_cts.odb`` byte for byte r14's
   * - global route and its repair
     - 8 min
     - ``5_1_grt.odb`` differs from r14's in bytes and writes the same ``route.guide``
   * - detailed routing and fill
     - 1 h 13 min
     - ``5_2_route.odb`` and ``5_3_fillcell.odb`` byte for byte r14's
   * - ECO stage
     - 2 h 56 min
     - the same lines and violation counts as r14's in every iteration; ``5_4_eco.odb`` byte for byte r14's, the database of trial e5
   * - last ECO step (with its extraction)
     - 11 min
     - two runs, as in e5 (below); ``5_route.odb`` byte for byte e5's
   * - final stage and GDS
     - 4 min
     - ``6_final.odb`` and ``6_final.v`` byte for byte e5's
   * - views and project scripts
     - 13 min
     - every view written and read back, and the project's scripts passed;
       then the sign-off step refused its options (below)
   * - sign-off command with the release bars (started by hand, the record run beside it)
     - 29 min
     - SIGNOFF PASS

r16 wrote the same databases as r14 through detailed routing and the same ECO
output (the database that trial e5 started from), and from there the same
databases as e5. The flow thus gives the same layout at 8 threads (r14, e5) and
at 14. More threads did not make it faster: detailed routing took 73 minutes,
as in r14, and the ECO stage 2 h 56 min against r14's 2 h 26 min, with the CI
run on 72765f7 beside it for 24 minutes at the lowest priority.

The last ECO step
-----------------

The step printed::

    ECO last before: setup 0.236 ns, hold 0.029 ns, 73 slew and 1 capacitance misses
    ECO last: 1 antenna nets, 1 nets over slew or capacitance; buffered: net288; diodes added: net5668
    ECO last: net288 loses 71 diodes
    ECO last: net5668 gets eco_last_diode_1 (sky130_fd_sc_hd__diode_2) beside u_motion/g_component\[2\].g_chroma.u_sigma_lut/_4691_/C1
    ECO last: net288, 1376 um from driver to loads, 3 buffers
    ECO last: 4 nets rerouted
    ECO last: the router stopped on u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B (DRT-1231); its net net5241 gets a new route in the next run
    
    ECO last before: setup 0.236 ns, hold 0.029 ns, 73 slew and 1 capacitance misses
    ECO last: 1 antenna nets, 1 nets over slew or capacitance; buffered: net288; diodes added: net5668
    ECO last: net288 loses 71 diodes
    ECO last: net5668 gets eco_last_diode_1 (sky130_fd_sc_hd__diode_2) beside u_motion/g_component\[2\].g_chroma.u_sigma_lut/_4691_/C1
    ECO last: net288, 1376 um from driver to loads, 3 buffers
    ECO last: nets rerouted after DRT-1231 in an earlier run: net5241
    ECO last: 5 nets rerouted
    ECO last: antenna round 1, 0 diodes added
    ECO last: 0 antenna nets left: 
    ECO last: net288 carries 0 diodes
    ECO last: net5668 carries 7 diodes
    ECO last: eco_last_net_1 carries 0 diodes
    ECO last: eco_last_net_2 carries 0 diodes
    ECO last: eco_last_net_3 carries 0 diodes
    ECO last after (changed nets estimated from placement, the rest extracted): setup 0.234 ns, hold 0.029 ns, 0 slew and 0 capacitance misses

Sign-off
--------

The sign-off step of ``make signoff`` stopped at once, since the command
refuses to record and apply the release bars in one run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
    FAILED: signoff run
    8 passed, 1 failed

We then ran ``signoff run signoff/tnr.toml --release`` on the same database in
the same folder, which ended in::

    figures: bench_latency_extra_cycles=14 bench_pixels_per_cycle=2 bench_line_pixels=2048 synth_cells=42753 die_area_um2=5.6693e+06 core_area_um2=5.4745e+06 cell_area_um2=5.8309e+05 wire_length_um=3.2757e+06 power_mw=119.18 period_ns=13.333 setup_slack_ns=0.23657 hold_slack_ns=0.028811 timed_endpoints=34580 exceptions=12 excepted_endpoints=5604 max_delays_ns=13.333 latency_spread_cycles=0
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and beside it ``signoff run signoff/tnr.toml --record --out
build/signoff/tnr_record``, which wrote r16's row of ``runs/signoff.csv`` and
ended in::

    SIGNOFF PASS tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own scripts ran in the ``make signoff`` and all passed: ``make
views`` (30 checks passed), ``make check-floorplan``, ``make clock-report``,
``make scan-shift`` (8 chains, 7447 flops, 7961 bits checked), ``make
compare-kits`` (18432 pixel pairs and 18432 write-back beats identical, latency
one line plus 14 cycles on sky130 and 14 on IHP), ``make fourstate`` and ``make
ihp-timing``.

A second ``make signoff`` in the same checkout
----------------------------------------------

Since the first ``make signoff`` of r16 ended with its own sign-off step
refused, ``make NUM_CORES=14 signoff SIGNOFF_ARGS=--release`` ran again in the
same checkout of 72765f7 from 13:14 to 14:04 UTC on 2026-12-27, beside the
rebuild r17 (``r17_rebuild.rst``) at the lowest priority. The checkout held
72765f7 as cloned, with the record row of r16 in ``runs/signoff.csv``, which
is what later commits hold. ``make final`` found nothing to do, so the
databases are r16's; the views, the project's scripts and the sign-off command
ran again. It printed, among its step lines::

    VIEWS-CHECK PASS 30 checks in build/tnr/views
    FLOORPLAN PASS all
    SCAN-SHIFT PASS 8 chains, 7447 flops, 7961 bits checked
    COMPARE-KITS PASS 18432 pixel pairs and 18432 write-back beats identical, latency one line plus 14 cycles on sky130 and 14 on IHP
    FOURSTATE PASS
    == signoff run signoff/tnr.toml --release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    9 passed, 0 failed

The sign-off figures are those of the first run's by-hand release run, apart
from the bench's simulation time (3.852 s against 3.769 s). The views are
byte for byte the same, the SPEF files apart from their ``*DATE`` line. So
the release commit's ``make signoff`` with the release bars passes in full on
its own database.

Classes from the first full pass to the release
-----------------------------------------------

Each class of sign-off miss of r7 (``r7_first_pass.rst``, after its ECO), the
last clean run before the step, r14 (``r14_closure.rst``), and r16. Figures
are sign-off's, on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - class
     - r7
     - r14
     - r16
   * - verdict
     - SIGNOFF OPEN, 25 passing; open ``antenna``, ``slack``, ``clocks``, ``electrical``
     - SIGNOFF FAIL, 24 passing; failed ``antenna``, open ``electrical``
     - SIGNOFF PASS, 29 passing; not applicable: lock, frozen, rebuilt, levels, faults
   * - setup at ss_100C_1v60
     - -2.215 ns, 101 endpoints
     - +0.237 ns
     - +0.237 ns
   * - setup at tt and ff
     - +1.675 and +3.296 ns
     - +2.612 and +3.542 ns
     - +2.612 and +3.542 ns
   * - func hold, worst corner
     - -0.061 ns (tt), 1 endpoint
     - +0.029 ns (ff)
     - +0.029 ns (ff)
   * - shift hold, worst corner
     - -3.123 ns (ss), 2,083 endpoints
     - +0.029 ns (ff)
     - +0.029 ns (ff)
   * - clock-pin slew at tt_025C_1v80
     - 1,543.8 ps, 928 pins over 150 ps
     - 114.0 ps
     - 114.0 ps
   * - port registers, largest distance from the mean
     - 1.170 ns (ss)
     - 0.296 ns
     - 0.296 ns
   * - slew pins over the limit at ss
     - 675
     - 73, all on one net
     - 0
   * - capacitance misses at ss
     - 30
     - 1
     - 0
   * - antenna nets
     - 18
     - 1
     - 0
   * - router markers, DRC, LVS
     - 0, 0, passed
     - 0, 0, passed
     - 0, 0, passed
   * - cells (logic / placed), utilization
     - not comparable (r7 RTL)
     - 40,892 / 61,630, 49.8%
     - 40,892 / 61,563, 49.8%
   * - wire length
     - not recorded
     - 3.276 m
     - 3.276 m
   * - power at tt (estimate)
     - 103.0 mW
     - 119.2 mW
     - 119.2 mW
   * - static IR drop
     - 0.42% (7.5 mV)
     - 0.342% (6.16 mV)
     - 0.342% (6.16 mV)

Every path through an SRAM rests on the typical-only SRAM models, so the
setup and hold figures there, the SRAM power and the IR drop are estimates.

Worst paths
-----------

The worst setup path at ss_100C_1v60 in ``func`` (sign-off's
``timing/func/ss_100C_1v60/setup.rpt``; each clock path is cut between the root
buffer and its last two buffers). It runs from the ``ref_tvalid`` input into
the enable of a clock gate of the reference unpacker. The port's 7.3 ns budget
counts from the clock pin of a port register (``entry[53]``, 4.72 ns into the
tree), and the enable net crosses to the gate through three ``buf_16``
repeaters::

    Startpoint: ref_tvalid (input port clocked by clk)
    Endpoint: u_ref_unpack/g_entry[1].u_gate/u_icg_6
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   11.2386    0.0738    0.0500    0.0500 ^ clk (in)
         4  280.1169    0.4349    0.4938    0.5438 ^ clk_root_buffer7639/X (sky130_fd_sc_hd__clkbuf_16)
                                           ...
         2   10.8668    0.0560    0.2266    4.4025 ^ clkbuf_1_0__f_u_ref_unpack/g_entry[3].gclk_6/X (sky130_fd_sc_hd__clkbuf_16)
         6   28.4594    0.1544    0.3185    4.7210 ^ u_ref_unpack/eco_port_clock_6_09305/X (sky130_fd_sc_hd__clkbuf_4)
                        0.1544    0.0013    4.7223 ^ u_ref_unpack/entry[53]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                  7.3000   12.0223 ^ input external delay
         1    7.7488    0.0609    0.0375   12.0598 ^ ref_tvalid (in)
         1  164.2777    0.4892    0.4283   12.4881 ^ input287/X (sky130_fd_sc_hd__buf_6)
         6   39.6081    0.2476    0.5832   13.0712 v u_ref_unpack/_1649_/Y (sky130_fd_sc_hd__nand2_4)
         2    7.3153    0.1257    0.2074   13.2787 ^ u_ref_unpack/_1946_/Y (sky130_fd_sc_hd__inv_1)
         3   25.8155    0.4361    0.4087   13.6874 v u_ref_unpack/_1978_/Y (sky130_fd_sc_hd__nand2_1)
         1    7.2668    0.1728    0.2939   13.9813 ^ u_ref_unpack/_3281_/Y (sky130_fd_sc_hd__nor2_4)
         6  109.0512    0.2822    0.3793   14.3606 ^ wire7590/X (sky130_fd_sc_hd__buf_8)
         1  112.1690    0.1926    0.3860   14.7466 ^ max_cap7589/X (sky130_fd_sc_hd__buf_16)
         1  170.4868    0.2793    0.3906   15.1372 ^ wire7588/X (sky130_fd_sc_hd__buf_16)
         2   91.7313    0.1602    0.4127   15.5499 ^ wire7587/X (sky130_fd_sc_hd__buf_16)
                        0.1796    0.0445   15.5944 ^ u_ref_unpack/g_entry[1].u_gate/u_icg_6/GATE (sky130_fd_sc_hd__sdlclkp_1)
                                           15.5944   data arrival time
    
                                 13.3330   13.3330   clock clk (rise edge)
                                  0.0000   13.3330   clock source latency
         1   11.2386    0.0738    0.0452   13.3782 ^ clk (in)
         4  280.1169    0.4349    0.4468   13.8250 ^ clk_root_buffer7639/X (sky130_fd_sc_hd__clkbuf_16)
                                           ...
         5  130.2611    0.2186    0.4014   16.1784 ^ delaybuf_9_clk/X (sky130_fd_sc_hd__clkbuf_16)
         5   29.2386    0.0794    0.2936   16.4721 ^ clkbuf_leaf_177_clk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0794    0.0013   16.4734 ^ u_ref_unpack/g_entry[1].u_gate/u_icg_6/CLK (sky130_fd_sc_hd__sdlclkp_1)
                                 -0.4000   16.0734   clock uncertainty
                                  0.0000   16.0734   clock reconvergence pessimism
                                 -0.2424   15.8310   library setup time
                                           15.8310   data required time
    -------------------------------------------------------------------------------------
                                           15.8310   data required time
                                          -15.5944   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2366   slack (MET)

The worst hold path, at ff_n40C_1v95 in ``func`` (the same path is the worst in
``shift``), from ``timing/func/ff_n40C_1v95/hold.rpt``. It is a hop of a scan
chain inside the motion mask, from one flip-flop's output into the next one's
scan input, which is timed in ``func`` as well; the capturing flip-flop's clock
arrives 0.39 ns after the launching one's::

    Startpoint: u_mask/g_assembly[2].levels_q[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_mask/g_assembly[3].levels_q[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   10.9309    0.0314    0.0185    0.0185 ^ clk (in)
         4  236.7495    0.1909    0.1752    0.1937 ^ clk_root_buffer7639/X (sky130_fd_sc_hd__clkbuf_16)
                                           ...
         2   21.8717    0.0332    0.0988    1.3018 ^ clkbuf_0_u_mask/g_assembly[2].assembly_clk/X (sky130_fd_sc_hd__clkbuf_16)
         4   14.4546    0.0275    0.0778    1.3796 ^ clkbuf_1_1__f_u_mask/g_assembly[2].assembly_clk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0275    0.0004    1.3800 ^ u_mask/g_assembly[2].levels_q[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         3   50.2594    0.0844    0.2404    1.6203 v u_mask/g_assembly[2].levels_q[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
                        0.0844    0.0014    1.6218 v u_mask/g_assembly[3].levels_q[1]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_4)
                                            1.6218   data arrival time
    
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   10.9309    0.0314    0.0205    0.0205 ^ clk (in)
         4  236.7495    0.1909    0.1936    0.2141 ^ clk_root_buffer7639/X (sky130_fd_sc_hd__clkbuf_16)
                                           ...
         2   31.1000    0.0392    0.1106    1.6727 ^ clkbuf_0_u_mask/g_assembly[3].assembly_clk/X (sky130_fd_sc_hd__clkbuf_16)
         4   29.0896    0.0375    0.0986    1.7712 ^ clkbuf_1_1__f_u_mask/g_assembly[3].assembly_clk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0375    0.0006    1.7719 ^ u_mask/g_assembly[3].levels_q[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
                                  0.0500    1.8219   clock uncertainty
                                 -0.0981    1.7237   clock reconvergence pessimism
                                 -0.1308    1.5929   library hold time
                                            1.5929   data required time
    -------------------------------------------------------------------------------------
                                            1.5929   data required time
                                           -1.6218   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0288   slack (MET)

Layout
------

``r16_route.png`` is the routed layout of r16 (``make layout-image`` on its
final database).
