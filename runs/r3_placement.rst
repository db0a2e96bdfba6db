r3: placement with buf_4 port buffers
=====================================

The reference placement before the clock tree: RTL of commit 19a189e,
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
- 45.82% utilization on ``2_floorplan.odb``: the macros (2,088,656 um2), the
  cells after the scan swap and 44,740 taps come to 2,508,630 um2 of the
  5,474,450 um2 core.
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
     - 11 slew, 12 capacitance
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

Congestion probe
----------------

``global_route -allow_congestion -congestion_iterations 5`` on
``3_place.odb``, in a session of its own with the platform's layer
adjustments and no clock tree, finished in 24 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            868334        136814           15.76%             2 /  0 / 24
    met2            733677        129753           17.69%             0 /  1 / 22
    met3            554730         82032           14.79%             1 /  1 / 16
    met4            345201         38086           11.03%             0 /  1 /  6
    Total          2501942        386685           15.46%             3 /  3 / 68

Of the 64 congested routing cells, 35 lie where the register file meets the
sigma lookups (x = 1200 to 1400 um, y = 800 to 1250 um), with one or two tracks
over. Most others sit on the port-0 pin edges of the south row, where a routing
cell that the macro covers by 0.88 um (line banks) or 2.54 um (mask bank 1)
keeps only one or two vertical tracks for the data pins.

Not run
-------

No clock tree, detailed routing or extraction, so no DRC count or sign-off
slack. Hold before the tree says little. The SRAM figures rest on the
typical-only model with its 10% derate and are estimates.
