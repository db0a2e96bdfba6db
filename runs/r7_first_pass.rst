First full pass (r7)
====================

r7 is the first run of ``tnr`` from synthesis to GDS and through the whole
sign-off. It uses the synthesis, floorplan and placement of r6 (RTL 89faf89; the RTL
has not changed since, apart from affe801, which the README explains), the
clock tree with the root buffer and the gate balance, global route without
timing repair, detailed routing with three antenna rounds, and the scripted
ECO on the routed database. Flow scripts are those of commit b4623f3.
Threads: 7 for placement, 4 for the clock tree and global route, 8 for
detailed routing and the ECO. ``make route`` from a clean checkout runs every
stage at 8 threads, so its database need not equal this one to the bit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 2 min 54 s
     - 594 balance buffers, 504 hold buffers; setup -0.47 ns, hold +0.04 ns
       (placement parasitics)
   * - global route and antennas
     - 10 min 16 s
     - 0 overflow; 9,893 diodes in two antenna passes; setup -1.40 ns, hold
       -0.32 ns, TNS -37.4 ns (global-route parasitics)
   * - detailed route
     - 39 min 21 s
     - 0 violations; three antenna rounds added 978 diodes, 20 nets left
   * - ECO
     - about 22 min
     - see below
   * - fill, final report, GDS
     - 3 min 15 s
     - design area 2,618,535 um2 (48%)

The detailed router went from 40,470 violations after the first iteration to
0, and each antenna round restarted it from a few thousand::

    [INFO DRT-0199]   Number of violations = 40470.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 28 net violations.
    [INFO GRT-0015] Inserted 519 diodes.

ECO
---

``flow/eco_extract.tcl`` extracted the routed database with the kit's
maximum and minimum RC rules, and ``flow/eco.tcl`` read both SPEF files::

    ECO before: setup -3.346 ns, hold -0.557 ns, 2013 slew and 173 capacitance misses
    [INFO RSZ-0038] Inserted 34 buffers in 222 nets.
    [INFO RSZ-0051] Resized 142 instances: 142 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 300 hold buffers.
    ECO: 1221 nets rerouted

Three attempts failed before that one:

- Extraction in the repair session changed the router's patches, and the
  incremental detailed route stopped at once (``DRT-1010 Unsupported
  non-orthogonal wire``). Extraction now runs in a session of its own.
- The first reroute list held only nets on new or resized cells. The list
  now also holds every net whose terminals changed, and nets on cells that
  moved.
- After the route, ``check_placement`` failed on the padding of three SRAM
  tie cells (``DPL-0011``, ``DPL-0033``) and the routed result was lost. The
  padding is now taken off before fill.

Sign-off
--------

``signoff run signoff/tnr.toml --record`` on the final database, with the
pending list of ``signoff/pending``, ended in::

    SIGNOFF OPEN tnr (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The run took about 25 minutes, most of it in the DRC deck. Before the ECO, the same run on
``5_3_fillcell.odb`` (flow finish and GDS run on it in a separate folder)
gave the left-hand column.

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup, func, ss_100C_1v60
     - -3.345 ns, 114 endpoints
     - -2.215 ns, 101 endpoints, TNS -51.6 ns
   * - setup, func, tt and ff
     - +2.127 and +3.650 ns
     - +1.675 and +3.296 ns
   * - hold, func, worst corner
     - -0.555 ns (ss), 98 endpoints at ff
     - -0.061 ns (tt), 1 endpoint
   * - hold, shift, ss_100C_1v60
     - -3.125 ns, 2,094 endpoints
     - -3.123 ns, 2,083 endpoints
   * - clock-pin slew at tt_025C_1v80
     - 1,549.7 ps, 930 pins over 150 ps
     - 1,543.8 ps, 928 pins over 150 ps
   * - port-register skew, ss_100C_1v60
     - 1.175 ns
     - 1.170 ns
   * - slew over the limit at ss_100C_1v60
     - 2,087 pins
     - 675 pins
   * - capacitance over the limit at ss_100C_1v60
     - 173 pins
     - 30 pins
   * - antenna nets
     - 20
     - 18
   * - power on the workload
     - 103.0 mW (73.6 mW in the SRAMs, estimate)
     - 103.0 mW (73.6 mW in the SRAMs, estimate)
   * - static IR drop
     - 0.42% (7.5 mV)
     - 0.42% (7.5 mV)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - passed
     - passed

The worst setup path after the ECO starts at ``wb_tready`` and ends at the
enable of an output FIFO clock gate. The port's 6.7 ns budget leaves 6.6 ns,
the port wire and the unit's own wires across the channel take most of it,
and the clock pin of the gate comes ahead of the flops that the port budget
is measured from, by 1 to 2 ns. The shift-mode hold misses are functional paths from the
APB flops to the core flops: in shift one source drives both clocks, the
``apb_pclk`` tree reaches its flops at 2.04 ns and the ``clk`` tree at 5.64 ns
(``make clock-report``), and every such data pin keeps its hold check. The
clock-pin slew misses sit on the leaf nets of the gated branches; their median
is 106 ps and the 90th percentile 155 ps, with outliers up to 1.54 ns in the
unpacker FIFO and the pixel output registers.

Own scripts
-----------

All on the final netlist or database of r7:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make scan-shift``
     - ``SCAN-SHIFT PASS 8 chains, 7389 flops, 7907 bits checked``
   * - ``make compare-kits``
     - ``COMPARE-KITS PASS 18432 pixel pairs and 18432 write-back beats
       identical, latency one line plus 14 cycles on sky130 and 14 on IHP``
       (IHP netlist built again from the current RTL)
   * - ``make check-floorplan``
     - 68 items pass, ``utilization: 45.83% on 2_floorplan.odb, target 46 +- 1``
   * - ``make fourstate``
     - passed in CI at f6e242a (the RTL is unchanged since)
   * - ``make clock-report``
     - written for ``func`` and ``shift``; gated flops from 5.16 to 6.77 ns
       at the slow corner with the platform's RC rules, ungated 5.48 to 5.77 ns
   * - ``make views``
     - ``VIEWS PASS``: GDS, abstract LEF, netlist, ``func`` and ``shift``
       SDC, Liberty and SPEF for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
       (one session each), and the IHP netlist

What failed or was not run
--------------------------

- Sign-off ``slack``, ``clocks``, ``electrical`` and ``antenna`` fail, each
  a row of ``signoff/pending`` with its figures.
- The SDC sets no design-wide ``set_max_transition``, so sign-off holds the
  listed SRAM address and mask pins to their own 0.04 ns (review R10).
- The clock-report script extracts with the platform's single RC corner,
  not with the kit's maximum and minimum rules that sign-off and the ECO use.
- What should come next, from these reports:

  - balance the ``apb_pclk`` tree against the ``clk`` tree (about 3.6 ns of
    delay at its root), which removes the shift-mode hold misses without
    hold buffers on 2,000 paths;
  - leaf nets of the gated branches with less load, so the clock pins meet
    150 ps at the typical corner;
  - the output FIFO's enable logic near the east edge, or its clock gates'
    own clock pins later, for the ``wb_tready`` paths;
  - a design-wide slew limit in the SDC, and strong last stages at the SRAM
    address pins after the ECO.
