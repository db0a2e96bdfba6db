Runs
====

All runs are of the full design on sky130hd with ``SEGMENTS`` = 32, timed in
``func`` with the project's SDC: setup at ss_100C_1v60, hold at ff_n40C_1v95,
ideal clocks and placement parasitics. The SRAMs have a typical view only, so
every figure on a path through a macro is an estimate. Area is the design area
that ``report_design_area`` gives after detailed placement (cells, taps and
macros). Overflow is the global placer's final density overflow, for r3 also
the edge overflow of the flow's global-route probe, and for g1 and g2 that of
the global router after a stock tree. Nothing has been routed in detail yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r1
     - before 19a189e
     - detailed placement
     - -0.48
     - -49.85
     - 0.16
     - 0.10
     - not routed
     - 2,524,415
     - ``r1_placement.rst``
   * - r2
     - 19a189e
     - detailed placement
     - -0.97
     - -107.63
     - 0.14
     - 0.10
     - not routed
     - 2,550,399
     - ``r2_unit_regions.rst``
   * - r3
     - 19a189e
     - detailed placement
     - 0 (slack 0.57)
     - 0
     - 0.11
     - 0.10, probe 68
     - not routed
     - 2,532,084
     - ``r3_placement.rst``
   * - r4
     - 89faf89
     - detailed placement
     - 0 (slack 0.31)
     - 0
     - 0.16
     - 0.10
     - not routed
     - 2,530,492
     - ``r4_placement.rst``
   * - g1
     - 19a189e
     - global route after a stock tree, stopped in repair
     - not timed
     - not timed
     - not timed
     - 0 after extra iterations
     - not routed
     - as r3
     - ``grt_probes.rst``
   * - g2
     - 89faf89
     - global route after a stock tree, stopped
     - not timed
     - not timed
     - not timed
     - not zero when stopped
     - not routed
     - as r4
     - ``grt_probes.rst``

``floorplan.rst`` derives the outline, macro positions, grid and pins,
``sizing.rst`` records the cell count and the choice of ``SEGMENTS``, and
``checks.rst`` the flow's own checks on bad inputs.
