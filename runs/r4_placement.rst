r4: placement with the registered write-back stream
===================================================

The flow of r3 on the RTL of commit 89faf89, which drives the write-back
stream from a head register and keeps ``wb_tready`` off the FIFO data
(``make place timing-summary layout-image``, 6 threads, 13.7 minutes, with
``SEGMENTS`` = 32 from the RTL default).

.. list-table::
   :header-rows: 1

   * - figure
     - r3
     - r4
   * - setup WNS, ss_100C_1v60
     - 0 (worst slack 0.57 ns)
     - 0 (worst slack 0.31 ns)
   * - hold WNS, ff_n40C_1v95, ideal clocks
     - 0.11 ns
     - 0.16 ns
   * - design area
     - 2,532,084 um2
     - 2,530,492 um2

The ``wb_tready`` paths into the FIFO entries are gone from the top of the
list. The worst endpoints are now the 21-bit filler counter in ``u_output``,
whose next value the handshake selects::

    u_output/fillers_q[9]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   12.17   11.86    0.31 (MET)
    u_output/fillers_q[19]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)  12.26   11.88    0.38 (MET)

The worst slack fell from 0.57 to 0.31 ns because the counter now sits behind
the port buffer of ``wb_tready`` with its 6.7 ns budget. It is met, and the
timing target of -0.67 ns at placement holds with margin, but it is the path
to watch after the clock tree. The picture (``r4_place.png``) shows the same
spread as r3: the logic along the channel, the west strip left to taps.

Not run: clock tree, routing, extraction, sign-off timing. The SRAM figures
rest on the typical-only model and are estimates.
