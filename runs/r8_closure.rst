Closure pass (r8)
=================

r8 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 6e1656d, at the Makefile's 8 threads, from synthesis to GDS, the
hand-off views, the project's own scripts and the whole sign-off. Against r7
it changes:

- the RTL of the output unit (``wb_tready`` reaches no clock-gate enable,
  review R15);
- the floorplan (rows split into west and east halves, the free area between
  them, pins along the channel, ``runs/floorplan.rst``);
- the clock structure (gates split by location before the tree, leaf split,
  a designed delay at the ``apb_pclk`` root, no series buffers,
  ``runs/c5_clock_structure.rst``);
- the electrical set-up (1.5 ns on the design, a ``buf_4`` beside each SRAM
  port-0 input, port buffers beside their pins);
- repair and hold at the slow, typical and fast corners in the flow and the
  ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 1 min 5 s
     - 215 clock gates (218 in r7)
   * - placement
     - 15 min 25 s
     - 317 port buffers moved beside their pins; routability inflation
       +29.9%; design area 2,533,224 um2 (46%)
   * - clock tree and repair
     - 3 min 18 s
     - 374 SRAM input drivers, 1,295 gate copies, 10 leaf copies, two delay
       cells at ``apb_pclk`` (mean 4.93 against 5.35 ns for ``clk``); 886
       hold buffers; setup +0.04 ns, hold +0.05 ns (placement parasitics)
   * - global route and antennas
     - 10 min 41 s
     - 0 overflow (22.5% of the resources used); 5,043 diodes; setup
       -4.04 ns, hold -0.75 ns, TNS -122.7 ns (global-route parasitics)
   * - detailed route
     - 50 min 17 s
     - 0 violations; 3,118 diodes in three antenna rounds (22, 3, then 0
       nets)
   * - ECO
     - not finished (over two hours when this record was written)
     - see below
   * - r8n: fill, final report, GDS (from ``5_3_fillcell.odb``, no ECO)
     - 2 min 55 s
     - design area 2,730,537 um2 (50%)

ECO
---

The routed database before the ECO, extracted with the kit's maximum RC
rules, missed setup by 6.383 ns::

    ECO before: setup -6.383 ns, hold -1.109 ns, 5635 slew and 196 capacitance misses

The failing endpoints by class at that point (start unit, end unit):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - worst slack (ns)
   * - ``u_ref_unpack``
     - ``u_motion`` (sigma lookups)
     - 26
     - -6.383
   * - ``u_ref_unpack``
     - ``u_ref_unpack``
     - 46
     - -3.374
   * - ``u_apb_bridge``
     - ``u_regfile``
     - 2
     - -1.426
   * - ``ref_tvalid``
     - ``u_ref_unpack``
     - 4
     - -0.900
   * - ``u_mask``
     - ``u_blend``
     - 5
     - -0.386
   * - ``ref_tdata``, ``scan_in[0]``
     - ``u_ref_unpack``, ``u_apb_bridge``
     - 3
     - -0.060

The ``wb_tready`` class of r7 is gone. The worst path is one table lookup of
the detector, whose lookup gate drives a single load over a long wire::

    1    0.403    7.763    5.448   16.826 ^ u_motion/g_component[2].g_chroma.u_sigma_lut/_4519_/Y (sky130_fd_sc_hd__o221ai_2)
    1    0.019    1.665    3.339   20.165 v u_motion/g_component[2].g_chroma.u_sigma_lut/_4526_/Y (sky130_fd_sc_hd__nand3_1)
                                    -6.383   slack (VIOLATED)

repair_design split such nets first (setup -6.38 to -2.26 ns), and
repair_timing took the rest to -0.18 ns before the reroute::

       0* | ... |   -2.257 |      -30.8 |      -44.2 |     72 | u_ref_unpack/s1_state\[7\]$_DFF_PN0_/D
      49* | ... |   -0.179 |      -23.6 |       -2.3 |     72 | u_ref_unpack/g_entry\[3\].u_gate/u_icg_6/GATE
    [INFO RSZ-0032] Inserted 132 hold buffers.
    ECO: 868 nets rerouted

The reroute of 868 nets needed 53 detailed-route iterations, against about 20
in r7, because a few stubborn tiles kept between 1 and 11 violations from
iteration 20 on, and the 51st iteration alone took 26 minutes::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 53rd stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:24:00, elapsed time = 00:26:00

The ECO's antenna round then found 34 nets, added 126 diodes, and started a
second detailed route, which went from 7,149 violations to 66 in its first
eleven iterations and was still running when this record was written. The run
is not converging fast enough to close in the session, so the rest of the
sign-off was taken without the ECO (r8n).

