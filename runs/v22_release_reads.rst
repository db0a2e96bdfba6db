Reads of the release 1.1 database (v22)
=======================================

Run v22 read r22's hand-off views (``make views`` of r22, the clean release
run of 1fc90c7, from its final database), v17's views of r16's final
database (``runs/r17_rebuild.rst``), and r22's and r16's flow logs, with the
project's scripts. Nothing was built or rebuilt: every figure below comes
from those runs' files as they left them. Each script ran with one thread in
``sta`` (or ``python3``) and took under 20 seconds. The figures are records,
not checks; the sign-off of r22 judges the design. ``make views-compare``
and ``make clock-nets`` run the first two reads on the views of ``build/``;
run with ``VIEWS`` and ``KIT_DIR`` pointed at r22's folders, they gave the
same figures (1 min 38 s for both).

Three items of the open list are read here: the timing models against flat
timing on r22 (last done on r16, v17), the tree's slow nets and late
registers on the routed database (last seen at the tree stage, trial t20),
and why the ECO's antenna rounds cost minutes in r22 where r16's cost hours.

Timing models against flat timing
---------------------------------

``scripts/views_compare.tcl`` now takes the corner from
``VIEWS_COMPARE_CORNER`` (ss_100C_1v60 unless set), and the new
``scripts/views_model_timing.tcl`` times one model as a cell: a wrapper
netlist with one instance of ``tnr_top``, propagated clocks that are ideal
up to the model's clock pins, every input driven ideally with no input
delay, and 0.020 pF on each output, the hand-off SDC's load. From its slacks
the script derives each input's setup and hold requirement and each output's
arrival. ``scripts/views_compare.py`` sets three figures side by side: flat
timing, the model's table read at 0.020 pF (``table``, as in every earlier
comparison), and the model timed in OpenSTA (``sta``).

With ideal clocks OpenSTA takes the model's clock-tree-path latency out of
its clock-to-output arcs: ``pix_out_data[0]`` read 1.039 ns at ss_100C_1v60
against 5.114 ns in the table at the same load. The script therefore
propagates the clocks, as a top does once its tree is built.

Timed bare (``VIEWS_COMPARE_BARE=1``: the hand-off SDC without its 173
driving cells, derates of 1.0, no clock uncertainty, the conditions under
which the models are written), flat timing and the model timed in OpenSTA
agree within 1 ps on all 30 figures at each of the three corners, outputs
included. The model's table read at 0.020 pF is up to 22 ps early on the
outputs at ss_100C_1v60 (12 ps at tt_025C_1v80, 8 ps at ff_n40C_1v95) and
exact on the inputs. OpenSTA loads a model's output pin with the external
0.020 pF and the pin's own capacitance from the model as well (2.2 to
6.4 fF on the seven ports at ss_100C_1v60): ``report_net`` gives 0.0257 pF
on ``pix_out_data[0]``, whose model pin carries 0.0057 pF. The same two scripts on v17's views of
r16's database, at ss_100C_1v60, gave the bare outputs within 1 ps of the
model timed in OpenSTA on all 14 output figures. So the 6 to 23 ps that v17
found on r16's outputs, left unexplained until now, came from the comparison
script's own reading of the tables, not from the models.

The three corners' models carry their own corners' delays. Each is written
in an OpenROAD session of its own (``scripts/write_views.sh``), so that the
fast model cannot get the slow corner's clock-to-output. ``pix_out_data[0]``
at 20 fF external load, timed in OpenSTA:

.. list-table::
   :header-rows: 1

   * - corner
     - clock to ``pix_out_data[0]``, late (ns)
     - largest bare difference, flat against model (ps)
     - table at 0.020 pF against model, outputs (ps)
   * - ss_100C_1v60
     - 5.114
     - 1
     - up to 22
   * - tt_025C_1v80
     - 2.751
     - 1
     - up to 12
   * - ff_n40C_1v95
     - 1.788
     - 1
     - up to 8

