Closure pass r12
================

r12 is the first run through the routing stage of 45ce4b3 (one
detailed-routing pass of at most 24 iterations, antennas and the router's
last violations left to the ECO stage) and through the ECO stage with its
antenna rounds. Before it reached the ECO, the ECO of the head was tried on
the r10 database (r10f), and two faults of the stage came out of that
trial.

ECO trial r10f
--------------

The ECO stage of 36dc9b4 (port-register balance with the scan chains' end
registers, antenna rounds, new routes for nets in router violations) on
r10's routed database (``5_3_fillcell.odb``), 6 threads, followed by the
partial sign-off ``signoff run signoff/tnr.toml --only
parasitics,slack,clocks,electrical,routing,antenna -D final=5_route``.
The ECO's own lines::

    ECO before: setup -3.633 ns, hold -0.159 ns, shift hold -0.749 ns, 3095 slew and 131 capacitance misses, 0 antenna nets, 0 nets in router violations
    ECO port clocks: 444 clk port registers, mean 5.232 ns, worst 0.875 ns from it, 54 early groups (259 registers), 2 late registers
    ECO port clocks: 54 groups changed; mean 5.247 ns, worst port register 0.315 ns from it, 0 over 0.5 ns (slow corner, derated)
    ECO shift hold before repair: -0.749 ns
    ECO shift hold after repair: 0.050 ns
    ECO: 1463 nets rerouted
    ECO: antenna round 1, 134 diodes added
    ECO: antenna round 2, 20 diodes added
    ECO: antenna round 3, 2 diodes added

The first detailed route after the repair reached 0 violations at its 21st
iteration, and each antenna round's route reached 0 again; the stage's last
``check_antennas`` found no net. The whole stage took about an hour at 6
threads beside r12's detailed routing.

Sign-off (partial, SIGNOFF FAIL), against r10e (the ECO of 0c10ce9 on the
same database):

.. list-table::
   :header-rows: 1

   * - check
     - r10e
     - r10f
   * - setup at ss_100C_1v60
     - -0.383 ns, 11 endpoints
     - -0.744 ns, 33 endpoints, TNS -11.22 ns (``u_ref_unpack/read_ptr[0]``
       to ``s1_diff[17]``)
   * - hold, func and shift
     - pass at every corner
     - -0.123 ns (ss), -0.119 ns (tt), -0.077 ns (ff), ``scan_in[6]`` into
       ``u_core_reset/stage2_q`` (SCD); 2, 10 and 17 endpoints
   * - clocks
     - 1 port register over 0.5 ns (0.517 ns)
     - every item passes (the check fails only on its pending row, which
       has nothing left to fail)
   * - slew pins over 1.5 ns at ss
     - 900
     - 927 (worst 3.445 ns on two diodes of one net); 24 capacitance
       misses
   * - antenna
     - 11 nets
     - passes
   * - routing, parasitics
     - pass
     - pass

So the antenna rounds do what they should, and the scan ports' registers
count now, but the hold of one scan input broke and the setup of the r10
detours got worse again. The two findings below were read in OpenSTA
sessions on the r10 databases before and after this ECO, with sign-off's
slow SPEF or an extraction with the same rules; those diagnostic sessions
are not kept in the repository, and the figures are their printed lines.

Finding 1: the ECO timed port paths from the global route's reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC counts each port budget from the register nearest the mean clock
arrival (``at_mean_arrival``), chosen when the SDC is read. The ECO loaded
``5_1_grt.sdc``, which the global-route stage wrote with the register it
had chosen there, ``u_regfile/g_channel[1].g_word[25].shadow[30]``.
Sign-off, reading the SDC on the routed layout, chose
``u_line_delay/s9_pair[37]``. At ss on the r10f database their early
arrivals are 4.507 and 4.378 ns, so the input's data came 0.129 ns earlier
at sign-off than in the ECO: with the global-route SDC the session read
``scan_in[6]`` into ``stage2_q`` at +0.01 ns (repaired to the margin), with
the project SDC -0.12 ns, sign-off's figure.

