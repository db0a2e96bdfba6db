Floorplan derivation
====================

The floorplan is computed by the flow from the synthesized netlist, so it
follows the design when the RTL changes. These are the steps and the figures
of r3 (RTL 19a189e, ``SEGMENTS`` = 32).

SRAM pins
---------

We read the pin shapes of the kit's LEFs before choosing orientations.

.. list-table::
   :header-rows: 1

   * - pins
     - 512x32 (683.1 x 416.54 um)
     - 256x32 (479.78 x 397.5 um)
   * - ``din0``, ``dout0``, ``wmask0``
     - bottom edge, met4, x = 91 to 530 um
     - bottom edge, met4, x = 84 to 334 um
   * - ``addr0``
     - west edge, met3, y = 141 to 185 um, and two on the bottom edge
     - west edge, met3, y = 129 to 171 um, and one on the bottom edge
   * - ``clk0``, ``csb0``, ``web0``
     - west edge, y = 40 to 50 um
     - ``clk0`` on the bottom edge, the others on the west edge
   * - port 1
     - top and east edges, two ``addr1`` pins on the bottom edge
     - top and east edges, four ``addr1`` pins on the bottom edge
   * - ``vccd1``, ``vssd1``
     - rings on met3 and met4 inside the outline
     - the same

Port 0 therefore faces down and west. The north row stays R0 and the south
row is mirrored about the x axis (MX), so both rows turn their data pins to
the channel and keep the address pins low on their west edges, next to the
channel.

Core area
---------

``flow/die.tcl`` runs before ``initialize_floorplan``:

- macros M = 6 x 683.1 x 416.54 + 2 x 479.78 x 397.5 = 2,088,656 um2
- cells C = 317,114 um2 from synthesis, plus 46,248 um2 for the scan flops
  that replace the plain ones after the floorplan
- taps: one 1.2512 um2 cell every 28 um of row (``tapcell -distance 14``),
  t = 1.64% of the free core
- core area A = (M + C - t x M) / (0.46 - t) = 5,450,542 um2

Outline
-------

- Rows are 2.72 um and sites 0.46 um, both counted from the die origin, so
  the core edges lie on those grids.
- Global routing cells are 6.9 um from the die origin. The south row's top
  edge and the north row's bottom edge are first set 0.5 to 1.6 um into a
  routing cell. The south core edge at 19.04 um (7 rows) puts the south line
  banks' top edge at 435.58 um, 0.88 um above 434.7. 605 rows put the core
  top at 1664.64 um and the north line banks' bottom edge at 1248.10 um, 0.80
  um below 1248.9.
- The global router treats a routing cell that a bank covers in part as
  blocked for vertical wires, and 0.88 um left a few cells at the south pin
  edge overflowing (r5). ``flow/macros.tcl`` therefore moves each line bank
  outwards until its pin edge covers 0.2 um of a cell: the south banks by
  0.68 um to y = 18.36 um (top edge 434.90 um) and the north banks by 0.60 um
  (bottom edge 1248.70 um). They overhang the core edge by that much, so no
  row is left beside them. The mask banks would have to move 2.3 um and stay
  flush.
- The die is 2:1: 3367.28 x 1683.64 um, with margins of 20.24 (west), 20.32
  (east), 19.04 (south) and 19.00 um (north). The core, 3326.72 x 1645.6 um =
  5,474,450 um2, is 0.4% over the target area, and the floorplan measures
  45.82%.
- The SRAM rows take 479.78 + 3 x 683.1 + 3 x 60 = 2709.08 um, which leaves a
  front end 617.64 um wide.

Macros
------

