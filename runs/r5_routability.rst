Routability-driven placement (r5)
=================================

The global-route probes after r4 (``grt_probes.rst``) never reached zero
overflow, and the overflow sat in the cluster of table registers and sigma
lookups. r5 placed the r4 floorplan again with ``GPL_ROUTABILITY_DRIVEN = 1``
(RTL 89faf89, flow as committed in 189d3ad apart from that setting, 7
threads), then ran the new clock-tree stage and global routing.

Placement
---------

The placer inflated the cells in the congested tiles and spread the
cluster::

    [INFO GPL-1005] Routability final weighted congestion: 1.1445
    [INFO GPL-1012] Total routability artificial inflation: 156646.24 (+40.21%)
    Took 627 seconds: global_placement -density 0.5 ... -routability_driven -timing_driven ...

Global placement took 10.5 minutes against 8 for r4. Design area after
detailed placement was 2,537,291 um2 (46%).

Clock tree
----------

With the root buffer and ``repair_design`` ahead of ``repair_timing``
(``c1_clock_tree.rst``), repair closed the functional setup and hold with
placement parasitics::

    worst slack max -3.62          (before repair)
    [INFO RSZ-0038] Inserted 42 buffers in 45 nets.
    [INFO RSZ-0032] Inserted 1114 hold buffers.
    worst slack max 0.17
    worst slack min 0.05
    tns max 0.00

The shift-mode hold pass found no violation after the functional one. Design
area after the tree was 2,577,662 um2.

Global route
------------

The cluster no longer overflowed. After 50 extra iterations only the routing
cells at the pin edge of the south line banks were left::

    violation type: Vertical congestion
        srcs: net:scan_out_2 net:u_line_delay/g_bank\[3\].u_sram/dout\[12\]
        comment: capacity:1 usage:2 overflow:1
        bbox = (1490.4000, 434.7000) - (1497.3000, 441.6000) on Layer -
    met3            629674        143616           22.81%             3 /  1 / 172
    met4            399581         66436           16.63%             1 /  2 / 101
    Total          2191534        510835           23.31%             4 /  4 / 275

The south banks' top edge stood 0.88 um into the routing-cell row from
434.7 um, and the router treats that row as blocked for vertical wires, so a
bank's data pins had one to three vertical tracks. A second try with
``-allow_congestion`` stopped in the stock step's last incremental route
(``GRT-0116``), so r5 was not routed in detail.

Fix
---

``flow/macros.tcl`` now moves a line bank outwards, past the core edge by at
most 1.6 um, until its pin edge covers 0.2 um of a routing cell. That is run
r6.
