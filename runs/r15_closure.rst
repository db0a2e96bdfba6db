The last ECO step, trials e2 and e3, and r15
============================================

r14 (``r14_closure.rst``) left two nets, both made by the antenna repairs
(review R29): ``net288``, the 1.37 mm wire from the ``scan_in[0]`` input
buffer to the head of scan chain 0, loaded by 71 diodes past its slew and
capacitance limits, and ``net5668``, over the antenna rule with six diodes
that the repair does not add to (``GRT-0243``). This record covers the step
that takes them (``flow/eco_last.tcl``), its trials on r14's ECO database,
and the clean run r15 of the flow with the step.

The step
--------

``flow/eco.tcl`` now writes ``5_4_eco.odb``. The Makefile extracts it at
the three corners (``flow/eco_extract.tcl``, as sign-off extracts: maximum
RC for ss, nominal for tt, minimum for ff), and ``flow/eco_last.tcl`` reads
it with that SPEF and the func SDC and writes ``5_route.odb``:

- It lists the nets over the antenna rule (``check_antennas``) and the nets
  with a pin over its slew or capacitance limit at any corner
  (``report_check_types -max_slew -max_capacitance -violators``). Only nets
  that carry diodes are its own; any other miss is left for sign-off to
  report.
- A net of the second kind loses its diodes and gets a chain of ``buf_4``
  from its driver towards the mean position of its loads, one every 400 um
  (``TNR_ECO_LAST_SPAN`` in ``flow/route.mk``), the last driving every
  load. A net of the first kind loses its diodes, so that the repair sees
  it again with its whole route.
- Cells that were there before are locked during legalization, so only the
  new buffers move. The changed nets lose their wires and get an
  incremental global route, then a detailed route of at most 24
  iterations, with up to three reroutes of the nets in any violation left,
  then diode rounds with a 10% margin until one adds none (at most three),
  as in the ECO stage. Fill follows.

Trial e2: the router's state after DRT-1231
-------------------------------------------

On a copy of trial e1's folder (r14's ECO output, equal byte for byte to
r14's ``5_route.odb``, and its extraction at 6 threads), 8 threads. The
step found what r14's sign-off found::

    ECO last before: setup 0.236 ns, hold 0.029 ns, 73 slew and 1 capacitance misses
    ECO last: 1 antenna nets, 1 nets over slew or capacitance; buffered: net288; diodes again: net5668
    ECO last: net288 loses 71 diodes
    ECO last: net5668 loses 6 diodes
    ECO last: net288, 1376 um from driver to loads, 3 buffers
    ECO last: 5 nets rerouted

The detailed router stopped in its 0th iteration as in trial e1::

    [ERROR DRT-1231] Pin u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B does not have access point

The first version of the step caught the stop, gave that pin's net
(``net5241``) a new global route and ran the router again in the same
session. The second run's 0th iteration started at the 2,987 violations
at which the first had stopped and ended at 63,664 (29,387 met1 shorts),
and the 1st iteration at 54,056 by 60%: the router kept the stopped run's
state. We stopped the trial there.

So the step now writes the net of each pin that stops the router to
``5_5_eco_last_access.txt`` and leaves with ``5_5_eco_last.retry``; the
Makefile runs it again from the start (at most eight times), and the nets
listed lose their wires with the changed nets and get a new global and
detailed route. A net that stops the router twice stops the flow.

Trial e3: the step on r14's ECO database
----------------------------------------

A copy of r14's clean-run folder with e1's ``5_4_eco.odb`` (r14's ECO
output) and the flow of commit 4a7d24a, ``make NUM_CORES=8 signoff`` from
the extraction of ``5_4_eco.odb`` on (8 threads, as r14). Run 1 of the step
stopped on the same pin; run 2 listed the net and went on::

    ECO last: nets rerouted after DRT-1231 in an earlier run: net5241
    ECO last: 6 nets rerouted

