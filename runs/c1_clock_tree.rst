Clock tree trials on the r4 placement (c1)
==========================================

The first clock-tree stage ran on the r4 placement (RTL 89faf89) with the
stock ``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets`` and
our own repair after it. Three problems showed up, and each led to a change
in ``flow/post_cts.tcl`` or ``flow/clock_root.tcl``. Timing below is ``func``
with placement parasitics, setup at ss_100C_1v60 and hold at ff_n40C_1v95.

Scan enable left free
---------------------

The first hook lifted the case analysis on ``scan_en`` and ``test_mode`` for
the whole repair, so that the scan inputs would get hold repair. In ``func``
the scan enable then carries a 6.0 ns input budget into 7,400 scan flops and
218 clock gates at 13.333 ns::

    worst slack max -9.93
    [INFO RSZ-0094] Found 6034 endpoints with setup violations.
         0* | ... |   -9.934 | ... | u_line_delay/g_bank\[5\].u_assembly_gate/u_icg/SCE

That repair was stopped. The hook now repairs ``func`` with the SDC as it
stands (scan enable low) and then repairs hold only with ``scan_en`` and
``test_mode`` held high.

Clock port and tree
-------------------

With that fixed, repair left setup at -1.035 ns (TNS -1.94 ns, 8 endpoints)
and hold at +0.05 ns after 1,058 hold buffers. The worst path showed the
clock port itself::

    Fanout      Cap     Slew    Delay     Time   Description
         2    0.499    2.108    1.641    1.641 ^ clk (in)
         2    0.093    0.198    0.956    2.597 ^ clkbuf_0_clk/X (sky130_fd_sc_hd__clkbuf_16)

The port's ``buf_4`` drove the 1.5 mm wire from the west edge to the first
tree buffer. ``scripts/clock_report.tcl`` gave the spread of the rising-edge
arrivals at the slow corner:

.. list-table::
   :header-rows: 1

   * - trial
     - flops min / max (ns)
     - clock gates min / max (ns)
     - worst setup before repair (ns)
   * - stock tree
     - 5.405 / 7.220
     - 3.811 / 6.552
     - -6.06
   * - cx1: clkbuf_16 at the pin after the tree
     - 4.288 / 6.101
     - 2.694 / 5.435
     - -5.94
   * - cx2: cx1 and ``-no_insertion_delay``
     - 3.050 / 5.116
     - 2.815 / 3.481
     - -5.08
   * - cx3: cx1 and ``-balance_levels``
     - same as cx1
     - same as cx1
     - -5.94

A buffer inserted before the tree is refused by the tree builder
(``CTS-0105 Net "clk" already has clock buffer``), so the root buffer goes in
after it, where it adds the same delay to every sink. It took 1.1 ns off the
insertion delay and the 2.1 ns slew off the port. ``-no_insertion_delay``
balanced the clock gates against the ungated flops but left the flops behind
the gates later, so the flop spread grew from 1.81 to 2.07 ns. We kept the
stock tree with the root buffer.

Remaining path
--------------

The worst path after repair ended at a clock gate of the output FIFO::

    u_output/g_entry[2].u_entry_gate/u_icg/GATE   16.27   17.25   -0.98 (VIOLATED)

Its enable comes from ``wb_tready`` through a ``nor4_4`` that drove a long
wire with 1.86 ns of slew. The hook ran only ``repair_timing`` at that point,
so ``repair_design`` was added ahead of it. A clock gate's own clock pin comes
1 to 2 ns before the flops that it serves, and that difference is taken from
every enable path.

Clock gate balance (r7)
-----------------------

On the r6 tree the flops behind each gate sat within 0.1 to 0.3 ns of each
other, but the gates' means ranged from 4.5 to 6.4 ns. ``flow/clock_balance.tcl``
now puts ``clkbuf_2`` cells in series ahead of each gate whose flops come
early, one a pass, until they are within half a buffer delay (0.16 ns) of the
ungated flops. On the r6 placement it took ten passes and 594 buffers::

    Clock balance pass 1: ungated flops at 5.634 ns, gate means spread 2.108 ns, step 0.250 ns, 175 gates delayed
    Clock balance pass 10: ungated flops at 5.634 ns, gate means spread 0.754 ns, step 0.160 ns, 0 gates delayed

.. list-table::
   :header-rows: 1

   * - slow corner, after repair
     - gated flops min / max (ns)
     - hold buffers
     - worst setup, placement parasitics (ns)
   * - r6, stock tree
     - 4.169 / 6.357
     - 1,193
     - -0.26
   * - r7, balanced gates
     - 5.537 / 6.322
     - 504
     - -0.47

The gates with late flops cannot be moved earlier this way, so the spread
that is left (0.79 ns) comes from them.

Gates driving their groups (c2)
-------------------------------

A gate's clock pin still comes 1.1 to 1.7 ns ahead of its flops, through the
two buffer levels that the tree builder puts under each gate, and that time
is lost on every enable path. c2 upsized every gate to ``sdlclkp_4`` and
stopped the tree at the gates (``set_cts_config -skip_nets``), on the r7
placement. The gates then drove flops spread over the routability-inflated
area on long wires, and the result was worse:

.. list-table::
   :header-rows: 1

   * - slow corner
     - r7
     - c2
   * - gated flops min / max (ns)
     - 5.537 / 6.322
     - 4.849 / 7.060
   * - clock gates mean (ns)
     - 4.581
     - 3.761
   * - worst setup after repair (ns)
     - -0.47
     - -0.59

c2 was not kept.

APB tree against the core tree (c3)
-----------------------------------

Sign-off of r7 found 2,083 hold misses in ``shift``, down to -3.123 ns, on
functional paths from the APB flops to the core flops. In shift one source
drives both clocks, and the ``apb_pclk`` tree reached its flops at 2.12 ns
against 5.70 ns for ``clk`` at the slow corner. c3 took the r7 clock-tree
database, read ``constraints/tnr_shift.sdc`` alone with placement parasitics,
and put ``clkdlybuf4s50_1`` cells in series after the ``apb_pclk`` pin until
the two means were within 0.2 ns::

    before: clk 5.699 apb_pclk 2.122
    worst slack min -2.76
    after 3 buffers: clk 5.699 apb_pclk 5.859
    worst slack min -0.10

What is left are port inputs into the bridge's transfer registers, which hold
repair covers. The functional mode keeps its budgets, because the APB port
delays count from the mean arrival and the crossings are bounded without
clock latency. This goes into the clock-tree stage of the next pass; it was
not routed in this session.

Leaf clustering (c4)
--------------------

Sign-off's clock-pin slew bar (150 ps at tt_025C_1v80) fails on 928 pins of
r7. With placement parasitics the r7 tree's clock pins had a median slew of
150 ps and a 90th percentile of 208 ps at the slow corner. Two runs of the
clock-tree stage on the r7 placement, one with
``-sink_clustering_size 10 -sink_clustering_max_diameter 50`` and one with
``-sink_buffer_max_cap_derate 0.005``, built the same tree as r7: the same 449
and 55 hold buffers and the same worst setup (-0.47 ns). The gated branches
are clustered by the buffer's maximum capacitance (``CTS-0090``), which these
settings do not reach, so the leaf loads need a limit of their own in the
next pass.
