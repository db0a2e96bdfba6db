Hand-off views and timing at synthesis (v1)
===========================================

Run v1 built the scripts that write the hand-off views and the timing figures
at synthesis on both kits. No routed database existed during the run, so the
views were written from a copy of the clock-tree database then in
``build/tnr`` (``4_cts.odb``, RTL 89faf89), kept in ``build/views/dev``.
Every figure of this record was made with one thread.

Reference netlist
-----------------

The IHP netlist in ``build/ihp`` was older than the RTL of commit affe801,
which only rewrote five constructs for Icarus, so ``make ihp-netlist`` would
rebuild it. We rebuilt it into ``build/views/ihp`` with ``NUM_CORES=2`` in 2
minutes 20 seconds, and synthesized the sky130 netlist of the same RTL into
``build/views/sky130`` for the same basis of comparison. The flow's own
sky130 synthesis (RTL 89faf89) differs from the new one by 11 cells.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area (um2)
     - ``clk`` setup, slow (ns)
     - ``clk`` hold, fast (ns)
   * - IHP, RTL 89faf89
     - 35,077
     - 620,434
     - 4.440
     - -0.318
   * - IHP, RTL affe801
     - 34,997
     - 620,652
     - 4.411
     - -0.318
   * - sky130, RTL 89faf89
     - 42,388
     - 317,563
     - 3.886
     - -0.029
   * - sky130, RTL affe801
     - 42,399
     - 317,224
     - 3.886
     - -0.029

Timing at synthesis
-------------------

``scripts/ihp_timing.tcl`` took 8 s on the IHP netlist and 11 s on the
sky130 one. The proposed ``ihp-timing`` rule ran both in 21 s. Its reports
(``build/views/ihp/synth_timing.txt`` and
``build/views/sky130/synth_timing.txt``) give the figures of
``doc/port_note.rst``. The worst sky130 setup slack over all checks at the
slow corner was first -26.4 ns, on recovery::

    u_blend/valid_s10$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__dfrtp_1)    0.16   26.53  -26.37 (VIOLATED)
    u_apb_bridge/u_core_rst_sync/stage1_q$_DFF_PN0_/D (sky130_fd_sc_hd__dfrtp_1)   12.46   32.33  -19.87 (VIOLATED)

Both come from the core reset synchronizer, which drives every core flop
with no buffer before placement. The report therefore gives each path group
apart (each clock, the bounded paths, recovery and removal) and the paths
into and out of the macros.

Views
-----

``PARASITICS=placement scripts/write_views.sh build/views/dev
build/views/dev_views 4_cts`` wrote the abstract, the netlist, both SDC
files, the three timing models and the IHP copy in 72 s. The proposed
``views`` rule, run with the results folder pointed at a link to the same
database, did the same in 60 s::

    VIEWS DONE abstract and netlist, 92448 instances, 44889 of them physical only
    VIEWS EARLY build/views/dev/4_cts.odb into build/views/dev_views, placement parasitics, no SPEF or GDS

The clock-to-output arc of ``pix_out_data[0]`` at the smallest load is 5.131
ns at ss_100C_1v60, 3.000 at tt_025C_1v80 and 2.109 at ff_n40C_1v95, so each
model carries its own corner.

The SDC drives ``clk`` with ``buf_4``. On this database the port net carries
0.499 pF, and the driver gives it 1.64 ns of delay and a slew of 2.1 ns at
ss_100C_1v60. A model written with the SDC as it stands had 7.228 ns on the
same arc, because ``write_timing_model`` counts the port's driver into every
arc. ``set_drive 0`` and ``set_input_transition 0`` on the clock ports after
the SDC left the model unchanged, so each corner session reads a copy of the
SDC in which the driving cell applies to ``[all_inputs -no_clocks]`` alone.

``write_sdc`` resolves the port budgets to ``-reference_pin`` on the tree's
registers, so the handed-over SDC needs no script of ours. It names the SRAM
derates by the Liberty library of the run-time copies in ``build/kit``.

The parasitics come from the kit's extraction rules
(``rules.openrcx.sky130A.max.calibre`` for ss_100C_1v60, ``nom`` for
tt_025C_1v80 and ``min`` for ff_n40C_1v95), one SPEF a corner. The
platform's ``rcx_patterns.rules`` holds a single corner. After reading each
SPEF back, the session fails on any driver that has a load but no
parasitics. Drivers without a load, such as the tree builder's dummy loads,
are counted and let pass. The extraction and that check were tried outside
the repository on a small routed block, where the three dummy loads were the
only unannotated drivers. They have not run on this design, which is not
routed yet.

