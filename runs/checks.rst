Flow checks on bad inputs
=========================

The flow has two checks of its own, both run by ``make ci-flow`` on the
global placement (``3_3_place_gp.odb``):

- ``scripts/ci_flow.tcl`` reads the project's SDC again and fails on any STA
  warning while reading it (a name that matches nothing), on
  ``check_setup`` findings (unconstrained endpoints, multiple clocks, loops,
  generated clocks), on ``check_placement`` after legalizing in its own
  session, on any supply pin without a net, and on ``check_power_grid`` for
  VDD and VSS.
- ``scripts/check_floorplan.tcl`` holds the floorplan and the placed design to
  the floorplan and scan targets: utilization 46 +- 1% on
  ``2_floorplan.odb``, the 2:1 outline and 18 to 22 um core margins, bank
  order, orientation, flush edges and 60 um gaps of the SRAM rows, port-0 pins
  on the channel side, soft blockages over the gaps, no row in a macro halo,
  every port on its edge, supply pins on met5 at the west and east edges only,
  routing and pin layers within met1 to met4, supply straps on met1, met4 and
  met5, every flop a scan flop, every clock gate on ``scan_en``, and eight
  chains from ``scan_in[k]`` to ``scan_out[k]`` within one flop of each other,
  with the APB flops at the head of chain 0 behind a lockup latch.

Each was run on inputs that must fail.

check_floorplan
---------------

A copy of the r1 ``3_3_place_gp.odb`` with mask bank 1 turned to R0, line bank 1
moved 10 um west, and ``MAX_ROUTING_LAYER=met5`` on the command line. The
check stopped with 12 failures, among them::

    FLOORPLAN FAIL macro/line1/gap: 50.000 um to its west neighbour
    FLOORPLAN FAIL macro/mask1/orientation: R0, south row wants MX
    FLOORPLAN FAIL macro/mask1/flush_south: edge at 416.540, core edge at 19.040
    FLOORPLAN FAIL macro/mask1/port0: away from the channel: {din0[0]} {din0[1]} ...
    FLOORPLAN FAIL keepout/north/line2: soft blockage over the gap west of it
    FLOORPLAN FAIL keepout/halo: rows within the halo: ROW_147_1 ROW_148_1 ...
    FLOORPLAN FAIL layers/settings: routing met1 to met5, clock from met3, pins met3 met2
    Error: check_floorplan.tcl, 407 check_floorplan: 12 failures

The same script passed on the unchanged database. A copy of the r3 global
placement with the SCD pin of ``u_blend/gain_s10[0]`` left open broke chain 6::

    FLOORPLAN FAIL scan/chains: {chain 6 does not end at scan_out[6] after 892 flops}, 31 stages in no chain

ci_flow
-------

- On the r1 database, an SDC that sources ``constraints/tnr_func.sdc`` and
  adds an input delay on ``pix_in_dta*``::

    CI-FLOW FAIL SDC: [WARNING STA-0366] port 'pix_in_dta*' not found.

- ``2_floorplan.odb`` of r3, where the scan flops are swapped in but the
  chains are not yet stitched, so every SCD and SCE pin is open (and the
  cells are not placed)::

    CI-FLOW FAIL check_setup: Warning: There are 14776 unconstrained endpoints.
    CI-FLOW FAIL detailed_placement: DPL-0036

- A copy of the r3 global placement with the VPWR pin of three cells
  disconnected::

    CI-FLOW FAIL supply: u_blend/_10000_/VPWR is unconnected
    CI-FLOW FAIL supply: u_blend/_10001_/VPWR is unconnected
    CI-FLOW FAIL supply: u_blend/_10002_/VPWR is unconnected

The unchanged r3 database passes (``CI-FLOW PASS 3_3_place_gp.odb``).

Not covered
-----------

``check_setup`` also reports the eight SRAM ``clk1`` pins, which the RTL ties
low, as unclocked register pins. Sign-off's early run passes the same
constraints, so ``ci_flow.tcl`` does not ask for that category.

clock_report
------------

``scripts/clock_report.tcl`` (``make clock-report``) gives the arrival of
the rising edge at every flop, latch, SRAM and clock-gate clock pin of both
clocks, at the slow and fast corners, in each mode, and OpenSTA's own latency
and skew reports. It fails when the database is missing or a sink has no
arrival. With the name of a database that does not exist::

    Error: clock_report.tcl, 7 CLOCK-REPORT FAIL no database build/tnr/results/sky130hd/tnr/base/6_missing.odb

The floorplan check now takes a line bank as flush when it overhangs the
core edge by 0 to 1.6 um (``runs/floorplan.rst``).
