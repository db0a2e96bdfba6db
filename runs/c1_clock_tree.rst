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

Clock figures of r7 on the kit's RC rules
-----------------------------------------

``scripts/clock_report.tcl`` now reads the hand-off SPEF of each corner
(``build/tnr/views``, extracted from the r7 ``6_final.odb`` with the kit's
``max`` rules for ss_100C_1v60, ``nom`` for tt_025C_1v80 and ``min`` for
ff_n40C_1v95), one corner a session, with the cell Liberty of that corner and
the typical SRAM Liberty. Arrivals are late at ss and tt and early at ff, in ns
from the clock port, with the 5% derates of the SDC. ``func`` and ``shift``
give the same figures to the last digit, so one table serves both. These are
the figures before the next clock-tree pass.

.. list-table:: rising-edge arrival at the sinks of r7, min / max / mean (ns)
   :header-rows: 1

   * - clock
     - sinks
     - count
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - flop ungated
     - 186
     - 5.534 / 5.844 / 5.709
     - 3.076 / 3.267 / 3.184
     - 1.834 / 1.952 / 1.900
   * - ``clk``
     - flop gated
     - 7,116
     - 5.380 / 7.197 / 5.974
     - 3.022 / 4.182 / 3.339
     - 1.791 / 2.492 / 1.973
   * - ``clk``
     - SRAM (estimate)
     - 8
     - 4.682 / 5.784 / 5.329
     - 2.644 / 3.267 / 3.004
     - 1.573 / 1.938 / 1.783
   * - ``clk``
     - clock gate
     - 216
     - 3.992 / 5.784 / 4.816
     - 2.234 / 3.235 / 2.699
     - 1.321 / 1.914 / 1.589
   * - ``apb_pclk``
     - flop ungated
     - 12
     - 2.065 / 2.067 / 2.066
     - 1.144 / 1.145 / 1.145
     - 0.683 / 0.683 / 0.683
   * - ``apb_pclk``
     - flop gated
     - 75
     - 2.041 / 2.151 / 2.097
     - 1.117 / 1.185 / 1.152
     - 0.662 / 0.701 / 0.682
   * - ``apb_pclk``
     - latch
     - 1
     - 2.131
     - 1.173
     - 0.694
   * - ``apb_pclk``
     - clock gate
     - 2
     - 1.127 / 1.128 / 1.128
     - 0.618
     - 0.359 / 0.360 / 0.359

The insertion delay (``report_clock_latency``, rising edge, early / late) and
the skew (``report_clock_skew``, with uncertainty and CRPR) are:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion
     - ``clk`` setup / hold skew
     - ``apb_pclk`` insertion
     - ``apb_pclk`` setup / hold skew
   * - ss_100C_1v60
     - 4.236 / 7.197
     - 2.844 / -2.034
     - 1.846 / 2.151
     - 1.447 / 0.693
   * - tt_025C_1v80
     - 2.392 / 4.182
     - 1.858 / -1.316
     - 1.011 / 1.185
     - 0.986 / 0.368
   * - ff_n40C_1v95
     - 1.573 / 2.754
     - 1.386 / -0.899
     - 0.662 / 0.775
     - 0.796 / 0.236

The earliest ``clk`` sink is an SRAM clock pin and the latest a flop of the
unpacker FIFO (``u_ref_unpack/entry[27]``), at every corner. The worst slew at
a register or SRAM clock pin is at that same flop: 2,199.5 ps at ss, 1,543.7 ps
at tt and 1,056.6 ps at ff. At tt, 932 of the 7,398 register and SRAM clock
pins are over 150 ps. The report records these and does not fail on them,
because the SDC sets no clock-path slew limit.

Against the platform's single RC corner (the earlier report, slow corner),
the kit's ``max`` rules move the gated flops from 5.164 / 6.771 ns to
5.380 / 7.197 ns and the clock gates from 3.837 / 5.614 ns to
3.992 / 5.784 ns. The ``apb_pclk`` flops move by about 0.02 ns.

The eight port-1 clock pins of the line-delay SRAMs are tied off and left out
of the table. The report was seen to fail on each bad input that it must
catch:

- a database that does not exist::

      Error: clock_report.tcl, 15 CLOCK-REPORT FAIL missing or empty input build/views-check/none.odb

- a SPEF that does not exist::

      Error: clock_report.tcl, 15 CLOCK-REPORT FAIL missing or empty input build/views-check/none.spef

- the ``func`` SDC with timing through the ``clk`` root buffer disabled, so
  that no clock reaches the core sinks::

      CLOCK-REPORT FAIL 7526 sinks reached by no clock: {u_blend/valid_s10$_DFF_PN0_/CLK} ...
      Error: clock_report.tcl, 151 CLOCK-REPORT FAIL 7526 sinks without a clock or an arrival