Its detailed route went from 4,515 violations after the 0th iteration
through 2,549, 2,329, 1,293, 835, 635, 520, 442, 296, 212 and 146 to 8
after its 24th. The reroute round of the nets in those violations (12 nets)
went from 496 to 13 in 16 iterations, and the second round (17 nets) stood
at 150 after four iterations when we stopped the trial. The 13 violations
left by the first round (12 shorts and one spacing violation on met1 and
met2) lie within 25 um of (1,910, 1,230) um, between two loads of
``net5668`` (``_5932_`` at (1,909.5, 1,226.7) and ``_4585_`` at (1,890.6,
1,207.7) in ``u_motion/g_component[2].g_chroma.u_sigma_lut``), among the
sigma-table and register-file nets that pass there. The new route of
``net5668`` through that crowded spot is what the router could not settle.
Until the stop, each iteration took 2 to 3 minutes; from 23:10 the trial
ran at the lowest priority beside r15 (below) until 00:40.

Why ``net5668`` was over the rule: the antenna report of the step lists 11
gate pins on it, one of them over the rule
(``u_motion/g_component[2].g_chroma.u_sigma_lut/_4691_/C1``, met3 side
ratio 465.6 against 400), and none of its six diodes sits beside that gate
(the nearest at (1,979.8, 1,166.9) um, the gate at (1,997.3, 1,226.7) um).
The global-route stage's repair placed them for the gates over the rule
then, and after the ECO's rerouting another gate broke it, which the ECO's
rounds did not take because the net already had diodes (``GRT-0243``).

The step was therefore changed: a net over the antenna rule that carries
diodes keeps its wires and its diodes and gets one diode of the same master
beside each gate pin that the report shows over the rule. Only the new
cells move in legalization, and the router joins the diode to the net's
wires, as after each diode round of the ECO. ``net288`` is handled as
before.

Trial e4: the changed step on r14's ECO database
------------------------------------------------

As e3, with the flow of commit 1f383ea (8 threads), from 00:41. Run 1 of
the step stopped on ``net5241``'s pin as before; run 2::

    ECO last: 1 antenna nets, 1 nets over slew or capacitance; buffered: net288; diodes added: net5668
    ECO last: net288 loses 71 diodes
    ECO last: net5668 gets eco_last_diode_1 (sky130_fd_sc_hd__diode_2) beside u_motion/g_component\[2\].g_chroma.u_sigma_lut/_4691_/C1
    ECO last: net288, 1376 um from driver to loads, 3 buffers
    ECO last: nets rerouted after DRT-1231 in an earlier run: net5241
    ECO last: 5 nets rerouted

The detailed route went 155, 19, 26, 20, 20 and 0 violations in six
iterations, the diode round added none, and the step ended with::

    ECO last: 0 antenna nets left:
    ECO last after (changed nets estimated from placement, the rest extracted): setup 0.139 ns, hold 0.029 ns, 0 slew and 0 capacitance misses