Bad inputs
----------

Each script was run once on an input that must fail:

- ``write_views.sh`` without ``PARASITICS=placement`` on the same folder,
  which has no GDS::

      VIEWS FAIL missing input build/views/dev/4_cts.gds

- ``views_corner.tcl`` asked to extract the unrouted ``4_cts.odb``. The
  extractor found nothing and ``write_spef`` wrote no file, with no error of
  its own::

      [WARNING RCX-0107] Nothing is extracted out of 47305 nets!
      [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.
      Error: views_corner.tcl, 83 VIEWS FAIL no parasitics extracted from build/views/dev/4_cts.odb, so no build/views/dev_unrouted/tnr_top_ss_100C_1v60.spef

- ``views_corner.tcl`` with a copy of the func SDC that has no
  ``set_driving_cell`` line::

      Error: views_corner.tcl, 23 VIEWS FAIL expected one set_driving_cell on [all_inputs] in ..., found 0

- ``ihp_timing.tcl`` pointed at a database that does not exist::

      Error: ihp_timing.tcl, 13 TIMING FAIL missing input build/views/ihp_missing/1_synth.odb

Each stopped with exit status 1 and left no report or view behind. The
failed ``write_views.sh`` run also removed the early views that the run
before it had written into the same folder.

Not run
-------

- ``write_views.sh`` on a routed database, with its GDS and SPEF. The views
  in ``build/views/dev_views`` are early views from placement estimates.
- A check that the abstract and the timing models match the layout at the
  integrating level.

Read-back of the r7 views
-------------------------

``scripts/check_views.sh`` reads the hand-off views back and prints one line
a check. The LEF, the GDS and both netlists are read by
``scripts/check_views.py`` (klayout module), and the timing views by
``scripts/check_views.tcl`` in four OpenSTA sessions of one thread each: one a
corner with the ``func`` SDC, its model and its SPEF, and one for the
``shift`` SDC at ss_100C_1v60. It checks:

- every view is present and not empty;
- the LEF has the one macro ``tnr_top``, the GDS the one top cell
  ``tnr_top``, and the LEF signal pins and the GDS labels on the metal pin
  and label layers equal the 327 port bits of ``tnr_top.v``;
- the IHP netlist has module ``tnr_top`` with the same port bits and
  directions;
- each Liberty reads without a warning and has every port, in its direction,
  and both clock ports as clock pins with their insertion delay;
- every input has a setup and a hold arc to a clock and every output a
  clock-to-output arc, except ports that the ``func`` SDC holds by case
  analysis (``scan_en``, ``test_mode``), inputs that nothing reads (11, such
  as ``apb_penable``, ``apb_paddr[1:0]`` and ``ref_tdata[63:56]``) and
  outputs driven by a tie cell (``wb_tdata[63:56]``). The reset ports have
  a false hold path in the SDC, so a setup arc alone is accepted there;
- each SPEF reads onto the netlist without a warning, and
  ``report_parasitic_annotation`` shows no partially annotated driver and no
  unannotated driver that has a load. A driver without a load has no wire,
  and those are allowed and counted: 11 unread input ports, 147 unused tie
  cell outputs, 659 clock-tree dummy loads and 256 read data pins of the
  unused SRAM port 1;
- both SDC files read on the netlist without a warning.

On ``build/tnr/views`` (r7, written by ``make views``) the check took 61 s and
failed on every SPEF::

    VIEWS-CHECK FAIL spef ss_100C_1v60 read: tnr_top_ss_100C_1v60.spef read onto the netlist with 56075 warnings or errors, first: Warning 1650: build/tnr/views/tnr_top_ss_100C_1v60.spef line 528537, net ANTENNA_7214 not found.
    VIEWS-CHECK FAIL spef ss_100C_1v60 annotation: 1073 unannotated drivers, allowed without a load: 11 input ports, 147 tie-cell outputs, 659 clock-tree dummy loads, 256 SRAM outputs; 0 with a load; 921 partially annotated (apb_pwdata[0] apb_pwdata[5] ...
    VIEWS-CHECK FAIL 6 of 30 checks in build/tnr/views, logs in build/views-check/r7

The other 24 checks passed. ``scripts/views_physical.tcl`` leaves the antenna
diodes out of the netlist, but the SPEF, extracted from the database, names
them on 921 nets, so a reader stops annotating those nets where the first
diode node is. The views session itself read the SPEF onto the database, which
has the diodes, and saw no fault. A netlist written from the same database
with the ``CORE_ANTENNACELL`` masters kept (11,486 diodes) passes all 30
checks in 16 s with the other r7 views, with no warning from ``read_spef``
and no partially annotated driver. The fix is to keep the diodes in the
hand-off netlist. They have a Liberty model, so the netlist links as before.

``tests/views/bad_views.sh`` takes a good views folder, checks that it
passes, and then makes six bad copies, each linked to the good views except
for one file, and requires each to fail on its own check. With the folder
above as the good one, it took 89 s::

    VIEWS-TEST ok good: VIEWS-CHECK PASS 30 checks in build/views-check/fixed
    VIEWS-TEST ok lef_pin: VIEWS-CHECK FAIL lef pins: 326 signal pins, 1 ports without a pin: pix_out_data[3], 0 pins without a port, supplies VDD VSS
    VIEWS-TEST ok gds_label: VIEWS-CHECK FAIL gds pin labels: 326 port labels on the pin layers, 1 ports without a label: pix_in_sof, 0 other labels
    VIEWS-TEST ok lib_pin: VIEWS-CHECK FAIL liberty ss_100C_1v60 pins: 327 ports, 1 without a pin (pix_in_valid), 0 of another direction, extra pins VDD VSS
    VIEWS-TEST ok empty_spef: VIEWS-CHECK FAIL file tnr_top_tt_025C_1v80.spef: missing or empty in build/views-check/bad/empty_spef
    VIEWS-TEST ok missing_sdc: VIEWS-CHECK FAIL file tnr_top_shift.sdc: missing or empty in build/views-check/bad/missing_sdc
    VIEWS-TEST ok ihp_port: VIEWS-CHECK FAIL ihp netlist: module tnr_top found, 327 port bits, 1 missing: apb_pslverr, 1 extra: apb_perror, 0 of another direction
    VIEWS-TEST PASS every bad copy of build/views-check/fixed failed

Each Liberty also has plain input pins ``VDD`` and ``VSS`` that are not
ports of the netlist. The check names them and lets them pass.

Model against flat timing at ss (r7)
------------------------------------

We compared the ss_100C_1v60 model of r7 with flat timing of the same
database at ss: the r7 netlist (with its antenna diodes, as above), the
hand-off SPEF of ss and the hand-off ``func`` SDC, in OpenSTA. For an input
the flat figure is the setup or hold requirement at the port, taken back from
the slack and the port's arrival to the clock edge at the ``clk`` or
``apb_pclk`` port, without uncertainty. For an output it is the arrival at the
port on the latest and the earliest path. The model's figure is the worst of
its rise and fall constraints, or its clock-to-output at the 20 fF of the SDC.
All figures are in ns and are a record, not a check.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - setup or late output, flat / model
     - hold or early output, flat / model
   * - pixel input
     - ``pix_in_valid``
     - -2.189 / -2.502
     - 4.550 / 4.101
   * - pixel input
     - ``pix_in_data[0]``
     - -4.245 / -4.488
     - 5.173 / 4.730
   * - reference stream
     - ``ref_tvalid``
     - 0.819 / 0.507
     - 2.942 / 2.418
   * - reference stream
     - ``ref_tdata[0]``
     - -2.594 / -2.925
     - 4.121 / 3.569
   * - reference stream
     - ``ref_tready`` (out)
     - 7.902 / 6.758
     - 6.849 / 6.714
   * - pixel output
     - ``pix_out_valid``
     - 11.450 / 10.143
     - 9.572 / 9.624
   * - pixel output
     - ``pix_out_data[0]``
     - 7.990 / 6.762
     - 6.920 / 6.683
   * - write-back
     - ``wb_tready`` (in)
     - 2.477 / 2.049
     - 3.779 / 3.252
   * - write-back
     - ``wb_tdata[0]``
     - 7.639 / 6.454
     - 6.621 / 6.364
   * - APB
     - ``apb_psel``
     - 1.061 / 1.538
     - 1.000 / 0.186
   * - APB
     - ``apb_pwdata[0]``
     - -0.853 / -0.376
     - 1.428 / 0.628
   * - APB
     - ``apb_prdata[0]``
     - 3.329 / 2.439
     - 3.008 / 2.364

The model is more lenient than flat timing at every port but the APB
setup, by up to 0.55 ns at the core inputs, 0.8 ns on APB hold and 1.3 ns on
a late output.
Two runs of the same flat timing show where most of it comes from:

- With the SDC's derates set to 1.0, the core inputs agree within 0.13 ns.
- With the SDC copy that the model was written from (clock ports without
  the ``buf_4`` driver) and no derates, every input agrees exactly on setup
  and within 0.05 ns, the hold uncertainty, on hold.

So the model carries neither the 5% derates nor the clock uncertainty, and
the APB figures move by the ``apb_pclk`` port driver that the flat run keeps.
The outputs are still 0.02 to 0.77 ns later in flat timing in that last run
(``wb_tvalid`` 0.02, ``pix_out_data[0]`` 0.77), which we have not explained.
An integrator must add the uncertainty and derates to the model, and should
not take its output arcs at the east and west edges as bounds until that
difference is understood.

Model against flat timing at ss (r8n)
-------------------------------------

The same comparison on the views of r8n, made by ``scripts/views_compare.tcl``
(flat timing in OpenSTA, ``sta``) and ``scripts/views_compare.py`` (the model's
tables at 20 fF). Figures in ns, a record, not a check.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - setup or late output, flat / model
     - hold or early output, flat / model
   * - pixel input
     - ``pix_in_valid``
     - -1.167 / -1.481
     - 4.000 / 3.581
   * - pixel input
     - ``pix_in_data[0]``
     - -3.448 / -3.639
     - 4.259 / 3.858
   * - reference stream
     - ``ref_tvalid``
     - 1.256 / 0.895
     - 3.808 / 3.358
   * - reference stream
     - ``ref_tdata[0]``
     - -2.596 / -2.758
     - 4.216 / 3.812
   * - write-back
     - ``wb_tready``
     - 0.169 / -0.210
     - 4.020 / 3.540
   * - APB
     - ``apb_psel``
     - -0.645 / -0.842
     - 3.192 / 2.830
   * - APB
     - ``apb_pwdata[0]``
     - -1.881 / -2.100
     - 2.867 / 2.483
   * - reference stream
     - ``ref_tready``
     - 7.127 / 6.694
     - 6.364 / 6.601
   * - pixel output
     - ``pix_out_valid``
     - 8.081 / 7.596
     - 7.151 / 7.432
   * - write-back
     - ``wb_tdata[0]``
     - 8.112 / 7.625
     - 7.176 / 7.458
   * - APB
     - ``apb_prdata[0]``
     - 5.776 / 5.435
     - 5.214 / 5.420

As on r7, the model is more lenient than flat timing on inputs (it carries no
derate or uncertainty). On outputs its latest arrival is 0.3 to 0.5 ns early
and its earliest arrival 0.2 to 0.3 ns late, so a top that times hold against
these models sees up to 0.3 ns more margin than the flat netlist gives. This
is a weakness of the views, not yet fixed.

The read-back check of ``make views`` failed inside r8n on its arc check: the
11 unread inputs now keep a port buffer and antenna diodes in the hand-off
netlist, so they looked read. The check now counts an input read only through
unread buffers or diodes as unread, and passes all 30 checks on the r8n views.

Views of g5s
------------

``make views`` inside g5s (``runs/r14_closure.rst``) wrote every view from
its final database and ``scripts/check_views.sh`` passed all 30 checks: 327
ports in the netlist, LEF, GDS labels and each Liberty model; each SPEF read
onto the netlist with no warning and no partially annotated driver; both SDC
files read with no warning. g5s is not the closing database (it is not
signed off), so its views are a record and are not handed over.

The same comparison as above on g5s's views (``scripts/views_compare.tcl``
in ``sta``, then ``scripts/views_compare.py``). Figures in ns, a record, not
a check.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - setup or late output, flat / model
     - hold or early output, flat / model
   * - pixel input
     - ``pix_in_valid``
     - -0.891 / -1.166
     - 3.606 / 3.216
   * - pixel input
     - ``pix_in_data[0]``
     - -2.818 / -2.995
     - 3.630 / 3.251
   * - pixel input
     - ``pix_in_data[39]``
     - -2.894 / -3.066
     - 3.668 / 3.292
   * - reference stream
     - ``ref_tvalid``
     - 0.675 / 0.420
     - 3.470 / 3.062
   * - reference stream
     - ``ref_tdata[0]``
     - -2.805 / -2.977
     - 3.747 / 3.364
   * - write-back
     - ``wb_tready``
     - 0.974 / 0.615
     - 2.870 / 2.436
   * - APB
     - ``apb_psel``
     - -1.122 / -1.310
     - 3.293 / 2.928
   * - APB
     - ``apb_pwdata[0]``
     - -2.016 / -2.242
     - 3.017 / 2.629
   * - reference stream
     - ``ref_tready``
     - 6.538 / 6.139
     - 5.840 / 6.057
   * - pixel output
     - ``pix_out_valid``
     - 6.266 / 5.865
     - 5.603 / 5.803
   * - pixel output
     - ``pix_out_data[0]``
     - 6.424 / 6.015
     - 5.726 / 5.932
   * - write-back
     - ``wb_tvalid``
     - 6.463 / 6.067
     - 5.831 / 6.045
   * - write-back
     - ``wb_tdata[0]``
     - 6.819 / 6.393
     - 6.013 / 6.235
   * - APB
     - ``apb_pready``
     - 5.836 / 5.482
     - 5.275 / 5.481
   * - APB
     - ``apb_prdata[0]``
     - 5.843 / 5.501
     - 5.265 / 5.476

The pattern of r7 and r8n holds: on inputs the model is more lenient than
flat timing by 0.17 to 0.44 ns (no derate, no uncertainty); on outputs its
latest arrival is 0.34 to 0.43 ns early and its earliest 0.20 to 0.22 ns late.
``views_compare.py`` reads only the ``FLAT`` lines of the session's output,
which were taken out with ``grep`` for this run.

Views of r16 (release 1.0)
--------------------------

``make views`` inside r16 (``runs/r16_release.rst``) wrote every view from
its final database, the closing database of release 1.0, and
``scripts/check_views.sh`` passed all 30 checks: 327 ports in the
netlist, LEF, GDS labels and each Liberty model; each SPEF read onto the
netlist with no warning and no partially annotated driver; both SDC files
read with no warning. Release 1.0 hands these over, with the three timing
models replaced by those of v17 (below, review R30).

The same comparison as above on r16's views (``scripts/views_compare.tcl``
in ``sta``, then ``scripts/views_compare.py`` on its ``FLAT`` lines). Figures
in ns, a record, not a check.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - setup or late output, flat / model
     - hold or early output, flat / model
   * - pixel input
     - ``pix_in_valid``
     - -0.890 / -1.166
     - 3.605 / 3.216
   * - pixel input
     - ``pix_in_data[0]``
     - -2.817 / -2.995
     - 3.630 / 3.251
   * - pixel input
     - ``pix_in_data[39]``
     - -2.893 / -3.066
     - 3.667 / 3.292
   * - reference stream
     - ``ref_tvalid``
     - 0.676 / 0.420
     - 3.469 / 3.062
   * - reference stream
     - ``ref_tdata[0]``
     - -2.804 / -2.977
     - 3.746 / 3.364
   * - write-back
     - ``wb_tready``
     - 0.975 / 0.615
     - 2.869 / 2.435
   * - APB
     - ``apb_psel``
     - -1.122 / -1.309
     - 3.293 / 2.928
   * - APB
     - ``apb_pwdata[0]``
     - -2.016 / -2.242
     - 3.017 / 2.629
   * - reference stream
     - ``ref_tready``
     - 6.538 / 6.139
     - 5.840 / 6.057
   * - pixel output
     - ``pix_out_valid``
     - 6.266 / 5.865
     - 5.603 / 5.803
   * - pixel output
     - ``pix_out_data[0]``
     - 6.424 / 6.015
     - 5.726 / 5.932
   * - write-back
     - ``wb_tvalid``
     - 6.463 / 6.067
     - 5.830 / 6.045
   * - write-back
     - ``wb_tdata[0]``
     - 6.819 / 6.393
     - 6.013 / 6.235
   * - APB
     - ``apb_pready``
     - 5.835 / 5.481
     - 5.274 / 5.481
   * - APB
     - ``apb_prdata[0]``
     - 5.843 / 5.500
     - 5.264 / 5.475