``flow/macros.tcl`` finds the banks by master and orders them by the index in
their generate block. Up to r7 each row ran from the east core edge westwards
(LINE2, LINE1, LINE0, MASK0), which left the free core area as a strip 617.64
um wide at the west edge. From r8 each row is split in two halves (see "Where
the free area goes" below):

- west half, flush with the west core edge: MASK0 (MY) and LINE0 (MY) in the
  north row, MASK1 (R180) and LINE3 (R180) in the south row, 60 um apart;
- east half, flush with the east core edge: LINE1 and LINE2 (R0), LINE4 and
  LINE5 (MX), 60 um apart.

The lower left corners are at x = 20.24 (mask banks), 560.02, 1920.76 and
2663.86 um. The free area runs from x = 1243.12 to 1920.76 um (677.64 um, the
617.64 um of free width plus one 60 um gap) over the full core height. The
mask banks are 19.04 um shorter, and their port-0 edges cover 2.54 and 2.46
um of a routing cell.

Where the free area goes
------------------------

The core holds 617.64 um of width that the banks do not need, at full height.
We placed it from the data flow and from what crossed it in r7:

- In r7 the strip at the west edge stayed empty. The placer put the logic
  between x = 600 and 2,600 um (10th to 90th percentile of every unit), so the
  114 west inputs and the clock trunk crossed 620 um of empty core. The worst
  slew of r7, 6.155 ns, was on such a net.
- The register tables and the sigma lookups (``u_regfile`` and ``u_motion``,
  about 250,000 um2 of cells) formed the densest cluster, between x = 1,100
  and 1,600 um, where routability-driven placement had to inflate cells by
  34% to route (r5).
- The APB pins must be on the north edge and the scan pins on the south
  edge, which the rows cover everywhere except over the free area.

With the free area in the middle, the west inputs enter the channel at the
core edge, the dense cluster gets the free area at full height beside it, and
the APB bridge and register file sit under their north pins. The blend and
output stay at the east end of the channel, next to the east pins. Trial f1
(r6 synthesis, this floorplan and the r7 flow settings) placed the units at:

.. list-table::
   :header-rows: 1

   * - unit
     - x, 10th / 50th / 90th percentile (um)
     - y, 10th / 50th / 90th percentile (um)
   * - ``u_mask``
     - 268 / 355 / 487
     - 790 / 904 / 948
   * - ``u_raster``
     - 829 / 904 / 979
     - 747 / 801 / 899
   * - ``u_ref_unpack``
     - 667 / 820 / 1,200
     - 1,019 / 1,136 / 1,212
   * - ``u_motion``
     - 942 / 1,351 / 1,956
     - 660 / 970 / 1,206
   * - ``u_regfile``
     - 1,518 / 1,790 / 2,102
     - 529 / 866 / 1,228
   * - ``u_apb_bridge``
     - 1,498 / 1,777 / 1,883
     - 1,364 / 1,386 / 1,405
   * - ``u_blend``
     - 2,359 / 2,738 / 2,946
     - 785 / 915 / 1,068
   * - ``u_output``
     - 1,143 / 2,887 / 3,046
     - 850 / 934 / 1,005

Its placement slack with ideal clocks was +0.59 ns, against +0.31 ns for r4
(``scripts/timing_summary.tcl`` on ``3_place.odb``). ``scripts/check_floorplan.tcl``
holds the split: both halves flush, 60 um gaps within a half, at least 600 um
of free area between the halves, the west half's address pins on its east
edges, and the APB and scan pins over the free area.

Keep-outs
---------

- Rows stop 2 um from every macro (``tapcell -halo_width``), and the power
  grid keeps the same halo.
- Soft placement blockages cover the four 60 um gaps between neighbours in a
  row half, for the macro wiring and the port-0 drivers that repair places
  there. The free area between the halves has none.

Power grid
----------

- met1 rails of 0.48 um on every row.
- met4 straps of 1.6 um at a pitch of 27.14 um over the cell area.
- met5 straps of 1.6 um at a pitch of 27.2 um over the whole die, including
  the macros, where they drop vias onto the vertical met4 bars of each SRAM
  ring. They run to the die edge, where pdngen makes the supply pins: 120 for
  VDD and 122 for VSS, at the west and east ends.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
     - count
   * - west
     - ``rst_n``, ``pix_in_*``, ``ref_*``; ``clk`` within 10 um of
       mid-channel
     - the channel, y = 435.58 to 1248.10 um (the whole edge up to r7)
     - 114
   * - east
     - ``pix_out_*``, ``wb_*``
     - the channel, y = 435.58 to 1248.10 um
     - 112
   * - north
     - ``apb_*``
     - over the free area, 5 um inside its edges (x = 1248.12 to 1915.76 um;
       over the west strip up to r7)
     - 83
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - over the free area, as the north pins
     - 18

Signal pins are on met2 (north, south) and met3 (west, east), and signals route
on met1 to met4.