Fix (a60a523): the ECO loads the database with an empty SDC, reads the
extracted SPEF, and only then sources the project SDC with the tree built,
so the reference registers are chosen on the routed layout. OpenSTA cannot
replace an input delay that has a reference pin, so the SDC is read once.
On the r10 database the ECO session then chose
``u_regfile/g_channel[1].g_word[29].shadow[28]`` and read that path at
+0.18 ns before any repair. The choice can still differ from sign-off's,
which is made per corner on the database after the ECO, with one corner
loaded: the hold margin of 0.05 ns is what covers it.

Finding 2: the ECO's routing moved the mean clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-register step balanced ``stage2_q`` to 0.040 ns of the ECO's mean
(late arrivals at the slow corner, 5.247 ns), and sign-off found it
0.430 ns after its own mean (midway between early and late, 4.609 ns at
ss). The mean itself had moved:

- the mean of the pre-ECO database is 4.983 ns (midway) with the ECO's own
  extraction and 4.989 ns with sign-off's via resistances (the kit's
  technology LEF; the platform's LEF has 0.377 ohm for via3 and 0.0058 for
  via4 against 3.41 and 0.38), so the extraction is not the cause;
- the arrival at ``clkbuf_0_clk/X`` is 1.410 ns before and 1.286 ns after
  the ECO, and at ``clkbuf_1_1_0_clk/X`` 2.182 and 1.712 ns, with the same
  cells at the same places: the trunk net ``clknet_0_clk`` was routed
  again by the ECO's detailed router (its wire on met1 to met4 before,
  met1 to met3 after), and its slew fell from 0.662 to 0.324 ns.

So the ECO's detailed routing, which rips up neighbours of the nets it
routes, can change the clock trunk after the port registers were balanced
against it. On r10 this moved every register of the gated branches 0.38 to
0.47 ns earlier and left the balanced port registers late; the ``clocks``
check still passed. This is open as a weakness of the stage: the balance is
not measured again after its routing.

r12: routing of 45ce4b3 from r11's tree
----------------------------------------

r12 is a checkout of the head in which the stage files up to the tree
(``4_cts.odb`` and before) were copied from r11, a clean checkout run at 8
threads whose stage inputs have the same content; global route, detailed
route, the ECO, the views, the project's scripts and sign-off run at 8
threads with ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--record``.

- Global route gave r11's figures exactly: setup -0.627 ns at the first
  route and -0.459 ns after the stage's repair, TNS -3.5 ns, hold +0.049 ns,
  117 slew and 14 capacitance misses, no overflow.
- Detailed routing (one pass, at most 24 iterations) took 1 h 23 min, with
  r13 routing beside it. Violations after each iteration, from the 0th:
  52,133, 37,990, 34,845, 10,922, 4,194, 2,184, 1,226, 748, 531, 474, 214,
  130, 97, 81, 78, 78, 6, 6, 6, 5, 5, 3, 3, 3 and 3. The 3 left are two shorts
  to the rails (met1 and met4) on two nets of the chroma sigma lookup of
  component 2 at x = 1,897 to 1,921 um, y = 1,238 to 1,246 um, under the
  south-west corner of the LINE1 bank, and a met4 width marker at the same
  place. 172 nets broke the antenna rule, as in r11 after its first pass.

r13: the same from a clean checkout
-----------------------------------