The pattern of the earlier runs holds: on inputs the model is more lenient
than flat timing by 0.17 to 0.43 ns (no derate, no uncertainty); on outputs
its latest arrival is 0.34 to 0.43 ns early and its earliest
0.20 to 0.22 ns late.

Timing models without the input driver
--------------------------------------

The models of r16 were written from a copy of the ``func`` SDC in which the
``buf_4`` driving cell applied to every input but the clock ports.
``write_timing_model`` counts that driver into each input's setup and hold
arcs as well, not only into the clock ports' insertion. The integrating level
times its own driver into the pin capacitance of the model, so it would count
a driver twice: each input's hold requirement in the model was low by about
the delay of ``buf_4`` into its port net, and a hold miss at the top could
hide by as much.

Two models of r16's final database at ss_100C_1v60, one from the SDC copy as
it was and one with no ``set_driving_cell`` at all, both in OpenSTA with
r16's ss SPEF, differed only in the input constraints; for ``apb_psel`` the
hold requirement (rise) was 2.604 ns with the driver and 2.659 ns without.
``scripts/views_corner.tcl`` (399a127) now writes each model from a copy of
the SDC without its ``set_driving_cell`` line, so that every port is driven
ideally, and fails if the SDC has no such line on ``[all_inputs]`` or another
one besides it.