Flat timing with the hand-off SDC as it stands (5% derates, 0.4 ns setup and
0.05 ns hold uncertainty, the ``buf_4`` input driver) against the model timed
in OpenSTA. Flat minus model, in ns, over the 8 inputs and 7 outputs of
``views_compare.tcl``:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup requirement
     - input hold requirement
     - output, latest arrival
     - output, earliest arrival
   * - ss_100C_1v60
     - +0.177 to +0.363
     - +0.282 to +0.347
     - +0.302 to +0.361
     - -0.194 to -0.176
   * - tt_025C_1v80
     - +0.101 to +0.198
     - +0.181 to +0.213
     - +0.166 to +0.197
     - -0.106 to -0.095
   * - ff_n40C_1v95
     - +0.065 to +0.128
     - +0.135 to +0.154
     - +0.108 to +0.127
     - -0.069 to -0.061

So, as on r16, the models are more lenient than flat timing by the derates,
the uncertainty and the input driver, which they leave to the integrating
level. At ff_n40C_1v95, where the top checks hold, that is 0.135 to 0.154 ns
on the inputs' hold and 61 to 69 ps on the outputs' earliest arrival.

Each new script stopped with exit status 1 on a bad input, seen once each on
r22's views:

- ``views_model_timing.tcl`` asked for a corner that has no model::

      Error: views_model_timing.tcl, 22 MODEL-TIMING FAIL missing input .../tnr_top_ss_125C.lib

- ``views_compare.py --model`` on a copy of the ff report without the line of
  ``pix_out_data[0]``'s earliest arrival::

      VIEWS-COMPARE FAIL no MODEL figure for pix_out_data[0] min in .../model_short.log

- ``views_compare.py`` on a flat report with a port that has no path::

      VIEWS-COMPARE FAIL unparsed line in .../flat_none.txt: FLAT pix_out_data[0] output min none

Clock nets and late registers on the routed database
----------------------------------------------------

The new ``scripts/clock_net_slew.tcl`` walks each clock tree from its port
through buffers, inverters and clock gates in the hand-off netlist with its
SPEF and ``func`` SDC, at one corner, and reports each tree net's slowest
slew at its loads and its capacitance, and the arrival at every sink (clock
pins of flops, latches and SRAMs; antenna diodes and the tree builder's
dummy loads left out). It takes the SDC's derates out, so that its arrivals
are the sign-off's: ``u_regfile/g_channel[0].g_word[8].shadow[7]$_DFF_P_/CLK``
reads 4.054 ns at ss_100C_1v60, where sign-off's port-skew check gives 4.058
ns. It found 2,633 tree nets and 7,456 sinks, the sign-off's 7,456 clock
pins, 7,368 of them on ``clk``, and no sink without an arrival.

Slowest tree nets of each kind, slew at the slowest load:

