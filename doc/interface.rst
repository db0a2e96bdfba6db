Jordanite-TNR interface
=======================

Registers
---------

The register file is reached over APB3 in the ``apb_pclk`` domain. Addresses
are byte addresses, decoded on ``apb_paddr[11:2]``; ``apb_paddr[1:0]`` are
ignored. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ``CTRL``
     - [0] ``ENABLE``
     - RW, shadowed
     - 0
     - filter enable
   * -
     -
     - [1] ``UPDATE``
     - W1S, self-clearing
     - 0
     - write 1 to copy every shadow word to the active copy at the next
       accepted ``sof``; reads 1 while the copy is pending; writing 0 has no
       effect
   * - 0x004
     - ``STATUS``
     - [0] ``REF_MISSING``
     - W1C
     - 0
     - a pair taken by the raster had no reference while enabled
   * -
     -
     - [1] ``WB_OVERFLOW``
     - W1C
     - 0
     - a write-back beat was replaced by a filler
   * -
     -
     - [2] ``RASTER_ERROR``
     - W1C
     - 0
     - a raster rule was broken and a frame aborted or ignored
   * - 0x008
     - ``MOTION``
     - [7:0] ``MOTION_GAIN``
     - RW, shadowed
     - 0x10
     - gain on the difference, 1/16 (0x10 is 1.0)
   * - 0x00C
     - ``BLEND``
     - [7:0] ``MOTION_WEIGHT``
     - RW, shadowed
     - 0x20
     - pull toward pass-through per mask level, 1/256
   * -
     -
     - [11:8] ``COUNT_MAX``
     - RW, shadowed
     - 15
     - largest accumulation count
   * -
     -
     - [15:12] ``RESET_LEVEL``
     - RW, shadowed
     - 12
     - mask level at and above which the count restarts
   * - 0x010
     - ``INFO``
     - [7:0] ``SEGMENTS``, [15:8] ``LATENCY``
     - RO
     - SEGMENTS, 14
     - table words per channel; K in cycles
   * - 0x400 + 4i
     - ``LUMA[i]``
     - [15:0] base, [31:16] slope
     - RW, shadowed
     - none
     - luma sigma table, i < SEGMENTS
   * - 0x800 + 4i
     - ``CHROMA[i]``
     - [15:0] base, [31:16] slope
     - RW, shadowed
     - none
     - chroma sigma table, i < SEGMENTS

Any other address, a table index at or above SEGMENTS, and a write to
``INFO`` end with ``apb_pslverr`` = 1, read data 0 and no effect. Every
transfer while the core is in reset ends the same way.

Where requests meet
-------------------

- An APB shadow write and the frame-start copy at the same ``clk`` edge: the
  active copy takes the shadow value from before the write. The new value
  reaches the active copy at the next update.
- ``CTRL.UPDATE`` written at the edge of a copy: the request stays pending for
  the next accepted ``sof``.
- A ``STATUS`` clear and a new event of the same flag at the same edge: the
  event wins and the flag stays 1.
- A core reset during a transfer: the transfer ends with its normal response
  if the core acknowledged it before the bridge saw the reset, else with
  ``apb_pslverr`` = 1. With ``apb_pslverr`` = 1 a write may have been carried
  out whole, never in part.
- An APB reset during a transfer: the core carries out the access whole if it
  saw the request, else not at all. No response is given on the bus, which is
  itself in reset.