``scripts/write_views.sh`` of 399a127 on r16's final database (run v17, into
a folder outside the repository, one thread, 3 min 50 s) wrote GDS, LEF, both netlists, both
SDC files and the three SPEF files the same as r16's (the SPEF files differ
in their ``*DATE`` line alone), and ``scripts/check_views.sh`` passed all 30
checks on them. The three models differ from r16's in the scalar setup and
hold constraints of the inputs alone; the clock-tree-path arcs and every
output's clock-to-output tables are the same. The change, new model minus
r16's, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - hold requirement, 156 inputs
     - setup requirement, 158 inputs
   * - ss_100C_1v60
     - +0.038 (``apb_pwdata[16]``) to +0.123 (``ref_tdata[43]``)
     - -0.123 to -0.038
   * - tt_025C_1v80
     - +0.019 to +0.069 (``ref_tdata[43]``)
     - -0.069 to -0.019
   * - ff_n40C_1v95
     - +0.012 (``apb_pwdata[2]``) to +0.044 (``ref_tdata[43]``)
     - -0.044 to -0.012

So at ff_n40C_1v95, where the top checks hold, r16's models gave up to 44 ps
too much hold margin at the block's inputs. The new models' setup
requirements are lower by the same amounts, which the top's own driver delay
then takes up.

