Closure pass r9
===============

r9 takes up the two causes that r8 left open: nets that the global router
took round the congested corner of the north-east bank, which the ECO then had
to buffer and reroute in bulk, and port registers up to 1.0 ns from the mean
clock arrival. Its trials ran on copies of the r8 and r9 databases at 3 to 8
threads; the run itself is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout at 8 threads.

Cause: detours at global route
------------------------------

In r8 setup fell from +0.04 ns after the tree (placement parasitics) to
-4.04 ns at global route. We compared the global route's guides of every
signal net on ``5_1_grt.odb`` of r8 with the half-perimeter of its pins.
49 nets with one or two loads had guides more than 2.5 times their
half-perimeter and longer than 400 um. The worst net of the r8 sign-off, the
lookup gate ``_4519_`` of ``u_sigma_lut`` of component 2 driving one
``nand3_1`` 229 um away, had 2,284 um of guides (1,323 um on met1, 844 um on
met2) and 0.40 pF in the slow SPEF. The detoured nets lie between x = 1,600
and 2,000 um and y = 600 and 1,300 um. The global router's congestion report
at its tenth iteration (trial g2d, r8 tree) puts 137 of the 232 overflow
units in the 100 um square at x = 1,900, y = 1,200 um, the port-0 corner of
the north-east line bank (``LINE1``, lower left corner at 1920.76,
1248.70 um); 79 of the report's entries there are routing cells that the bank
covers in part and that have no capacity. The bank's control and address pins on its west edge, its data
pins on its bottom edge and the dense cluster of the register file and the
sigma lookups meet there.

Placement repair cannot see such detours. The fix is a repair on the global
route's own parasitics before detailed routing (``flow/grt_repair.tcl``,
review R20).

Trials of the repair at global route
------------------------------------

All from the r8 tree (``4_cts.odb`` of r8), with the stage ``do-5_1_grt``:

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - result
   * - g1
     - repair_design inside an open incremental route, on global-route
       parasitics
     - stopped: ``[ERROR EST-0104] inconsistent parasitics state``
   * - g1b
     - the stock order (repair, then the incremental route around
       legalization)
     - stopped at the first ``repair_design`` with EST-0104
   * - g1c
     - the route taken again in full inside the hook before repair
     - EST-0104 again, so the full route is not the cause
   * - g1d
     - the stock antenna round after global route switched off
       (``SKIP_ANTENNA_REPAIR = 1``)
     - repair_design ran: the antenna round had left the estimator and the
       router out of step. It then stopped inside its own legalization:
       ``[ERROR DPL-0036]`` on three wire buffers of ``u_sigma_lut``
   * - probe est2
     - a wider legalization search set before ``repair_design``
     - ``[ERROR GRT-0029] Pin .../wire8554/X does not have geometries below
       the max routing layer (met4)``
   * - g2b, g2c
     - the global route's estimate written as SPEF and read back, with and
       without an open incremental route
     - DPL-0036 on the same three wire buffers, inside ``repair_design``
   * - g3
     - as g2, with the estimator's source set to ``detailed_routing``
     - DPL-0036 again
   * - g2d
     - as g2, with the estimator's source set to placement; legalization
       afterwards, the route taken again in full
     - ran through; see below

g2d, with the project's own report before and after the repair::

    GRT repair before: setup -5.358 ns, hold -0.702 ns, TNS -53.4 ns, 2880 slew and 140 capacitance misses
    [INFO RSZ-0039] Resized 115 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 150 nets.
    [INFO RSZ-0032] Inserted 99 hold buffers.
    GRT repair: 3 cells moved off the SRAMs before legalization
    GRT repair after repair: setup -3.341 ns, hold 0.008 ns, TNS -35.7 ns, 2663 slew and 65 capacitance misses

The repair closes hold and halves the capacitance misses, but it recovers
only 2 ns of setup and few slew misses. The resizer estimates each net that
it changes from placement, where the detour does not show, so it stops early.
The rest is left to the ECO on the routed database. This is the flow of r9.

Cause: port-register skew
-------------------------

Sign-off of r8n measured 443 port registers of ``clk``, 40 of them more than
0.5 ns from the mean arrival at ss_100C_1v60, the worst the unpacker FIFO
entries behind one gate at -1.013 ns. The project's own reading of the same
database (registers reached from a functional port through logic only, and
registers that reach one) found 29 registers early by up to 1.06 ns, all on
the four leaves of one gate of ``u_ref_unpack``, and 16 late by up to
0.57 ns on four leaves of the ungated branch.

