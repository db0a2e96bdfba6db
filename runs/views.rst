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
