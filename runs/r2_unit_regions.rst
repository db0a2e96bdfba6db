r2: unit regions
================

We tried to hold the units where the plan draws them: the bridge, register
file, unpacker, raster control and detector in the core west of the SRAM
rows, and the blend and output in the channel under LINE2 and LINE5. Each was
a region with a group of its instances, used by global placement and removed
before detailed placement (the detailed placer pushes every buffer that is
not a member out of a region). RTL at commit 19a189e, ``SEGMENTS`` = 32.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - setup WNS
     - -0.48 ns
     - -0.97 ns
   * - setup TNS
     - -49.85 ns
     - -107.63 ns
   * - hold WNS (ideal clocks)
     - 0.16 ns
     - 0.14 ns
   * - design area
     - 2,524,415 um2
     - 2,550,399 um2
   * - worst slew
     - 182.9 ns on ``scan_en``
     - 1.57 ns against 1.50 (11 pins)

The violations by start and end unit:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack
   * - ``wb_tready``
     - ``u_output``
     - 143
     - -0.97 ns
   * - ``u_output``
     - ``wb_tdata`` ports
     - 27
     - -0.77 ns
   * - ``u_ref_unpack``
     - ``u_motion`` (sigma lookup)
     - 15
     - -0.76 ns
   * - ``u_regfile``
     - ``u_blend``
     - 1
     - -0.01 ns

Diagnosis
---------

- The front end filled its 612 um strip at the placement density of 0.5 and
  became tall and narrow. The index of a sigma lookup now crosses it through
  five buffers of 1.3 to 1.6 ns each::

    1.565    1.565 ^ u_ref_unpack/s1_ref[5]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
    1.512    3.077 ^ place6512/X (sky130_fd_sc_hd__buf_4)
    1.568    4.644 ^ .../u_sigma_lut/place6511/X (sky130_fd_sc_hd__buf_4)
    1.380    6.024 ^ .../u_sigma_lut/place6507/X (sky130_fd_sc_hd__buf_4)
    1.269    7.293 ^ .../u_sigma_lut/place6506/X (sky130_fd_sc_hd__buf_4)
    1.431    8.725 ^ .../u_sigma_lut/place6505/X (sky130_fd_sc_hd__buf_2)
    ...                 .../u_sigma_lut/s2_word[15]$_DFF_P_/D, slack -0.758

- The output unit spread over its region, and the FIFO head multiplexer reaches
  the ``wb_tdata`` ports through the same delay-cell port buffer as in r1
  (1.51 ns on ``wb_tdata[21]``).
- The ``scan_en`` repair worked: the 182.9 ns slew is gone.

Decision
--------

The regions are dropped. The placer's own arrangement, with the logic along
the west half of the channel next to the mask and line-delay banks, times
0.5 ns better, so we do not follow the plan's drawing of the front end and the
blend here. The port buffers become ``buf_4`` (``BUFFER_PORTS_ARGS`` in
``flow/place.mk``), which r3 tests. The ``scan_en`` repair stays.