r13 is a clean checkout of 36dc9b4 (the head when it started, one comment
line of ``flow/pre_global_route.tcl`` apart from r12's flow up to routing)
built with ``make NUM_CORES=8`` up to ``5_3_fillcell.odb``, at low priority
beside r12. Its ``5_1_grt.odb``, ``5_2_route.odb`` and
``5_3_fillcell.odb`` are identical to r12's byte for byte (``cmp``), so
r12's stages up to routing are those of a clean checkout. r13 was stopped
in its ECO to leave the cores to r12's.

r12n: r12's routing without the ECO, whole sign-off
---------------------------------------------------

r12's ``5_3_fillcell.odb`` copied to ``5_route.odb`` in a copy of the
checkout, then ``make signoff`` at 6 threads (no record), to have the
figures of this routing before the ECO. SIGNOFF FAIL, 21 checks passing;
failed ``routing``, ``antenna``, ``drc``, ``lvs`` (the two shorts and
the 172 antenna nets above, which the routing stage now leaves to the ECO)
and ``record`` (the figures moved from r9n's); open ``slack``, ``clocks``,
``electrical``.

.. list-table::
   :header-rows: 1

   * - class
     - r9n (last full sign-off)
     - r12n
   * - setup at ss_100C_1v60
     - -2.874 ns, 105 endpoints
     - **+0.119 ns** (passes); +2.748 ns at tt, +3.632 ns at ff
   * - func hold
     - +0.017 ns at ff
     - -0.003 ns at ff (one SRAM ``din0`` pin), +0.009 ns at tt, +0.117 ns
       at ss
   * - shift hold
     - -2.309 ns, 511 endpoints at ss
     - -0.295 ns (31 endpoints at ss, 56 at tt, 98 at ff), APB transfer
       registers into the register file's shadow words
   * - port registers over 0.5 ns (ss)
     - 2 of 443
     - 1 of 443 (``u_line_delay/g_bank[5].wdata_q[12]``, 0.604 ns early)
   * - clock-pin slew at tt
     - 441.8 ps
     - 141.0 ps (passes)
   * - slew pins over 1.5 ns at ss
     - 5,212
     - 1,987 (worst 2.095 ns, test-enable pins of the register file's
       clock gates)
   * - capacitance misses at ss
     - 130
     - 70
   * - wire length
     - 3.548 m
     - 3.260 m
   * - power at tt
     - 120.1 mW
     - 118.9 mW (estimate: SRAM models typical only)
   * - static IR drop
     - 0.346%
     - 0.342%

Setup met at the slow corner before any ECO for the first time: the
detours of R22 are gone. What is left for the ECO is hold, shift hold, the
test-enable and long-net slew, one port register, the antennas and the two
shorts, which is what the stage is built for.

r12's ECO stage
---------------

The ECO's own lines on r12's routed database::

    ECO: port budgets count from apb_pclk,u_apb_bridge/xfer_wdata[21]$_DFF_P_/CLK
    ECO: port budgets count from clk,u_regfile/g_channel[1].g_word[4].shadow[5]$_DFF_P_/CLK
    ECO before: setup 0.119 ns, hold -0.002 ns, shift hold -0.293 ns, 1981 slew and 70 capacitance misses, 172 antenna nets, 2 nets in router violations
    ECO port clocks: 444 clk port registers, mean 4.727 ns, worst 0.635 ns from it, 26 early groups (123 registers), 2 late registers
    ECO port clocks: 26 groups changed; mean 4.733 ns, worst port register 0.281 ns from it, 0 over 0.5 ns (slow corner, derated)
    ECO shift hold before repair: -0.293 ns
    ECO shift hold after repair: 0.050 ns
    ECO: 767 nets rerouted

Its view agrees with r12n's sign-off: setup +0.119 ns against +0.119 ns,
1,981 slew misses against 1,987 pins. ``repair_design`` (case analysis on
the test enables lifted) found 86 nets over their slew limit and 8 over
capacitance, resized 65 cells and inserted 19 buffers; func repair added 20
hold buffers and shift hold 46, and left no leftover in either mode.

The detailed route that follows (at most 24 iterations) is far slower than
on r10: violations after each iteration from the 0th were 39,052, 23,931,
21,592, 12,277, 7,919, 5,661, 4,183, 3,596, 2,810, 2,168, 1,315, 977, 768,
627, 510, 460, 414 and 509, and the 10th to 17th iterations took 4 to 17
minutes each at 8 threads (r10f's ECO reached 0 at its 21st iteration
within about 40 minutes). The rest (up to six more iterations, new routes
for nets left in violations, the antenna rounds, then the views, the
scripts and the sign-off) could not finish before this work had to land,
so r12 was stopped in the 19th iteration, 2 h 45 min into the ECO's
detailed route, to give the cores to g5's routing (below). r12 has no
result after its ECO.

Trial drtx: what one incremental detailed route costs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of r12's ``5_3_fillcell.odb`` (4 threads): fillers removed,
incremental global route, the wires of 9 signal nets of 3 to 6 pins
destroyed, ``detailed_route -droute_end_iter 3``. The 0th iteration ended
at 5 violations and the three iterations took 6 minutes, down to the 3
markers that the routing stage had left. So the router redoes only what
changed, and the cost of r12's ECO route lies in what its repairs change.

Trial of the ECO's changed nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of a60a523 run on a copy of r12's routed database up to the
list of nets that lose their wires, then stopped (the same lines as r12's
own ECO, up to ``767 nets``). Of the 767 nets (4,972 pins, 114.8 mm of
half-perimeter):

- 490 are under 50 um (3.1 mm in all), 69 between 50 and 200 um;
- 208 are over 200 um and carry 103.8 mm and 4,134 pins: the largest are
  the new nets of ``repair_design``'s buffers on the scan-enable and
  test-enable trees (``net9159`` to ``net9171``, 70 to 90 pins, up to
  1.2 mm each), the trees' existing nets (``net6961``, ``net6967``,
  ``net6986``, 30 to 53 pins, up to 1 mm) and the placement buffers' nets
  of the line delay and the sigma lookups (``u_line_delay/net4817`` and
  its like, 30 to 46 pins, about 0.7 mm each), whose ``buf_2`` drivers
  were resized; they are the nets of sign-off's slew misses;
- 452 nets are new (29.8 mm).

So the ECO repairs at the end of the flow the slew that the global-route
stage did not see: its repair ended at 117 slew and 14 capacitance misses
on global-route parasitics, where the extracted layout has 1,981 and 70.
The ECO then has to route again about 100 mm of long multi-pin nets
through the densest part of the core. This is open: the repair belongs
before routing, with the test-enable trees kept to a fanout the router can
take and the placement buffers sized for the routed length, so that the
ECO is left with hold, the port registers and antennas.

The slew pins of r12n by net (our OpenSTA session on r12n's final database
with sign-off's slow SPEF and the func SDC, the violators of
``report_check_types -max_slew``): 1,975 pins on 86 nets. Seven nets of the
test-enable trees, each driven by a ``buf_16`` of ``repair_design`` with 86
to 150 loads, hold 663 of them (the worst, ``net6986``: 115 loads, 0.63 pF of
wire, 2.09 ns at the clock gates' ``SCE`` pins); most of the others are
nets of ``buf_2`` placement buffers with 20 to 46 loads over about 0.7 mm
in the line delay and the sigma lookups, where every load is over.

Trial g5: slew and capacitance margins at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

How far the global router's estimate falls short, read on r12's
``5_1_grt.odb`` (``estimate_parasitics -global_routing``, func SDC): the
worst net of the test-enable trees, ``net6986`` (115 ``SCE`` pins), has
0.50 pF of wire and 1.449 ns of slew there, against 0.63 pF and 2.095 ns
in r12n's sign-off, and the database has 849 slew pins over 1.5 ns on this
estimate (the stage's own report, 117, was taken before its antenna
diodes), against 1,987 once extracted.

g5 runs the global-route stage from r12's tree (6 threads) with the stage's
``repair_design`` given a 40% slew and a 30% capacitance margin
(``TNR_GRT_SLEW_MARGIN``, ``TNR_GRT_CAP_MARGIN`` in ``flow/route.mk``):

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (no margin)
     - g5 (40% / 30%)
   * - nets over slew / capacitance found by the repair
     - 10 / 14
     - 430 / 107
   * - cells resized, buffers inserted
     - 8, 3
     - 382, 176
   * - after the repair (stage's report): setup, hold, TNS
     - -0.459, +0.049, -3.5 ns
     - -0.462, +0.042, -3.3 ns
   * - after the repair: slew and capacitance misses
     - 117 and 14
     - 0 and 1
   * - end of stage: setup, hold, TNS
     - -0.43, +0.04, -3.73 ns
     - -0.43, +0.04, -3.33 ns
   * - slew pins over on the estimate of the final database
     - 849
     - 1 (``net8407``, 0.59 ns at the same ``SCE`` pin)
   * - overflow, wire length
     - 0, 4,099,717 um
     - 0, 4,109,246 um

The margins are in the flow since this trial. g5's detailed routing (8
threads, the head's routing stage) took 1 h 17 min. Violations after each
iteration, from the 0th: 50,962, 36,819, 34,335, 10,801, 4,016, 2,295,
1,412, 984, 726, 610, 165, 94, 90, 90, 5, 5, 2, 2, 2, 1, 1, 1, 1, 1 and 1
(r12: 3 at the end). The one left is a met4 short to VDD of ``net5237`` at
x = 1,920.8, y = 1,246.0 um, the place of r12's met4 short; 158 nets break
the antenna rule (r12: 172); wire length 3.264 m (r12: 3.274 m). g5 has no
ECO and no sign-off; its global route was run at 6 threads, so the head's
own run at 8 threads need not give the same database.
