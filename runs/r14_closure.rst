Closure pass r14
================

r14 is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` from a clean
checkout of be26b19, the first whole run of the flow with the global-route
margins of R28. While it ran, the same ECO and the whole sign-off were run on
g5's routed database (trial g5s below). r14 reproduced g5s byte for byte from
detailed routing on and gave the same sign-off figures.

g5s: the ECO and sign-off on g5's routing
-----------------------------------------

g5's routed database (``runs/r12_closure.rst``: the head's tree, its
global route at 6 threads, its detailed route at 8) in its own checkout,
brought to be26b19, then ``make NUM_CORES=6 signoff`` (no record) from the
ECO stage on. It ran from 16:21 to 19:44: the ECO 2 h 45 min, the final
stage, views and the project's scripts about 40 min, the sign-off command
about 25 min.

The ECO's own lines::

    ECO: port budgets count from apb_pclk,u_apb_bridge/xfer_wdata[5]$_DFF_P_/CLK
    ECO: port budgets count from clk,u_regfile/g_channel[1].g_word[8].shadow[9]$_DFF_P_/CLK
    ECO before: setup 0.271 ns, hold -0.016 ns, shift hold -0.135 ns, 19 slew and 1 capacitance misses, 158 antenna nets, 1 nets in router violations
    ECO port clocks: 444 clk port registers, mean 4.703 ns, worst 0.675 ns from it, 26 early groups (124 registers), 3 late registers
    ECO port clocks: 26 groups changed; mean 4.708 ns, worst port register 0.311 ns from it, 0 over 0.5 ns (slow corner, derated)
    ECO shift hold before repair: -0.135 ns
    ECO shift hold after repair: 0.050 ns
    ECO: 507 nets rerouted
    ECO: antenna round 1, 342 diodes added
    ECO: antenna round 2, 70 diodes added
    ECO: antenna round 3, 11 diodes added

With the margins at global route, the ECO found 19 slew and 1 capacitance
misses where r12's found 1,981 and 70; ``repair_design`` resized one cell,
func hold took 28 buffers and shift hold 27. It rerouted 507 nets (r12:
767, with 208 long ones). Its detailed routes, violations after each
iteration from the 0th:

- after the repairs: 9,767, 5,751, 4,957, 2,333, 1,474, 1,010, 830, 636,
  496, 414, 133, 72, 54, 54, 3, 3, 1, 1, 1, 1, 1, 0 (about 70 min);
- antenna round 1 (201 nets, 342 diodes): 23,615, 12,088, 11,008, 4,396,
  1,793, 1,192, 825, 593, 367, 290, 136, 56, 53, 53, 1, 1, 0 (about
  40 min);
- round 2 (43 nets, 70 diodes): 5,695 to 0 in 14 iterations;
- round 3 (10 nets, 11 diodes): 2,857 to 0 in 23 iterations.

Each round starts again from thousands of violations, because the diodes
are placed into full rows beside the gates and the wires over them must
move. After round 3 one net was still over the rule (``ANT-0002``), and
the repair had warned once in round 1 and once in round 3 that it could not
repair a net that already had diodes (``GRT-0243``).

Sign-off: SIGNOFF FAIL, 24 checks passing; failed ``antenna``, ``slack``
and ``clocks`` (only because their pending rows had nothing left under
them) and ``record`` (the figures moved from r9n's); open ``electrical``.

.. list-table::
   :header-rows: 1

   * - class
     - r12n (r12 before its ECO)
     - g5s
   * - setup at ss_100C_1v60
     - +0.119 ns
     - **+0.237 ns**; +2.612 ns at tt, +3.542 ns at ff (passes)
   * - func hold
     - -0.003 ns at ff
     - **+0.029 ns** at ff, +0.066 ns at tt, +0.200 ns at ss (passes)
   * - shift
     - hold -0.295 ns (31 endpoints at ss)
     - hold as func, setup +15.870 ns at ss (passes)
   * - port registers over 0.5 ns from the mean
     - 1 of 443
     - **none**; worst 0.296 ns (passes)
   * - clock-pin slew at tt
     - 141.0 ps
     - **114.0 ps** (passes)
   * - mean clock arrival, ``clk`` (ss / tt / ff)
     - 4.504, 2.527, 1.668 ns
     - 4.497, 2.517, 1.664 ns
   * - mean clock arrival, ``apb_pclk``
     - 4.072, 2.309, 1.518 ns
     - 4.229, 2.424, 1.592 ns
   * - slew pins over 1.5 ns at ss
     - 1,987
     - 73, all on one net (worst 1.552 ns)
   * - capacitance misses at ss
     - 70
     - 1 (``input289/X``, 355.9 fF, 353.4 fF allowed)
   * - antenna
     - 172 nets
     - 1 net (``net5668``, met3 side ratio 465.6, 400 allowed)
   * - router markers, DRC, LVS
     - 3, 2 (m4.1), 2 shorts
     - 0, 0, clean (pass)
   * - wire length
     - 3.260 m
     - 3.276 m
   * - cells (logic / placed), utilization
     - 40,892 / 61,488, 49.7%
     - 40,892 / 61,630, 49.8%; cell area 583,201 um2
   * - power at tt (estimate: SRAM models typical only)
     - 118.9 mW
     - 119.2 mW (SRAM macros 73.5 mW, clock 32.8 mW)
   * - static IR drop
     - 0.342%
     - 0.342% (6.16 mV)

Every path through an SRAM rests on the typical-only SRAM models, so the
setup and hold figures there are estimates.

R27 did not show here: the port registers' worst distance from the mean
was 0.311 ns in the ECO's view after its balance and 0.296 ns at
sign-off.

The last misses, read on the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both come from the antenna rounds (our OpenROAD session on g5s's
``5_1_grt.odb``, ``5_3_fillcell.odb`` and ``6_final.odb``):

- The 73 slew pins and the capacitance miss are one net, ``net288``, from
  the ``scan_in[0]`` input buffer ``input289`` (``buf_4``) at the south
  edge (y = 24 um) to the head of scan chain 0,
  ``u_apb_bridge/apb_prdata[4]``, 1.37 mm north. The global-route stage's
  antenna repair gave it 55 diodes and the ECO's rounds 16 more; the 71
  diodes are its 73 slew pins with the driver and the flop, and their load
  is what puts the buffer over its capacitance limit.
- ``net5668``, a placement buffer's net of 11 loads in the chroma sigma
  lookup of component 2, already had 6 diodes from the global-route stage
  and was over the rule again after round 3.

So the last misses are not the ECO's repairs going wrong, but diodes as a
fix for a net that is long, and a net that a round could not take again.

Trial e1: a last ECO step for the two nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A step after the ECO stage, tried on a copy of g5s's ECO output (6 threads),
with that database's own extraction: it takes the diodes off the nets that
are over their slew or capacitance limit and carry diodes (here
``net288``) and off the nets over the antenna rule that carry diodes (here
``net5668``), puts a chain of ``buf_4`` along the line from the driver of
each net of the first kind to its loads, one every 400 um, repairs the
antennas again, and routes the changed nets. Its lines::

    ECO last: 1 antenna nets, 1 nets over slew or capacitance; buffered: net288; diodes again: net5668
    ECO last: net288, 1376 um from driver to loads, 3 buffers
    ECO last: 5 nets rerouted

The three buffers were legalized within 7.1 um, but the detailed router
stopped at the end of its 0th iteration::

    [ERROR DRT-1231] Pin u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B does not have access point

That flop is nowhere near the changes. A detailed route with no change at
all (fillers removed, incremental global route opened and closed, two
iterations) stops the same way on g5s's ECO output, and runs through on
g5s's ``5_3_fillcell.odb`` (1 violation, the marker that the routing stage
left). So a database that the ECO has written cannot be routed again in a
new session here, and a last step has to run inside the ECO's own session,
after its antenna rounds. That costs a whole ECO run to try (2 h 45 min),
which did not fit before this work landed; the step is not in the flow and
its script is not committed. Not read: why the router finds no access point
on that pin after the ECO (the flop, its master and its neighbours are the
same before and after).

r14: the clean run of be26b19
-----------------------------

``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
be26b19 with an empty ``build/``, from 16:20 to 21:14. Synthesis through
the tree took 28 minutes, global route 8, detailed routing 73, the ECO
stage 2 h 26 min (at 8 threads; g5s's took 2 h 45 min at 6), and the final
stage, views, project scripts and sign-off command 38 minutes.

Its ``4_cts.odb`` is byte for byte r13's. Its ``5_1_grt.odb`` differs in
bytes from g5's (global route at 6 threads there) but writes the same
``route.guide``; its ``5_2_route.odb``, ``5_3_fillcell.odb``,
``5_route.odb``, ``6_final.odb`` and ``6_final.v`` are byte for byte g5s's
(the GDS files differ in bytes, which we did not look into). Its ECO
printed the same lines and the same violation counts for every iteration
of every detailed route as g5s's, and ended with the same net over the
antenna rule.

Sign-off: SIGNOFF FAIL, 24 checks passing; failed ``antenna``, ``slack``
and ``clocks`` (the last two only because be26b19's pending rows had
nothing left under them); open ``electrical``; ``record`` not applicable,
since the run wrote the record (``runs/signoff.csv``). Every figure of the
sign-off report equals g5s's in the table above, except the RTL
simulation's run time. The project's scripts all passed: ``make views``
(30 checks), ``make check-floorplan``, ``make clock-report``, ``make
scan-shift`` (8 chains, 7,447 flops, 7,961 bits), ``make compare-kits``
(18,432 pixel pairs and 18,432 write-back beats identical, one line plus 14
cycles on both kits), ``make fourstate`` and ``make ihp-timing``.

r14 is the source of the README's figures. What it leaves open is the two
nets above (R29). The fix belongs inside the ECO session, after its
antenna rounds: take the diodes off a net over its slew or capacitance
limit and buffer it along its length, take them off a net still over the
antenna rule and repair it once from its whole route, then route those
nets and run one more round. That needs a whole ECO run to try.
