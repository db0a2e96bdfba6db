Macro cover, clock tree and global route (r6)
=============================================

r6 is the first run through global route with zero overflow. It starts from
the r4 synthesis (RTL 89faf89) with the line banks moved to a 0.2 um cover of
their routing cell (``runs/floorplan.rst``), routability-driven placement, the
clock-tree stage of ``c1_clock_tree.rst`` and the stock repair at global
route. 7 threads, flow of commit 3d60e14 apart from the routing settings named
below.

Floorplan and placement
-----------------------

The first attempt put the east pins beside the south row, because
``flow/pins.tcl`` found the south banks by ``yMin == core yMin`` and the moved
banks no longer matched::

    Pins on the right edge (416.54-18.36 um): 112

The pin script and the floorplan check now sort the banks by their centre,
and the pins went back to the channel (434.90 to 1248.70 um). Global
placement took 7.7 minutes with 33.9% routability inflation. Design area was
2,535,167 um2 after detailed placement.

Clock tree
----------

After the root buffer and repair, with placement parasitics::

    worst slack max -0.26
    worst slack min 0.05
    tns max -0.31
    [INFO RSZ-0032] Inserted 1193 hold buffers.

``scripts/clock_report.tcl`` split the flops by their clock gate:

.. list-table::
   :header-rows: 1

   * - sinks at ss_100C_1v60
     - count
     - min (ns)
     - max (ns)
     - mean (ns)
   * - ungated flops
     - 186
     - 5.474
     - 5.797
     - 5.635
   * - gated flops
     - 7,116
     - 4.169
     - 6.357
     - 5.157
   * - clock gates
     - 216
     - 2.834
     - 5.297
     - 4.087

The flops behind any one gate lie within 0.1 to 0.3 ns of each other, but
the gates' means range from 4.5 to 6.4 ns. The tree builder balances the
gates as one group against the ungated flops, with nine ``clkbuf_16`` delay
buffers ahead of the ungated branch, and leaves each gate's own branch
unbalanced. This led to ``flow/clock_balance.tcl`` (run r7).

Global route
------------

With the cover at 0.2 um the SRAM pin edges no longer overflowed::

    met3            629482        141910           22.54%             0 /  0 /  0
    met4            402573         66596           16.54%             0 /  0 /  0
    Total          2199006        495857           22.55%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:02:27

Three further problems came up in this stage:

- Repair in our own hook after the stock antenna repair stopped at once with
  ``[ERROR EST-0104] inconsistent parasitics state``. The stock repair was
  switched on again for the next attempt.
- The stock repair then stopped on a gated clock net that still had the
  tree's double-spacing rule, ``[ERROR GRT-0183] ... heap underflow during 3D
  maze routing``. The rule now comes off every clock net before global route.
- With that, repair took setup from -2.83 to -0.83 ns, but antenna repair
  then added 9,854 diodes (4,894 in the stock pass and 4,960 more in ours with
  its 30% margin) and the final figures were::

      worst slack max -1.47
      worst slack min -0.01
      tns max -15.70

  In a later attempt on the r7 tree the stock repair stopped in its own
  legalization of two wire buffers (``DPL-0036``), so from r7 on the repair at
  global route is skipped and timing is repaired on the routed database.

The worst path before repair ran from the unpacker's read pointer through
the FIFO select into ``u_ref_unpack/s1_diff``, and lost 1.3 ns to clock skew
(launch at 5.83 ns on the ungated branch, capture at 4.54 ns behind the
stage gate).
