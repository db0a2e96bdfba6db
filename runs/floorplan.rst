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
their generate block. From the east core edge westwards, each row is LINE2,
LINE1, LINE0 then MASK0 (north, R0, flush with the top core edge) and LINE5,
LINE4, LINE3 then MASK1 (south, MX, flush with the bottom core edge), 60 um
apart. The line banks' lower left corners are at x = 1177.66, 1920.76 and
2663.86 um, the mask banks' at x = 637.88 um. The mask banks are 19.04 um
shorter, and their port-0 edges cover 2.54 and 2.46 um of a routing cell.

Keep-outs
---------

- Rows stop 2 um from every macro (``tapcell -halo_width``), and the power
  grid keeps the same halo.
- Soft placement blockages cover the six gaps between neighbours in a row,
  for the macro wiring and the port-0 drivers that repair places there.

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
     - ``clk``, ``rst_n``, ``pix_in_*``, ``ref_*``
     - whole edge
     - 114
   * - east
     - ``pix_out_*``, ``wb_*``
     - the channel, y = 435.58 to 1248.10 um
     - 112
   * - north
     - ``apb_*``
     - over the front end, x = 20.24 to 637.88 um
     - 83
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - over the front end, x = 20.24 to 637.88 um
     - 18

Signal pins are on met2 (north, south) and met3 (west, east), and signals route
on met1 to met4.
