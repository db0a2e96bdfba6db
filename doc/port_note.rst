Port note on sky130hd and IHP SG13G2
====================================

``tnr_top`` is built from one RTL source on both kits with ``SEGMENTS`` = 32,
and only the kit wrappers differ. On sky130hd the block is laid out and handed
over. On IHP SG13G2 it is synthesized as the reference netlist and not laid
out. The sky130 layout figures come from r25e. Release 1.3 is r25e, laid out
from f0377b4 through the ECO stage and finished by the last ECO step of
3c0249a, and its sign-off r25s ends in SIGNOFF PASS. Release 1.1 is r22
(1fc90c7, ``runs/r20_release.rst``), and the figures of r22 and of release 1.0
(r16) are given where they differ. The synthesis figures of both kits come from
``make ihp-timing`` in r25e, on the RTL of f0377b4, with ideal clocks and no
wire parasitics. The sky130 SRAMs have a typical Liberty view only, so every
sky130 figure through a macro is an estimate. The IHP macros have slow and fast
views.

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - IHP SG13G2, synthesis (r25e)
     - sky130hd, synthesis (r25e)
     - sky130hd, layout (r25e)
   * - standard-cell area (um2)
     - 629,096
     - 320,937
     - 473,627
   * - macros, area (um2)
     - 8, 1,096,434
     - 8, 2,088,656
     - 8, 2,088,656
   * - die
     - not laid out
     -
     - 3,367.28 x 1,683.64 um (5.669 mm2), 47.8% utilization at sign-off

Cell area is the sum of the cell outlines. In r22 the layout's cells took
462,885 um2 (47.6% utilization), and in r16 583,085 um2 (49.8%). Nearly all
of the difference between r16 and r22 lies in the clock tree, whose buffers,
delay cells and clock gates take about 155,700 um2 in r16's netlist and
43,900 um2 in r22's, and in the hold repair (696 ``dlygate4sd3_1`` against
162). The clock-tree area was measured in r22 only. The r25e layout holds 174
``dlygate4sd3_1``.

An SG13G2 cell is about twice the area of the sky130hd cell of the same
function (``nand2_1`` 7.26 against 3.75 um2, a flip-flop with reset 49.0
against 25.0 um2). The IHP two-port macros take about half the area of the
sky130 1RW+1R macros (150,650 against 284,540 um2 for 512x32, and 96,267
against 190,713 um2 for 256x32).

Timing at the slow corner
-------------------------

Worst slack of the core clock ``clk`` at 13.333 ns, in ns. Each kit is timed
with its own constraints. The slow corner is ss_100C_1v60 on sky130 and
slow_1p08V_125C on IHP, and the fast corner ff_n40C_1v95 on sky130 and
fast_1p32V_m40C (macros fast_1p32V_m55C) on IHP.

.. list-table::
   :header-rows: 1

   * - build
     - setup, slow
     - hold, slow
     - hold, fast
     - what the figure includes
   * - sky130hd, layout (r25e)
     - +0.199
     - +0.278
     - +0.051
     - propagated clocks, extracted parasitics (maximum RC at the slow
       corner), 5% OCV, 10% derate on the SRAMs, port budgets from the mean
       clock arrival, port drivers and loads
   * - sky130hd, synthesis (r25e)
     - +3.887
     - +0.034
     - -0.029
     - ideal clocks, pin loads only, the same SDC with its derates, drivers
       and loads
   * - IHP SG13G2, synthesis (r25e)
     - +4.439
     - -0.781
     - -0.318
     - ideal clocks, pin loads only, ``ihp/tnr_ihp.sdc``, which has no
       derates, drivers or loads, so the sky130 slack is the more
       pessimistic

The r25e layout meets setup at every corner (+2.926 ns at tt_025C_1v80, +3.723
ns at ff_n40C_1v95) and hold in both modes at every corner (+0.051 ns at
worst). In r22 the layout had +0.225 ns of setup and +0.040 ns of hold at
worst, and in r16 +0.237 ns and +0.029 ns. Sign-off does not report the paths
through the SRAMs apart. The synthesis of the RTL of affe801 (run v1,
``runs/views.rst``) gave +3.886 ns of setup on sky130 and +4.411 ns on IHP.

At synthesis in r25e the SRAM read binds the paths out of the macros, with
+5.587 ns of setup slack on sky130 (estimate) and +6.172 ns on IHP, because the
sky130 read has half a period and the IHP read the full period. Paths into the
macros leave +11.503 ns on sky130 (estimate) and +11.564 ns on IHP. The IHP
hold misses at synthesis (-0.318 ns at the fast corner, against +0.184 ns into
the sky130 macros, estimate) are all at the macro inputs, whose hold
requirement is larger than a register's. Hold is not repaired at synthesis, and
the reference netlist is never repaired. The reset nets have no buffer tree at
synthesis, so their recovery checks and the bounded crossings on sky130 are
left out of the synthesis figures.

Cells
-----

In r25e IHP synthesis gives 35,640 cells (33,490 without buffers), and sky130
synthesis 42,972 (41,124 without buffers). The two syntheses map differently.
The sky130 flow maps with ``-noabc`` and no adder map, and IHP uses the
platform's ABC area script. The r25e layout places 60,222 cells without fill,
decap and taps (57,644 in r22, 61,563 in r16), and sign-off counts 41,101 logic
cells without buffers and ties (40,892 in r22).

Power on the workload
---------------------

On the testbench's sustained workload the r25e layout draws 100.7 mW at
tt_025C_1v80 (estimate), of which 73.5 mW are in the SRAMs (estimate) and 14.1
mW, or 14%, in the clock network. Release 1.1 drew 100.3 mW in r22, with 13.9
mW in its clock network, and release 1.0 drew 119.2 mW in r16, with 32.8 mW
(28%). The network draws 18.7 mW less than in r16 because the new tree keeps
the register-file and bridge gates whole behind leaf buffers and copies only
the datapath gates by location. The sequential and combinational logic draw 7.5
and 5.6 mW in r25e (7.5 and 5.3 mW in r16 and r22). The IHP netlist is not laid
out, and its power was not measured.

Kit wrappers
------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - sky130hd
     - IHP SG13G2
   * - ``tnr_sram_512x32``, ``tnr_sram_256x32``
     - OpenRAM 1RW+1R macro, port 0 alone, port 1 tied off. Read data leave
       the macro after the falling edge (0.38 to 0.53 ns at typical,
       estimate), so the read has half a period.
     - two-port macro, port A alone, port B and BIST held inactive,
       ``A_DLY`` and ``B_DLY`` tied to 1. The read takes the full period.
   * - ``tnr_clock_gate``
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``
   * - ``tnr_sync``, ``tnr_reset_sync``
     - two flip-flops of the kit's library
     - the same RTL, two flip-flops of the kit's library

On both kits the SRAM wrapper captures the read data in a register at the
rising edge after the access, gated by the registered read, so an access at
edge n returns its data at edge n+1. The test enable of every clock gate is on
``scan_en``. We use no dedicated synchronizer cell on either kit.

Latency
-------

The cycle latency is one input line plus K = 14 on both kits, because both SRAM
wrappers return their data at the same edge. ``make compare-kits`` in r25e ran
the sustained workload on its final netlist and on the IHP netlist, built again
from the same RTL, and found 18,432 pixel pairs and 18,432 write-back beats
identical, at one line plus 14 cycles on every pair of both. The testbench also
measured one line plus 14 on every pair of its ten runs on the RTL (``make
test`` at commit a5b2a82).