``flow/clock_ports.tcl`` (review R21) runs after the tree. Each group of port
registers on one clock net further than 0.25 ns from the mean ``clk`` arrival
at the slow corner is moved towards it. Trials on the r8 placement (p1 to
p3) and on the r9 placement (p4 to p6), 3 and 4 threads, placement
parasitics at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - method
     - groups moved
     - worst port register from the mean
   * - p1
     - r8
     - late: copy of the leaf driver fed from its own input; early: delay
       cell
     - 4 early (29), 16 late (104)
     - 0.611 ns
   * - p2, p3
     - r8
     - late groups first, the copy fed up to four nets higher through plain
       buffers; then early groups
     - as p1
     - 1.046 ns: a group fed from two levels up came out early, and the
       smallest delay cell overshot
   * - p4, p5
     - r9
     - the walk also passes one clock gate (a copy of the gate, with its
       enable and test enable, fed from above it); all groups try their
       k-th candidate in one round
     - 15 early (110), 16 late (88)
     - 0.516 ns: an early group of ``u_raster`` got a ``clkbuf_1`` that
       overshot to +0.516 ns
   * - p6
     - r9
     - a group keeps its net when no cell brings its furthest register
       nearer; ``clkbuf_2`` to ``clkbuf_16`` among the delay cells; the
       error is the group's furthest register, not its mean
     - 15 early (110), 16 late (88)
     - 0.270 ns; setup +0.33 ns and hold +0.05 ns after the tree's repair
   * - p7
     - r9
     - p6 with the reset synchronizers counted, a slew bound of 0.19 ns at ss
       on every move, the test-enable nets repaired and a trim cell at
       ``apb_pclk`` (cd5f661)
     - 13 early (94), 14 late (81)
     - 0.273 ns; the early groups took ``clkbuf_4`` and ``clkbuf_8``; the
       ``apb_pclk`` mean 0.07 ns from ``clk``'s
   * - p8
     - r9
     - p7 with at most two copies per feed net
     - 13 early (94), 14 late (81); 6 copies kept, 8 late groups none
     - 1.860 ns: the six copies on three high nets of the ungated branch
       slowed the whole branch; not kept
   * - p9
     - r9
     - p7, with the tree builder's delay chain ahead of the ungated branch
       shortened first (two of six buffers removed)
     - 12 early (87), 2 late (10); no copy kept
     - 0.255 ns; setup +0.08 ns, hold +0.05 ns after the tree's repair

p6 is the flow of r9. Its tree stage in r9 gave the same lines as p6::

    Port clocks: 428 clk port registers, mean 4.885 ns, 15 early groups (110), 16 late groups (88)
    Port clocks: earliest -0.251 ns u_ref_unpack/entry\[189\]$_DFF_P_ on clknet_2_1__leaf_u_ref_unpack\/g_entry\[0\].gclk
    Port clocks: latest +0.270 ns u_ref_unpack/entry\[112\]$_DFF_P_ on u_ref_unpack/g_entry\[2\].gclk_5
    Port clocks: 14 delay cells, 16 driver copies; worst port register 0.270 ns from the mean 4.886 ns at the slow corner

The run r9
----------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout at 8
threads. The checkout was brought forward by ``git pull`` between stages,
while the flow's fixes above were made; each stage ran with files whose
content for that stage equals that of c6abe81:

