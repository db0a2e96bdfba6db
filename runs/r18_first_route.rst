First routing of the power tree, r18 and r18n
=============================================

r18 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` in a clean checkout
of 9301596, the first commit of the power tree. Synthesis, floorplan and
placement have the same inputs as r16's, so r16's results of those stages were
copied in and dated after the checkout, and the run started at the tree. It
took 8 min for the tree, 6 min for global route and its repair, and 30 min for
detailed routing, which ended at 0 violations (r16: 73 min at 14 threads, 1
marker). Its ECO stage stopped in its first detailed route on the pin of
r16's last ECO step (review R41), which the ECO stage did not yet handle, so
the make wrote no final database and ended in ``3 passed, 6 failed``:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B does not have access point
   Error: eco.tcl, 201 DRT-1231

Commit 32af7ed gives the ECO stage the last step's work-round (trial e7 on
r18's database). r18n is r18's routed database before the ECO
(``5_3_fillcell.odb``), taken through the final stage and the whole sign-off
command, as r12n was for r12.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:42:52, elapsed time = 00:27:56, memory = 3809.92 (MB), peak = 4231.03 (MB)

   PASS  power        4 of 4 items passed, 229 s
   FAIL  clocks       14 of 16 items passed, 245 s
           fail slew/func/tt_025C_1v80: 151.19 ps (at most 150), u_regfile/g_channel[0].g_word[9].active[7]$_DFF_P_/CLK; 2 of 7448 pins over
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row tnr:goals:power_mw: remove the row
   SIGNOFF FAIL tnr (not signed off): 23 passed; failed: antenna, slack, clocks, electrical, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Power
-----

Both runs on the workload at tt_025C_1v80, from sign-off's ``power`` check.
The macro figure is the SRAM Liberty plus the specification's macro budget,
so every total is an estimate. r18n has no ECO yet, which adds hold buffers,
diodes and repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.0)
     - r18n (before the ECO)
   * - total
     - 119.18 mW
     - 100.14 mW
   * - SRAM macros
     - 73.52 mW
     - 73.52 mW
   * - clock network
     - 32.80 mW
     - 13.77 mW
   * - sequential
     - 7.51 mW
     - 7.50 mW
   * - combinational
     - 5.34 mW
     - 5.34 mW
   * - mean ``clk`` arrival at ss_100C_1v60
     - 4.497 ns
     - 3.703 ns
   * - mean ``apb_pclk`` arrival at ss_100C_1v60
     - 4.229 ns
     - 3.639 ns
   * - placed cells
     - 61,563
     - 57,099
   * - cell area
     - 583,085 um2
     - 458,342 um2
   * - wire length
     - 3,275,667 um
     - 3,111,273 um
   * - slowest register clock pin at tt_025C_1v80
     - 114.0 ps
     - 151.2 ps
   * - port registers from the mean, worst corner
     - 0.296 ns
     - 0.349 ns

On the census of r18's routed database with its own SPEF the clock network
comes to 14.3 mW, against 14.8 mW on r16's placement at the tree stage
(t19), so the tree-stage estimate held once routed.

What failed, and what follows
-----------------------------

- ``clocks``: 2 register clock pins at 151.19 ps at tt, both below a whole
  gate, and 16 more from 140 to 150 ps, all of them below whole gates, whose
  leaf nets span up to 250 um. The gate copies reached 140 ps. Commit
  f12afd1 bounds the leaf buffers below whole gates at 0.16 ns and the gate
  copies at 0.18 ns at ss on placement parasitics (trial t21: 113.9 ps at
  tt on placement parasitics).
- ``slack``: hold in ``shift`` -0.853 ns at ss, on the request synchronizer
  between the two trees (``u_apb_bridge/req`` into
  ``u_regfile/u_req_sync/stage1_q``), and -0.002 ns in ``func`` at ff. The
  ECO repairs both; in r18 it reported ``ECO shift hold after repair:
  0.054 ns`` before its router stopped. Setup passes at +0.192 ns at ss.
- ``antenna`` (128 nets) and ``electrical`` (27 slew pins, all on diodes,
  and 2 capacitance pins) are left to the ECO, as in r12n. Commit a65ad96
  adds diodes at global route for the gates that the checker there passes on
  their driver's diffusion (review R40), run as trial n2 on r18's tree.
- ``goals``: the power goal passes, so sign-off asks for the pending row to
  be removed. It stays until a run of the head goes through the ECO and
  sign-off.
- ``record``: the figures moved from r16's record, as expected.

The head's tree routed, r19 and r19n
------------------------------------

r19 is a clean checkout of f12afd1 with r16's placement and trial t21's tree
copied in (the same inputs, dated after the checkout), then the routing stage
of a65ad96 with its diodes at global route (10 min at 4 threads) and detailed
routing (47 min at 4 threads, 0 violations, 49 antenna nets). r19n is its
routed database before the ECO through the final stage and the whole
sign-off command. It was not taken through the ECO before this work landed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 169 s
   PASS  power        4 of 4 items passed, 209 s
   PASS  clocks       16 of 16 items passed, 241 s
   FAIL  electrical   15 of 19 items passed, 165 s
           fail slew/func/ss_100C_1v60: 156 pins over; worst u_line_delay/g_bank[3].u_sram/u_macro/din0[2] 1.838 ns (at most 1.5), u_line_delay/g_bank[3].u_sram/u_macro/din0[0] 1.726 ns (at most 1.5)
   SIGNOFF FAIL tnr (not signed off): 25 passed; failed: antenna, electrical, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r18n
     - r19n
   * - total power
     - 100.14 mW
     - 100.40 mW
   * - clock network
     - 13.77 mW
     - 13.75 mW
   * - combinational
     - 5.34 mW
     - 5.59 mW
   * - setup, worst hold (every corner and mode)
     - +0.192, -0.853 ns
     - +0.051, +0.001 ns
   * - slowest register clock pin at tt_025C_1v80
     - 151.2 ps
     - 127.0 ps
   * - port registers from the mean, worst corner
     - 0.349 ns
     - 0.430 ns
   * - mean ``clk`` arrival at ss_100C_1v60
     - 3.703 ns
     - 3.700 ns
   * - antenna nets
     - 128
     - 49
   * - slew and capacitance pins over
     - 27 and 2
     - 156 and 2
   * - placed cells (with diodes)
     - 57,099
     - 63,082

.. image:: r19n_route.png
   :alt: Layout of r19n, the head's tree routed, before the ECO
   :width: 600

The leaf bounds of f12afd1 brought every register clock pin under the limit
(127.0 ps), and ``slack`` passes before any ECO, ``shift`` hold included.
The diodes of a65ad96 took the antenna nets from 128 to 49 but load the
nets that they sit on: 156 pins over the 1.5 ns slew limit against 27,
the worst on the data pins of a line-delay bank, and 0.26 mW more of
combinational power. Those nets are what the ECO's repair and its last step
(diodes off an overloaded net, repeaters instead) are for, but no ECO has run
on such a routing yet.

The ECO on the power tree, trial e7
-----------------------------------

e7 runs the head's ECO stage (32af7ed, with its work-round for
``DRT-1231``) and last ECO step on r18's routed database, at 5 and 6
threads, then the final stage and the whole sign-off command. Its first run
stopped on the same pin as r18 and listed the pin's net, and its second ran
through:

.. code-block:: text

   ECO: the router stopped on u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B (DRT-1231); its net net5241 gets a new route in the next run
   ECO: nets rerouted after DRT-1231 in an earlier run: net5241
   ECO shift hold after repair: 0.054 ns
   ECO: antenna round 1, 291 diodes added
   ECO: antenna round 2, 37 diodes added
   ECO: antenna round 3, 3 diodes added
   ECO last: 0 antenna nets left:

The ECO's second run took 31 min with its three antenna rounds, and the last
step 19 min with its extraction (r16: 2 h 56 min and 11 min). The router's
work is much smaller on this layout than on r16's, whose rounds restarted
from thousands of violations.

e7's sign-off, after its ECO:

.. code-block:: text

   figures: ... cell_area_um2=4.5958e+05 wire_length_um=3.115e+06 power_mw=100.17 period_ns=13.333 setup_slack_ns=0.21564 hold_slack_ns=0.027506 ...
   SIGNOFF FAIL tnr (not signed off): 23 passed; failed: gatesim, size, equiv, clocks, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

After the ECO, ``antenna``, ``electrical``, ``slack``, ``routing``, ``drc``,
``lvs``, ``ir`` and ``power`` pass: 100.17 mW, setup +0.216 ns, hold
+0.028 ns. ``clocks`` fails on 5 register clock pins at up to 151.06 ps at
tt, all below whole gates of r18's tree, which predates the leaf bounds of
f12afd1 (r19n: 127.0 ps). ``gatesim``, ``size`` and ``equiv`` stopped on the
missing synthesis netlist, which the trial's folder did not copy, and
``goals`` asks for the pending row to go. So the ECO works on the power tree;
what no run has shown yet is the head's tree and the global-route diodes
through the ECO together.