.. list-table::
   :header-rows: 1

   * - net kind (number of nets)
     - slowest net
     - load (fF, ss)
     - slew ss_100C_1v60 (ns)
     - slew tt_025C_1v80 (ns)
     - at the tree stage (ss)
   * - upper nets of the ungated branch (6)
     - ``clknet_2_3_0_clk_regs``, 10 loads
     - 622.5
     - 0.941
     - 0.590
     - 1.05 (t20, a leaf copy's input)
   * - register-file static root nets (132)
     - ``static_root_62_net``, 29 loads
     - 547.6
     - 0.815
     - 0.505
     - 0.7 (t20)
   * - upper nets of the gated tree (22)
     - ``clknet_4_9_0_clk``
     - 400.9
     - 0.628
     - 0.396
     - not measured
   * - ``clk`` root buffer's net (1)
     - ``clk_root7485``
     - 345.2
     - 0.572
     - 0.372
     - not measured
   * - register-file static leaf nets (1,152)
     - ``static_clkbuf_105_net_7``
     - 71.8
     - 0.210
     - 0.126
     - not measured

Every one is within the design's 1.5 ns ``set_max_transition``, and the
sign-off's clock-pin slew (126.4 ps at tt, limit 150) is met at the sinks.
The static root nets are 0.1 ns slower once routed than trial t20's tree
stage estimated. Both kinds of slow net drive buffer inputs only, so their slew
costs insertion delay and short-circuit current in the buffers they drive,
not clock-pin slew.

Sinks against the mean rising arrival of the 7,368 ``clk`` sinks (3.689 ns
at ss_100C_1v60, 2.052 at tt_025C_1v80, 1.336 at ff_n40C_1v95):

- The ungated blend register ``u_blend/valid_s10$_DFF_PN0_``, which trial
  t20 put 1.45 ns after the mean at ss on placement parasitics, arrives at
  3.315 ns on the routed database, 0.374 ns before the mean, on the leaf net
  ``clknet_leaf_32_clk_regs``. t20 is not the release tree (t21 is, whose
  record does not name this register), and where between t20 and r22's
  final database it moved was not read. The ungated leaves' registers
  (167 sinks) arrive 2.982 to 3.467 ns.
- The latest ``clk`` sink is
  ``u_regfile/g_channel[0].g_word[11].active[10]$_DFF_P_/CLK`` at 4.156 ns,
  0.467 ns after the mean; the register file's static leaves (4,177 sinks)
  arrive from 3.006 to 4.156 ns. The earliest are the register file's two
  enable registers behind their own gates, 2.746 and 2.751 ns (0.94 ns
  before).
- The port registers that the ECO delayed (``eco_port_clock_*``, 92 sinks)
  arrive 3.631 to 3.818 ns, and sign-off's furthest port register is
  0.368 ns from its port-register mean.

The script stopped with exit status 1 when asked for a pin that is no clock
sink::

    Error: clock_net_slew.tcl, 182 CLOCK-NET-SLEW FAIL nonesuch/CLK is no clock sink

Why the ECO's antenna rounds now cost minutes
---------------------------------------------

The new ``scripts/route_log_summary.py`` lists each detailed-routing call of
a flow log: the antenna repair ahead of it, the violations after each
iteration and the call's elapsed time. On r16's logs (14 threads) and r22's
(7 threads):

.. list-table::
   :header-rows: 1

   * - stage and call
     - r16: edits ahead, iterations, minutes, violations after the first iteration
     - r22: the same
   * - detailed routing (``5_2_route``)
     - all nets; 24; 70.8; 57,077, ending at 1
     - all nets; 13; 27.9; 46,810, ending at 0
   * - ECO, after the timing edits
     - 507 nets rerouted, 104 cells moved; 22; 61.0; 9,767
     - 544 nets rerouted, 81 cells moved; 4; 1.2; 282
   * - ECO, antenna round 1
     - 342 diodes; 17; 46.5; 23,615
     - 284 diodes; 9; 8.8; 9,624
   * - ECO, antenna round 2
     - 70 diodes; 14; 24.3; 5,695
     - 54 diodes; 5; 1.7; 1,058
   * - ECO, antenna round 3
     - 11 diodes; 23; 30.5; 2,857
     - 10 diodes; 6; 1.7; 332
   * - ECO, all four calls
     - 162.3 minutes
     - 13.4 minutes

Both ECOs made the same number of antenna rounds, with edits of about the
same size, and each call's track assignment covered the whole design in both
(465,112 guides in r16, 406,297 in r22). What differs is how many
violations the same size of edit leaves after the router's first iteration:
35 times as many after the timing edits in r16, and 2.5 times as many after
the first round's diodes. Shorts on met1 to met3 are most of them in both
runs (r16's first ECO call: 3,959 on met1, 2,771 on met2, 798 on met3 of
9,767). Each of r16's iterations then took 1.5 to 4 minutes at 14 threads,
and r22's under 1.2 at 7. r16's routing carried 3.27 m of wire and 448,532
vias into the ECO, r22's 3.11 m and 401,138, with 61,563 placed cells
against 57,644 and 5,062 ``clkbuf_16`` against 528. So the hours of r16's
antenna rounds were spent repairing the violations that each edit left in a
denser routing, not on the rounds themselves. Which nets the first
iteration's shorts lie on, and whether it is the density of wires or of
cells round the edits that sets their number, was not read.

The summary stopped with exit status 1 on a log with no detailed routing
(``3_3_place_gp.log``) and on r22's ECO log cut at its 700th line, and it
reports r16's first last-step log, which stopped on ``DRT-1231`` before its
first iteration, as a call that does not end.
