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

p6 is the flow of r9. Its tree stage in r9 gave the same lines as p6::

    Port clocks: 428 clk port registers, mean 4.885 ns, 15 early groups (110), 16 late groups (88)
    Port clocks: earliest -0.251 ns u_ref_unpack/entry\[189\]$_DFF_P_ on clknet_2_1__leaf_u_ref_unpack\/g_entry\[0\].gclk
    Port clocks: latest +0.270 ns u_ref_unpack/entry\[112\]$_DFF_P_ on u_ref_unpack/g_entry\[2\].gclk_5
    Port clocks: 14 delay cells, 16 driver copies; worst port register 0.270 ns from the mean 4.886 ns at the slow corner
