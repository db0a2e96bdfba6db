r1: first placement at full size
================================

The first run of the full RTL through detailed placement, with
``SEGMENTS`` = 32. The RTL was the working tree shortly before commit 19a189e,
with some units not yet committed. The flow was that of commit 6ea259f without
the unit regions and the scan_en repair.

Floorplan
---------

- Die 3361.28 x 1680.64 um, core (20.24, 19.04) to (3340.98, 1664.64), so the
  front end west of the SRAM rows is 612 um wide.
- 45.9% utilization after taps and power grid (2,509,003 um2 over
  5,464,610 um2).
- 7,389 scan flops in eight chains of 923 and 924.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ss_100C_1v60
     - -0.48 ns
   * - setup TNS
     - -49.85 ns, 224 endpoints
   * - hold WNS, ff_n40C_1v95, ideal clocks
     - 0.16 ns
   * - design area after detailed placement
     - 2,524,415 um2
   * - run time on 8 threads
     - 11 minutes

Every violating endpoint lay on one path group, ``wb_tready`` into the
write-back FIFO entries::

    6.700    6.700 v input external delay
    0.670    7.909 v input297/X (sky130_fd_sc_hd__clkdlybuf4s15_1)
    ...
    0.855   10.617 ^ u_output/place5619/X (sky130_fd_sc_hd__buf_2)
    0.574   11.191 ^ u_output/place5618/X (sky130_fd_sc_hd__buf_12)
    0.762   11.953 ^ u_output/place5617/X (sky130_fd_sc_hd__buf_4)
    0.701   12.654 ^ u_output/place5612/X (sky130_fd_sc_hd__buf_4)
                    u_output/g_entry[3].beat_q[16]$_DFF_P_/D, slack -0.476

Diagnosis
---------

- The port buffer that ``buffer_ports`` chose is the delay cell
  ``clkdlybuf4s15_1``. It costs 0.5 to 0.7 ns on every port path, inputs and
  outputs alike.
- The FIFO write select depends on ``wb_tready`` in the same cycle and fans
  out to 232 entry bits through four buffer stages.
- The placer put the whole design into the west half of the channel, and the
  blend and output in the middle of it, about 1 mm from the east pins. The
  front end west of the SRAM rows stayed empty (``r1_place.png``).
- ``scan_en`` drove every SCE pin with no buffer, a slew of 182.9 ns. Case
  analysis holds it at 0 in ``func``, and repair leaves such nets alone.

Fix in r2
---------

- Regions for the front end and for the blend and output, as the plan draws
  them (``r2_unit_regions.rst``).
- ``flow/scan_enable.tcl`` repairs ``scan_en`` and ``test_mode`` after
  resizing, with the case analysis lifted for that session only.