.. list-table::
   :header-rows: 1

   * - stage
     - commit at the time
     - time
     - result
   * - synthesis, floorplan, placement
     - af5cca5
     - 12 min (placement 11 min)
     - the port-buffer hook skips the 11 unread inputs
   * - clock tree and repair
     - fb48399
     - 7 min 28 s
     - one ``clkdlybuf4s50_1`` at ``apb_pclk`` (mean 4.092 against 4.885 ns
       for ``clk``); port registers as p6; setup +0.33 ns, hold +0.05 ns
       (placement parasitics)
   * - global route and repair
     - 780ed9b
     - 12 min 18 s
     - 0 overflow (22.57% of the resources used); repair on the route's
       estimate: setup -5.208 to -1.043 ns, hold -0.467 to -0.068 ns, TNS
       -110.2 to -24.3 ns, capacitance misses 152 to 70; 5,545, 2,445 and
       more diodes in five antenna rounds
   * - detailed route
     - 780ed9b
     - 40 min 29 s
     - 0 violations, 0 antenna nets after two further antenna rounds (7
       nets, then 0)
   * - ECO
     - c6abe81
     - stopped after 1 h 37 min
     - before: setup -2.859 ns, hold +0.017 ns, 5,204 slew and 130
       capacitance misses (extracted, kit's maximum RC); repair to -0.573 ns
       of setup; 434 nets rerouted; the reroute stood at one met4 short from
       its 27th iteration to its 53rd, and was stopped there

The ECO's repair, from its log::

    ECO before: setup -2.859 ns, hold 0.017 ns, 5204 slew and 130 capacitance misses
    [INFO RSZ-0034] Found 176 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 178 nets.
        final |       0 |      33 |        6 |      6 |     6 |    +0.0% |   -0.573 |     -154.2 |       -0.6 |      2 | u_ref_unpack/g_entry\[3\].u_gate/u_icg_6/GATE
    [INFO RSZ-0032] Inserted 33 hold buffers.
    ECO: 434 nets rerouted

The repair_design of the ECO found 176 slew violations against the 5,204
misses that its own count gives before it: the test-enable nets under case
analysis are not repaired (see r9n below). The reroute's violations by
iteration: 25,660, 13,487, 12,373, 4,343, 1,752, 1,019, 667, 552, 306, 304,
249, 162, 139, 83, 70, 70, 10 (16th), 5 (18th), 2 (21st), then one met4 short
from the 27th to the 52nd iteration::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 53rd stubborn tiles iteration.
    Viol/Layer        met4
    Short                1

The reroute was stopped there, at 03:01, to free the cores for r10; no
figure of this document comes from the database after the ECO. As in r8, a
few stubborn tiles hold the detailed router for tens of iterations; the
location of the short was not read.

The global route of r9 cost 2.0 ns less setup than r8's before repair
(-5.208 against -4.04 ns was read with different hooks; the routed database
before the ECO is the fair comparison: -2.859 ns in r9 against -6.383 ns in
r8). The ECO had half as many nets to reroute as in r8 (434 against 868).

r9n
---

The routed database of r9 before the ECO (``5_3_fillcell.odb`` copied as
``5_route.odb``) went through fill, GDS, views, the project's own scripts
and ``signoff run signoff/tnr.toml --record`` in a copy of the r9 checkout,
at 6 threads after routing, while the ECO of r9 ran::

    SIGNOFF FAIL tnr (not signed off): 22 passed; failed: power, ir, parasitics; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``power``, ``ir`` and ``parasitics`` fail only on their pending rows, which
sign-off asks to remove because nothing fails under them: the port-buffer fix
closed all three. The rows are gone.

.. list-table::
   :header-rows: 1

   * - check
     - r8n
     - r9n
   * - setup, ss_100C_1v60
     - -6.398 ns, 90 endpoints
     - -2.874 ns, 105 endpoints, TNS -88.4 ns
   * - setup, tt and ff
     - +2.087, +3.311 ns
     - +1.502, +2.908 ns
   * - hold, func (ss, tt, ff)
     - -1.109, -0.765, -0.514 ns
     - +0.261, +0.070, +0.017 ns
   * - hold, shift (ss, tt, ff)
     - -1.322 ns at ss, 314 endpoints
     - -2.309, -1.323, -0.877 ns; 511 endpoints at ss
   * - clock-pin slew at tt
     - 121.3 ps, none over
     - 441.8 ps, 87 of 7,448 pins over 150 ps
   * - port-register skew, ss / tt / ff
     - 1.013 / 0.550 / 0.363 ns
     - 1.196 / 0.633 / 0.376 ns; 2 of 443 registers over 0.5 ns at ss (40
       in r8n)
   * - slew misses at ss
     - 5,641
     - 5,212 (2,784 on SCE pins of gate copies)
   * - parasitics, power, static IR
     - failed (unrouted port nets)
     - pass: 120.1 mW at tt on the workload, 0.346% (VDD) and 0.345% (VSS)
   * - DRC, LVS, router, antennas
     - 0, pass, 0, 0
     - 0, pass, 0, 0
   * - placed cells, utilization
     - 63,484, 49.9%
     - 62,961, 49.9%

Failing endpoints of r9n by class (sign-off's ``sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode, check
     - from
     - to
     - endpoints
     - worst slack (ns)
   * - func, setup at ss
     - ``u_ref_unpack``
     - ``u_motion`` (sigma lookups)
     - 20
     - -2.874
   * - func, setup at ss
     - ``u_ref_unpack``
     - ``u_ref_unpack``
     - 80
     - -2.423
   * - func, setup at ss
     - ``ref_tvalid``
     - ``u_ref_unpack``
     - 3
     - -1.265
   * - func, setup at ss
     - ``ref_tvalid``
     - ``port_clock_copy_2`` (a gate copy of the port-register step)
     - 1
     - -0.675
   * - func, setup at ss
     - ``scan_in[0]``
     - ``u_apb_bridge``
     - 1
     - -0.018
   * - shift, hold at ss
     - ``u_apb_bridge``
     - ``u_regfile``
     - 511
     - -2.309

The worst setup path, a reference bit into a sigma lookup (excerpt)::

    20  690.4459  1.3134  1.7824   6.3611 v u_ref_unpack/s1_ref[36]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
     3  153.4026  0.3676  2.6028   8.9639 v place5608/X (sky130_fd_sc_hd__buf_4)
    41  546.1180  1.2190  0.7273   9.6912 ^ u_motion/g_component[3].g_chroma.u_sigma_lut/_4227_/Y (sky130_fd_sc_hd__inv_8)
    16  475.7403  3.6044  2.4437  18.2726 ^ u_motion/g_component[3].g_chroma.u_sigma_lut/place4120/X (sky130_fd_sc_hd__buf_2)
                  3.8737  0.7994  19.0720 ^ u_motion/g_component[3].g_chroma.u_sigma_lut/s2_word[30]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                 -2.8738   slack (VIOLATED)

The worst shift hold path, the APB request into its synchronizer, whose
capture clock runs through a branch net of the ungated tree that the
port-register step had loaded with twelve driver copies::

    18  699.2673  1.0520  0.9764   4.1672 ^ clkbuf_1_1_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
    10  672.0378  1.0120  1.2596   5.4268 ^ clkbuf_2_3_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     3   23.6182  0.0925  0.8780   6.3048 ^ clkbuf_leaf_21_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                  0.0925  0.0005   6.3053 ^ u_regfile/u_req_sync/stage1_q$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 -2.3086   slack (VIOLATED)

What r9n taught, and what went into the tree stage afterwards (cd5f661 and
6f30388; trials p7 to p9 at the tree stage only, none routed):

- The gate copies hang on the test-enable nets, which the SDC holds constant
  in func, so no repair touched them: 2,784 SCE pins over the slew limit,
  and most of the 1,818 diode pins over it sit on the same nets. The repairs
  before the tree, at global route and in the ECO now lift that case analysis.
- The port-register step put twelve driver copies on one net of the ungated
  branch (699 fF once routed). That net's 1.05 ns of slew made the core reset
  synchronizer 1.196 ns late and the register-file request synchronizer late
  enough for 511 shift hold misses. Trial p8 capped the copies at two per
  feed net: six copies on three high nets of the ungated branch then slowed
  the whole branch on placement parasitics, and the step ended with a port
  register 1.860 ns from the mean, so the cap was not kept. The late groups
  sit on leaves of the ungated branch, which the tree builder delays by six
  ``clkbuf_16`` ahead of its root to balance it with the gated branches.
  ``flow/clock_ungated.tcl`` (6f30388) now shortens that chain by the number
  of buffers that brings the port registers nearest the mean, before the
  late and early groups are taken. Trial p9, on placement parasitics at ss::

      Ungated branch: 0 of 6 delay buffers left out, port registers within 0.667 ns of the mean
      Ungated branch: 1 of 6 delay buffers left out, port registers within 0.476 ns of the mean
      Ungated branch: 2 of 6 delay buffers left out, port registers within 0.345 ns of the mean
      Ungated branch: 3 of 6 delay buffers left out, port registers within 0.434 ns of the mean
      Ungated branch: 2 of 6 delay buffers removed
      Port clocks: 430 clk port registers, mean 4.838 ns, 12 early groups (87), 2 late groups (10)
      Port clocks: 12 delay cells, 0 driver copies; worst port register 0.255 ns from the mean 4.841 ns at the slow corner

  No driver copy is kept, so no branch net takes extra load; setup +0.08 ns
  and hold +0.05 ns after the tree's repair. Not yet routed.
- A move must keep its group's clock-pin slew at or under 0.19 ns at the
  slow corner (the ``clkbuf_1`` delay cells had given 441.8 ps at tt); in
  p7 the early groups took ``clkbuf_4`` and ``clkbuf_8``.
- The reset synchronizers count as port registers, as sign-off counts them.
- One ``clkdlybuf4s50_1`` left the ``apb_pclk`` tree 0.79 ns early on placement
  parasitics and 1.35 ns once routed. A trim cell of the best size now
  follows (p7: 0.07 ns).
- A gate copy fed from higher in the tree sees its enable earlier: the
  ``ref_tvalid`` path into ``port_clock_copy_2`` missed by 0.675 ns. This is
  not yet addressed.

r10 (tree stage and global route of 6f30388)
--------------------------------------------

The fixes that r9n called for, through a routed flow: r9's placement (same
files for synthesis to placement), then the tree stage, global route and
detailed route of commit e7e5d89 at 6 and 8 threads, in a copy of the
checkout. It is a trial run: its placement results were copied from r9, not
rebuilt.

Tree stage (placement parasitics, slow corner), the same lines as p9::

    APB root trim: sky130_fd_sc_hd__clkdlybuf4s50_1, clk mean 4.854 ns, apb_pclk mean 4.926 ns at the slow corner
    Ungated branch: 2 of 6 delay buffers removed
    Port clocks: 12 delay cells, 0 driver copies; worst port register 0.255 ns from the mean 4.841 ns at the slow corner

Global route, with the test-enable nets now repaired before the tree::

    GRT repair before: setup -5.820 ns, hold -0.574 ns, TNS -53.4 ns, 859 slew and 142 capacitance misses
    GRT repair after repair: setup -2.221 ns, hold -0.078 ns, TNS -15.3 ns, 430 slew and 69 capacitance misses

Against r9 at the same point, the slew misses fell from 2,921 to 859 before
the repair and from 2,733 to 430 after it, and TNS after the repair from
-24.3 to -15.3 ns, while the worst setup after the repair is 1.2 ns worse
(-2.221 against -1.043 ns). 0 overflow (22.36% of the resources used).
Detailed routing of r10 started at 03:01 at 8 threads, once the ECO of r9 was
stopped. Its first pass ended with 0 violations, and its antenna rounds found
102, 18 and 2 nets (258, 50 and 2 diodes), each followed by a pass that again
ended with 0 violations; a fourth pass after the last round was running at
03:52 and ended with 0 violations. A partial sign-off on its
``5_3_fillcell.odb`` (no ECO)::

    signoff run signoff/tnr.toml --only parasitics,slack,clocks,electrical,routing,antenna -D final=5_3_fillcell --out build/signoff_r10 -j 14
    SIGNOFF PARTIAL tnr (not signed off): 3 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r9n
     - r10, partial
   * - setup, ss
     - -2.874 ns, 105 endpoints, TNS -88.4
     - -3.636 ns, 67 endpoints, TNS -49.8
   * - hold, func (ss, tt, ff)
     - +0.261, +0.070, +0.017 ns
     - -0.157, -0.144, -0.129 ns (15, 34, 59 endpoints into scan inputs of
       the sigma lookups)
   * - hold, shift at ss
     - -2.309 ns, 511 endpoints
     - -0.748 ns, 256 endpoints
   * - clock-pin slew at tt
     - 441.8 ps, 87 pins over
     - 112.6 ps, none over
   * - ``apb_pclk`` and ``clk`` means at ss
     - 3.308 and 4.659 ns
     - 4.133 and 4.989 ns
   * - port-register skew at ss
     - 1.196 ns, 2 of 443 over
     - 0.837 ns (``u_ref_unpack/write_ptr[0]`` early), 41 of 443 over
   * - slew pins over at ss
     - 5,212
     - 3,093 (worst 4.597 ns on a sigma-lookup net)
   * - parasitics, routing, antenna
     - pass
     - pass

The slew bound, the trim cell and the test-enable repair did what they were
meant to; the port registers, measured on placement parasitics at the tree
stage, spread again once routed (41 over 0.5 ns), so the placement estimate
is not enough to place them.
