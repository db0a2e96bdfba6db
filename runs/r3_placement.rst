r3: placement with buf_4 port buffers
=====================================

The reference placement of this milestone: RTL of commit 19a189e,
``SEGMENTS`` = 32, flow of commit a64993b, run with ``make place
timing-summary layout-image ci-flow check-floorplan`` from a clean checkout.
``r3_place_timing.txt`` and ``r3_place.png`` come from this run. A first pass
with the same settings and the north core margin at 16 um gave a worst slack
of 0.81 ns.

Floorplan
---------

- Die 3367.28 x 1683.64 um (2:1), core (20.24, 19.04) to (3346.96, 1664.64),
  margins of 20.24, 20.32, 19.04 and 19.00 um (west, east, south, north). The
  front end west of the SRAM rows is 618 um wide.
- 45.82% utilization on ``2_floorplan.odb``: 2,508,630 um2 of macros (2,088,656),
  scan-swapped cells and 44,740 taps over 5,474,450 um2 of core.
- The line banks' port-0 edges cover 0.88 um (south row) and 0.80 um (north
  row) of their 6.9 um routing cell. The mask banks are 19.04 um shorter and
  flush with the core edge as well, so theirs cover 2.54 and 2.46 um.
- 7,388 scan flops (725 two-output cells replaced), 218 clock gates with their
  test enable on ``scan_en``, eight chains of 924 and 923 flops.

Result
------

Timed in ``func`` with the project's SDC, ideal clocks and placement
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
     - r3
   * - setup WNS, ss_100C_1v60
     - -0.48 ns
     - -0.97 ns
     - 0 (worst slack 0.57 ns)
   * - setup TNS
     - -49.85 ns
     - -107.63 ns
     - 0
   * - hold WNS, ff_n40C_1v95
     - 0.16 ns
     - 0.14 ns
     - 0.11 ns
   * - slew and capacitance violations
     - ``scan_en`` at 182.9 ns
     - 11 slew, 10 capacitance
     - 0 slew, 4 capacitance
   * - design area after detailed placement
     - 2,524,415 um2
     - 2,550,399 um2
     - 2,532,084 um2

Placement took 10 minutes on 8 threads (6.9 of them in timing-driven global
placement), and ``ci-flow`` and ``check-floorplan`` passed.

The worst paths at the slow corner:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_mask/s9_mask[7]``
     - ``u_blend/gain_s10[24]``
     - 0.57 ns
   * - ``u_output`` FIFO head
     - ``wb_tdata[4]``
     - 1.38 ns
   * - ``wb_tready``
     - ``u_output/filler_col_q[2]``
     - 1.49 ns
   * - ``u_ref_unpack``
     - ``u_motion`` sigma lookup
     - 3.47 ns
   * - SRAM ``dout0``
     - capture register
     - 4.40 ns
   * - address register
     - SRAM ``addr0``
     - 9.38 ns

The worst path is the gain stage of the blend, 43 cells deep::

    0.913    0.913 ^ u_mask/s9_mask[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
    0.533    1.446 ^ u_blend/place6819/X (sky130_fd_sc_hd__buf_12)
    ...
    0.606   11.656 ^ u_blend/_12415_/Y (sky130_fd_sc_hd__nor2_1)
    0.452   12.108 ^ u_blend/place4450/X (sky130_fd_sc_hd__buf_4)
            12.108   data arrival time
            12.677   data required time
             0.569   slack (MET)

Diagnosis and notes
-------------------

- With ``buf_4`` at the ports the ``wb_tready`` paths gained about 0.5 ns and
  now have 1.49 ns of slack. They remain the longest port path: the FIFO write
  select takes ``wb_tready`` in the same cycle and fans out over the entries.
- The gain stage has 0.57 ns before the clock tree, its skew and extracted
  parasitics. It is the first candidate for a split, within the three cycles
  that the latency budget leaves.
- The four capacitance violations are SRAM ``dout0`` pins over their 27.6 fF
  by less than 1 fF. The capture registers sit close to the pins but not
  beside them.
- The logic lies along the west half of the channel and the blend and output
  in its east half (``r3_place.png``). The front end west of the SRAM rows is
  left to taps and wiring, unlike the plan's drawing (see ``r2_unit_regions.rst``).

Not run
-------

No clock tree, routing or extraction, so no congestion figure, DRC count or
sign-off slack. Hold before the tree says little. The SRAM figures rest on the
typical-only model with its 10% derate and are estimates.