r8n
---

r8n takes the routed database of r8 before the ECO (``5_3_fillcell.odb``,
copied as ``5_route.odb``) through ``make signoff SIGNOFF_ARGS=--record`` in
a second clean checkout of 6e1656d, with 6 threads for the steps after
routing. It ended in::

    SIGNOFF FAIL tnr (not signed off): 21 passed; failed: antenna, power, ir, parasitics; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r7
     - r8n
   * - setup, ss_100C_1v60
     - -2.215 ns, 101 endpoints
     - -6.398 ns, 90 endpoints (no ECO)
   * - setup, tt and ff
     - +1.675, +3.296 ns
     - +2.087, +3.311 ns
   * - hold, func
     - -0.061 ns (tt), 1 endpoint
     - -1.109 ns (ss), 55 to 67 endpoints (no ECO)
   * - hold, shift
     - -3.123 ns, 2,083 endpoints
     - -1.322 ns, 314 endpoints (no ECO)
   * - clock-pin slew at tt
     - 1,543.8 ps, 928 pins over
     - 121.3 ps, none over
   * - port-register skew, ss
     - 1.170 ns
     - 1.013 ns
   * - slew misses at ss
     - 675
     - 5,641 (no ECO)
   * - antenna nets
     - 18
     - 0
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - logic cells
     - 40,554
     - 40,892

Failures and open items:

- ``antenna`` fails only on the pending row ``tnr:antenna`` of 6e1656d, which
  sign-off asks to remove because nothing fails under it. The row is gone.
- ``parasitics``, ``power`` and ``ir``: ``flow/port_buffers.tcl`` put a
  buffer on each of the 11 unread inputs, and the router left their port
  nets unrouted, so 10 loaded nets have no parasitics and the power run stops
  on a net name it cannot find::

      fail ss_100C_1v60: 10 of 53041 loaded nets have no or partial parasitics (unrouted or open?): apb_paddr[1], apb_paddr[0], ref_tdata[63], ...
      error run: the parasitics do not fit the layout (net port_buffer_apb_paddr\[0\]6598 not found)

  The hook now skips unread inputs. This has not been run.
- ``slack`` and ``electrical``: no ECO. The worst class is listed above; the
  ECO of r8 had repaired it to -0.18 ns before its reroute.
- ``clocks``: port-register skew of 1.013 ns at ss on the unpacker FIFO
  entries, which arrive early. Clock-pin slew passes.

The project's own scripts inside r8n: ``check-floorplan``, ``scan-shift``
(8 chains, 7,447 flops, 7,961 bits), ``compare-kits`` (18,432 pairs and beats
identical, one line plus 14 cycles on both kits), ``fourstate`` and
``ihp-timing`` passed. ``views`` failed on its own arc check and
``clock-report`` on an empty ``VIEWS`` in the Makefile; both were fixed and
run again on the r8n database (30 of 30 view checks pass, six clock tables
written).

Clock figures of r8n
--------------------

From ``make clock-report`` on the r8n database, ``func`` (``shift`` is the
same), in ns from the clock pin:

.. list-table::
   :header-rows: 1

   * - sinks
     - ss_100C_1v60 min / max / mean
     - tt_025C_1v80 min / max / mean
     - ff_n40C_1v95 min / max / mean
   * - ``clk`` gated flops (7,074)
     - 4.260 / 6.481 / 5.321
     - 2.394 / 3.641 / 2.970
     - 1.428 / 2.142 / 1.774
   * - ``clk`` ungated flops (286)
     - 5.227 / 6.033 / 5.447
     - 2.914 / 3.368 / 3.041
     - 1.742 / 1.988 / 1.814
   * - ``clk`` SRAM clock pins (8, estimate)
     - 4.638 / 6.549 / 5.301
     - 2.618 / 3.759 / 2.997
     - 1.566 / 2.250 / 1.796
   * - ``clk`` clock gates (1,504)
     - 3.262 / 5.745 / 4.581
     - 1.848 / 3.214 / 2.569
     - 1.103 / 1.924 / 1.533
   * - ``apb_pclk`` flops (87)
     - 4.239 / 4.395
     - 2.403 / 2.497
     - 1.427 / 1.485

The worst clock-pin slew of any register or SRAM is 908.9 ps at tt, on the
clock pin of line bank 1 (an estimate on the typical SRAM model); every
register clock pin is at or under 121.3 ps.

Not run or not checked
----------------------

- The ECO of r8 did not finish, so no figure here includes an ECO.
- The port-buffer fix and the views-check fix have not been through a full
  run.
- ``signoff run --release`` was not run, since items are open.