The new check was seen to fail once on each bad input, on r16's database at
ss_100C_1v60 with copies of the ``func`` SDC, each time with exit status 1
and no model or SPEF written:

- a second ``set_driving_cell`` on ``wb_tready`` added::

      Error: views_corner.tcl, 29 VIEWS FAIL .../two_drivers.sdc has a set_driving_cell on other ports than [all_inputs]

- the ``set_driving_cell`` line removed::

      Error: views_corner.tcl, 26 VIEWS FAIL expected one set_driving_cell on [all_inputs] in .../no_driver.sdc, found 0

Both comparisons on the views that 399a127's scripts wrote from r16's
database (v17): as before (``scripts/views_compare.tcl`` in ``sta``, then
``scripts/views_compare.py`` on its ``FLAT`` lines), and bare
(``VIEWS_COMPARE_BARE=1``, then ``views_compare.py`` with ``bare``), where the
flat run reads the hand-off SDC without its 173 driving cells and times with
derates of 1.0 and no clock uncertainty, the conditions the models are written
under. Figures in ns, a record, not a check.

.. list-table::
   :header-rows: 1

   * - interface
     - port
     - setup or late output, flat / model
     - hold or early output, flat / model
     - the same, bare flat / model
   * - pixel input
     - ``pix_in_valid``
     - -0.890 / -1.226
     - 3.605 / 3.273
     - -1.226 / -1.226; 3.273 / 3.273
   * - pixel input
     - ``pix_in_data[0]``
     - -2.817 / -3.050
     - 3.630 / 3.299
     - -3.051 / -3.050; 3.299 / 3.299
   * - pixel input
     - ``pix_in_data[39]``
     - -2.893 / -3.124
     - 3.667 / 3.344
     - -3.124 / -3.124; 3.344 / 3.344
   * - reference stream
     - ``ref_tvalid``
     - 0.676 / 0.358
     - 3.469 / 3.114
     - 0.357 / 0.358; 3.114 / 3.114
   * - reference stream
     - ``ref_tdata[0]``
     - -2.804 / -3.029
     - 3.746 / 3.408
     - -3.029 / -3.029; 3.409 / 3.408
   * - write-back
     - ``wb_tready``
     - 0.975 / 0.567
     - 2.869 / 2.484
     - 0.567 / 0.567; 2.484 / 2.484
   * - APB
     - ``apb_psel``
     - -1.122 / -1.356
     - 3.293 / 2.974
     - -1.356 / -1.356; 2.975 / 2.974
   * - APB
     - ``apb_pwdata[0]``
     - -2.016 / -2.286
     - 3.017 / 2.684
     - -2.286 / -2.286; 2.684 / 2.684
   * - reference stream
     - ``ref_tready`` (out)
     - 6.538 / 6.139
     - 5.840 / 6.057
     - 6.146 / 6.139; 6.067 / 6.057
   * - pixel output
     - ``pix_out_valid`` (out)
     - 6.266 / 5.865
     - 5.603 / 5.803
     - 5.887 / 5.865; 5.818 / 5.803
   * - pixel output
     - ``pix_out_data[0]`` (out)
     - 6.424 / 6.015
     - 5.726 / 5.932
     - 6.038 / 6.015; 5.948 / 5.932
   * - write-back
     - ``wb_tvalid`` (out)
     - 6.463 / 6.067
     - 5.830 / 6.045
     - 6.075 / 6.067; 6.057 / 6.045
   * - write-back
     - ``wb_tdata[0]`` (out)
     - 6.819 / 6.393
     - 6.013 / 6.235
     - 6.414 / 6.393; 6.250 / 6.235
   * - APB
     - ``apb_pready`` (out)
     - 5.835 / 5.481
     - 5.274 / 5.481
     - 5.499 / 5.481; 5.494 / 5.481
   * - APB
     - ``apb_prdata[0]`` (out)
     - 5.843 / 5.500
     - 5.264 / 5.475
     - 5.506 / 5.500; 5.483 / 5.475