``5_route.odb`` was written at 00:57, 16 minutes after the start. The final
stage, the views (30 checks passed), ``make check-floorplan``, ``make
clock-report``, ``make scan-shift``, ``make compare-kits``, ``make
fourstate`` and ``make ihp-timing`` all passed, and the sign-off command
(no record) ended at 01:44::

    PASS  antenna      1 of 1 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 277 s
    FAIL  slack        41 of 42 items passed, 278 s
            fail setup/func/ss_100C_1v60: -0.11182 ns (at least 0), scan_in[0] to u_apb_bridge/apb_prdata[4]$_DFF_PN0_/SCD; 1 of 16743 endpoints miss, by 0.1118 ns in all
    FAIL  record       18 of 19 items passed, 0 s
            fail setup_slack_ns: -0.11182, recorded as 0.23683 (within 0.267)
    SIGNOFF FAIL tnr (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Both antenna and electrical now pass; every other figure equals r14's to
the third decimal or near it (hold +0.029 ns, port registers within 0.296
ns, clock-pin slew 114.0 ps, 119.2 mW, IR 0.342%, router and DRC clean,
LVS clean), with 61,563 cells placed (67 fewer: 71 diodes off, 3 buffers
and 1 diode on). The one new miss is the path that the step rebuilt. In
``func`` the SDC bounds ``scan_in[0]`` into the chain's head, an
``apb_pclk`` flop, at 13.333 ns with the port's 6.0 ns input delay, which
counts from the mean ``clk`` arrival (4.72 ns here), so 2.6 ns remain for
the wire and the setup::

    6.0000   10.7223 ^ input external delay
    0.0284   10.7507 ^ scan_in[0] (in)
    0.2951   11.0458 ^ input289/X (sky130_fd_sc_hd__buf_4)
    0.4453   11.4911 ^ eco_last_buf_1/X (sky130_fd_sc_hd__buf_4)
    0.6147   12.1058 ^ eco_last_buf_2/X (sky130_fd_sc_hd__buf_4)
    0.6676   12.7734 ^ eco_last_buf_3/X (sky130_fd_sc_hd__buf_4)
    0.0347   12.8081 ^ u_apb_bridge/apb_prdata[4]$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
   13.3330   max_delay
   -0.6368   library setup time
   -0.1118   slack (VIOLATED)

The ``buf_4`` repeaters are too weak at ss_100C_1v60 for 61 to 105 fF of
wire each. On e4's final database with its ss SPEF and the func SDC, an
OpenSTA session (``openroad``, the kit's ss Liberty and the SRAM views)
read -0.108 ns on that path (sign-off -0.112), and with the three repeaters
replaced in place (``replace_cell``) by ``buf_8``, ``buf_12`` and
``buf_16`` +0.382, +0.445 and +0.429 ns; the worst setup of the block was
then +0.238 ns elsewhere in each case. Replacing the input buffer too gave
0.08 ns more; it is the flow's port buffer and stays. The step now uses
``buf_12`` (``TNR_ECO_LAST_BUFFER`` in ``flow/route.mk``). The step's own
figure after routing (setup 0.139 ns) timed the changed nets from
placement and did not show the miss.

Trial e5: the step with buf_12 repeaters
----------------------------------------

As e4, with the flow of commit 7598ead (8 threads), from 01:50. The step
printed the same lines as in e4 (``DRT-1231`` on ``net5241`` in run 1, then
5 nets rerouted); the legalization of the three ``buf_12`` moved them at
most 12.6 um. The detailed route went 177, 18, 27, 20, 20 and 0 violations,
the diode round added none, and::

    ECO last: 0 antenna nets left:
    ECO last after (changed nets estimated from placement, the rest extracted): setup 0.234 ns, hold 0.029 ns, 0 slew and 0 capacitance misses

``5_route.odb`` was written at 02:04, 14 minutes after the start. The final
stage, the views (30 checks passed) and the project's scripts all passed,
and the sign-off command (no record, from 02:22) ended at 02:43::

    PASS  antenna      1 of 1 items passed, 174 s
    PASS  electrical   19 of 19 items passed, 183 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 283 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  ir           2 of 2 items passed, 411 s
    PASS  lvs          11 of 11 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(``lock`` is not applicable in the trial's folder, which has no copy of the
locked limits beside it; the checkout's ``make test`` runs it.) Figures:
setup +0.237 ns at ss_100C_1v60 (+0.236572), +2.612 ns at tt_025C_1v80 and
+3.542 ns at ff_n40C_1v95; hold +0.029 ns at worst in both modes; port
registers within 0.296 ns of the mean; clock-pin slew 114.0 ps; 119.2 mW;
IR drop 0.342%; 40,892 logic cells and 61,563 placed; cell area 583,085
um2; 3.276 m of wire. e5 is a trial on a copied database, not the clean run
that the release needs; the figures of the README stay r14's until that
run.

r15: a clean run of 4a7d24a at 14 threads
------------------------------------------

``make NUM_CORES=14 signoff SIGNOFF_ARGS="--record --release"`` in a fresh
clone of 4a7d24a (the step's first form, with ``buf_4`` repeaters and the
reroute of ``net5668``), from 22:40, beside the trials. The thread count
went from 8 to 14 so that a whole run fits a working day. Synthesis through
the tree took 26 minutes and global route 8; detailed routing took 68
minutes beside trial e3. Its ``3_place.odb`` and ``4_cts.odb`` are byte for
byte r14's, its ``5_1_grt.odb`` differs in bytes and writes the same
``route.guide``, and its ``5_3_fillcell.odb`` is byte for byte r14's: the
flow up to there does not depend on the thread count. Its ECO printed the
same violation counts as r14's for every iteration of its first detailed
route and of its first antenna round as far as it came.

r15 was stopped at 02:55, in its ECO's last detailed route after the third
antenna round: up to there its ECO printed the same violation count as
r14's for each of 60 iterations, and the same diode counts (342, 70 and
11). Its step would have been e3's, which no longer is the flow's. The
release run is a clean ``make signoff SIGNOFF_ARGS="--record --release"``
at the head, at 14 threads.
