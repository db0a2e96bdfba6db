Clock structure trials (k1 to k6, f1, f2)
=========================================

The r7 tree had three faults (``c1_clock_tree.rst``, the table on the kit's
RC rules): leaf nets of the gated branches up to 1.8 mm long with up to
2.2 ns of clock-pin slew at ss_100C_1v60, gated flops spread from 5.38 to
7.20 ns, and an ``apb_pclk`` tree 3.6 ns ahead of ``clk``. The flow also
needed 594 series buffers ahead of the gates to balance them. The trials
below were built on the r7 placement (k1 to k6) and on the split floorplan
of trial f1, all with the r6 synthesis (RTL 89faf89) and four threads. All
figures are at ss_100C_1v60 with placement parasitics, from the clock-tree
stage, and cover the 7,318 ``clk`` register and SRAM clock pins.

Cause
-----

We measured the half-perimeter of the flops behind each of the 218 gates on
the r7 placement: 207 spread over more than 100 um, 152 over more than 500 um
and 12 over more than 1 mm, with a median of 825 um. Each flop follows its
data, and one register word feeds logic all over the channel. The tree
builder then built one small tree per gate over that whole area, and its
clustering settings did not change the leaves (trial c4).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock-pin slew, max / 90th pct (ns)
     - pins over 0.25 ns
     - ``clk`` flops, 10th / 90th pct (ns)
     - result
   * - k1
     - gates split by location, 250 um span, stock tree, root buffer after
       the tree
     - 0.400 / 0.100
     - 59
     - 4.35 / 4.90
     - 1,238 gate copies; the slow leaves are all on the ungated
       ``clk_regs`` branch
   * - k2
     - k1 with ``-balance_levels``
     - as k1
     - 59
     - as k1
     - no change at all
   * - k3
     - k1 with the root buffer inserted before the tree and every gate net
       named in ``-clk_nets``
     - 22.4 / 0.104
     - 371
     - 17.18 / 18.93
     - rejected: with an explicit net list the builder does not balance the
       gated branches or buffer the root net
   * - k4
     - k1 with ``-sink_clustering_size 12 -sink_clustering_max_diameter 80``
     - as k1
     - 59
     - as k1
     - no change, as in c4
   * - k6
     - k1, SRAM input drivers, leaf split, ``apb_pclk`` root delay, repair
       and shift hold
     - 0.401 / 0.099
     - 24
     - 4.34 / 4.92
     - setup -0.25 ns, hold -0.01 ns, shift hold -0.01 ns; the leaf split
       missed leaves that also drive the builder's dummy loads
   * - f1
     - k6 with the leaf split fixed, on the split floorplan
     - 0.190 / 0.096
     - 0
     - 4.59 / 5.15
     - 1,594 gate copies, 39 leaf copies, one delay cell at ``apb_pclk``
       (4.27 against 4.87 ns), setup +0.10 ns, hold +0.01 ns, shift hold
       +0.01 ns
   * - f2
     - f1 global route with the stock repair after it
       (``SKIP_INCREMENTAL_REPAIR = 0``)
     - not measured
     -
     -
     - stopped with ``DPL-0036``: five wire buffers from repair could not be
       legalized, so the flow keeps repair for the ECO stage

The delay cell at ``apb_pclk`` (``clkdlybuf4s50_1``) adds 2.1 ns at the slow
corner::

    APB root delay: 0 cells, clk mean 4.873 ns, apb_pclk mean 2.189 ns at the slow corner
    APB root delay: 1 cells, clk mean 4.873 ns, apb_pclk mean 4.272 ns at the slow corner

The root buffer stays after the tree. The tree builder stops at a clock net
whose only load is a buffer (``CTS-0041``), and naming the nets below it, as
in k3, loses the balance between the branches.

What went into the flow
-----------------------

- ``flow/clock_gates.tcl`` before the tree: each gate's flops split into
  groups of at most 250 um of half-perimeter, a gate copy per group at its
  centre.
- ``flow/clock_leaves.tcl`` after the tree: leaf buffers split by the same
  rule.
- ``flow/clock_apb.tcl`` after the tree: delay cells at the ``apb_pclk`` pin.
- No series buffers ahead of the gates (``flow/clock_balance.tcl`` is gone).

Not checked in these trials: slew at tt_025C_1v80, routed parasitics, and the
port-register skew. Those come from the sign-off of r8.