Against flat timing with the SDC as it stands, the new models are more
lenient on the inputs by 0.22 to 0.41 ns on setup and 0.32 to 0.39 ns on
hold, and on the outputs their latest arrival is 0.34 to 0.43 ns early and
their earliest 0.20 to 0.22 ns late, as before. Timed bare, the flat netlist
agrees with the models within 1 ps on every input's setup and hold, and its
outputs arrive 6 to 23 ps after the models' arcs at 20 fF (latest and
earliest alike). So the differences of the first comparison are the 5%
derates and the clock uncertainty, which the models leave to the top, and the
SDC's input driver, which the top replaces with its own. The 6 to 23 ps on
the outputs are not explained; ``views_compare.py`` reads the models' tables
by linear interpolation between their load points (6.7 and 24.4 fF around 20
fF), which may account for part of it.

The bare run stops where the hand-off SDC has no driving cell to take out,
so that an SDC other than the one the views were written with does not pass
unnoticed. On a copy of v17's views with the driving cells taken out of
``tnr_top_func.sdc`` it stopped with exit status 1::

    Error: views_compare.tcl, 36 VIEWS-COMPARE FAIL no set_driving_cell in .../tnr_top_func.sdc

Views of r22 (release 1.1)
--------------------------

``make views`` inside r22 (``runs/r20_release.rst``) wrote every view from
release 1.1's final database, and ``scripts/check_views.sh`` passed all 30
checks. Run v22 (``runs/v22_release_reads.rst``) repeated the comparison with
flat timing on these views at all three corners, and timed each model as a
cell in OpenSTA (``scripts/views_model_timing.tcl``). Timed bare, flat timing
and the models agree within 1 ps on every input and output at every corner.
The 6 to 23 ps on v17's outputs came from ``views_compare.py`` reading the
tables at 0.020 pF, where OpenSTA adds the model pin's own capacitance (2.2 to
6.4 fF on the seven ports at ss_100C_1v60) to the load. With the hand-off SDC
as it stands the models are more lenient than flat timing by the derates, the
uncertainty and the input driver: at ff_n40C_1v95 by 0.135 to 0.154 ns on the
inputs' hold.
