Jordanite-TNR integration notes
===============================

``tnr_top`` is a flat hard block on sky130hd that filters 4:2:2 YCbCr video
against the previous filtered frame. It takes one pair of pixels per ``clk``
cycle on the west edge together with the co-located reference pair from the
frame-store DMA, and it presents the filtered pair on the east edge one input
line plus 14 cycles later, while the filtered pair and its new state go back to
the frame store on a second stream. The registers sit behind an APB3 slave on
the north edge and the scan ports on the south edge. The SoC carries one
instance. The die is 3,367.28 by 1,683.64 um (5.669 mm2) and holds eight SRAM
macros.

These notes give what the top level needs to place, connect, time and program
the block. The register map, the stream formats and the exact port behaviour
are in the interface note (``doc/interface.rst``), and we refer to its sections
rather than repeat them.

The views that these notes describe are those of release 1.3. Release 1.3 is
r25e, laid out from f0377b4 through the ECO stage and finished by the last ECO
step of 3c0249a. r25s, the sign-off of release 1.3 with the release bars on
r25e's database, ends in SIGNOFF PASS with 29 checks passing (see `Sign-off status`_). Release 1.1's r22
ended in SIGNOFF PASS. Release 1.3 keeps the outline and the port budgets of
release 1.2, but it moves most of the pins again (see `Port timing`_) and the
clock arrival at the ports, so a top that was balanced to release 1.2's views
must be balanced again to release 1.3's (see `Clocks`_).

Every figure here comes from r25e unless it names another run. Figures on paths
through the SRAMs, the SRAM power and so the IR drop rest on the typical-only
SRAM models and are estimates.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/tnr/views``.
The Liberty model and the SPEF of each corner are written in an OpenROAD
session of their own, so that each model carries the delays of its own corner.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use at the top
   * - ``tnr_top.gds``
     - full layout, SRAM macros and standard cells included
     - merge into the chip GDS for DRC, LVS and tape-out
   * - ``tnr_top.lef``
     - abstract with pins and obstructions over every occupied layer
     - floorplan, placement and routing of the top
   * - ``tnr_top.v``
     - flat gate-level netlist, without fill, taps, diodes and decaps
     - gate-level simulation, equivalence, STA with the SPEF
   * - ``tnr_top_<corner>.lib``
     - timing model in ``func`` for ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95
     - STA of the top with the block as one cell
   * - ``tnr_top_<corner>.spef``
     - parasitics of the same three corners, extracted with the kit's
       maximum, nominal and minimum RC rules
     - flat STA of the top with ``tnr_top.v``
   * - ``tnr_top_func.sdc``, ``tnr_top_shift.sdc``
     - the block's constraints of both modes, with every port budget written
       against the clock pin of a port register
     - timing the block's netlist on its own, and the source of the budgets
       below
   * - ``tnr_top_ihp.v``
     - IHP SG13G2 netlist of the same RTL, synthesized only
     - reference for simulation, not for implementation

The corners are used as in the block's sign-off, with setup at ss_100C_1v60 and
maximum RC, hold at every corner, and power and clock-pin slew at tt_025C_1v80.
The Liberty models are written in ``func`` only. Each model takes every input
port as driven ideally, the clock ports too: the top times its own drivers
into the models' pin capacitances, and drives the clock ports with its own
tree. Release 1.0's models counted the SDC's ``buf_4`` into every data
input's setup and hold arcs, which gave up to 44 ps too much hold margin at
ff_n40C_1v95 (review R30). Release 1.1's models are written without it.

The models carry no derate and no clock uncertainty, so the top applies its
own. ``runs/views.rst`` compares the models with flat timing on r16's
database (run v17), where they agree within 1 ps at the compared inputs and
the outputs arrive 6 to 23 ps after the models' arcs. That comparison was not
repeated on the views of r22, r24 or r25e. The SRAMs have a typical Liberty
view only, which every corner reads, so every arc through a macro is an
estimate.

The two modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift``
(both at 1, both clock ports from one 25 MHz source).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - edge
     - frequency
     - relation
   * - core
     - ``clk``
     - west, met3 at y = 851.7 um (mid-channel)
     - 75 MHz (13.333 ns)
     - all pixel, stream and table logic
   * - APB
     - ``apb_pclk``
     - north, met2 at x = 1,827.4 um
     - 50 MHz (20.0 ns)
     - APB bridge only, asynchronous to ``clk``

Each clock may run at up to its frequency in the port table, in any phase, as
long as ``apb_pclk`` is at most twice as fast as ``clk``. Only the number of
APB wait states depends on them. ``apb_pclk`` may stop between transfers, and
the core filters on. The SDC applies 0.4 ns of setup uncertainty and 50 ps of hold
uncertainty to both.

Each clock pin feeds a tree of its own inside the block. ``clk`` enters
through a ``clkbuf_16`` root buffer beside its pin. The clock gates of the
register file hang on a branch of their own (``clk_static``), each with a root
buffer and leaf buffers below it. Every other clock gate is copied once for
each group of at most eight nearby flip-flops, and the copy drives them
directly. ``apb_pclk`` passes three delay cells (a ``clkdlybuf4s15_1`` and two
``clkdlybuf4s50_1``) before its ``clkbuf_8`` root buffer, so that in
``shift`` its tree arrives near the ``clk`` tree. The bridge's gates are built
like those of the register file.

The table gives the mean arrival of the rising edge at the port registers,
measured from the clock pin, and the largest distance of a port register from
that mean (r25e sign-off, extracted parasitics; 443 ``clk`` and 81
``apb_pclk`` port registers).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean (ns)
     - ``clk`` port registers, largest offset (ns)
     - ``apb_pclk`` mean (ns)
     - ``apb_pclk`` port registers, largest offset (ns)
   * - ss_100C_1v60
     - 3.792
     - 0.353
     - 3.741
     - 0.051
   * - tt_025C_1v80
     - 2.098
     - 0.210
     - 2.124
     - 0.027
   * - ff_n40C_1v95
     - 1.370
     - 0.120
     - 1.417
     - 0.016

Sign-off allows a port register 0.5 ns from the mean (0.6 ns for ``apb_pclk``)
in ``func``, and every port register is within it at every corner. Over all its
sinks the ``clk`` tree reaches the clock gates from 2.515 ns, the SRAM clock
pins from 3.639 to 4.191 ns (estimate) and the flip-flops from 3.005 to 4.706
ns at the slow corner (r25e clock report, ``make clock-report`` on the hand-off
SPEF). The clock-pin slew is at most 121.3 ps at tt_025C_1v80 (r25e sign-off).

Every port budget counts from the mean arrival at the port registers, not from
the clock pin. The top must therefore treat each clock pin of the block as a
sink that already carries this insertion delay, and balance the registers of
its own that talk to the block's ports to the same arrival. At ss_100C_1v60
that is 3.792 ns after the edge reaches ``clk`` and 3.741 ns after it reaches
``apb_pclk``, and the table gives the other corners. The block's delay shrinks
by a factor of 2.8 from the slow to the fast corner, which a short tree at the
top will not follow exactly, so the balance must be checked at all three
corners, hold at ff_n40C_1v95 in particular. Skew left between those registers
and the mean comes out of the top's side of the budget.

Release 1.3 moves these arrivals. In release 1.2 (r24) the means were 3.907,
2.165 and 1.409 ns on ``clk`` and 3.767, 2.142 and 1.429 ns on ``apb_pclk``
at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The edge now arrives 0.115 ns
earlier on ``clk`` and 0.026 ns earlier on ``apb_pclk`` at the slow corner,
and 0.039 and 0.012 ns earlier at the fast one. A top balanced to release
1.2's views would clock its own port registers that much after the block's,
which eats into the setup budget of every input and the hold margin of every
output. In release 1.1 (r22) the means were 3.691, 2.053 and 1.337 ns on
``clk`` and 3.587, 2.045 and 1.366 ns on ``apb_pclk`` at the same corners. In
release 1.0 (r16) the slow-corner means were 4.497 ns on ``clk`` and 4.229 ns
on ``apb_pclk``, 0.705 and 0.488 ns later than now. A top balanced to any
earlier release must be balanced again to release 1.3's views and timed at
all three corners.

The Liberty models also carry the trees as clock-tree-path arcs on the clock
pins. In r25e's ss_100C_1v60 model they span 2.781 to 4.401 ns (rise) on
``clk`` and 3.646 to 3.737 ns on ``apb_pclk``, the earliest and latest
register of each tree. The ``apb_pclk`` mean of the table (3.741 ns) lies
just above its latest arc. Sign-off takes the means with its 5% late derate
and the models carry none, which we take to be the reason, but we have not
checked it. The port budgets count from the mean, so
balance against the table, not against either end of the arcs.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - edge
     - assertion
     - release
   * - ``rst_n``
     - core (``clk``)
     - west
     - asynchronous, active low
     - through a two-stage synchronizer in ``clk``
   * - ``apb_presetn``
     - APB (``apb_pclk``)
     - north
     - asynchronous, active low
     - through a two-stage synchronizer in ``apb_pclk``

Each reset, alone or together with the other, must stay low for at least four
cycles of ``apb_pclk`` and four cycles of ``clk``, whichever is longer (80 ns
at the nominal clocks). Both clocks must run during a reset, because the length
is counted in their cycles and covers the synchronizers and the handshake
between the domains. The two resets may be asserted and released in any order
and may overlap in any way.

After ``rst_n`` rises, the pairs sampled at the first two ``clk`` edges are
ignored. The first pair that the block can take is sampled at the third edge,
and a ``sof`` there is accepted. ``ref_tready`` can first be 1 after that edge.
On the APB side the first setup or access phase that the bridge sees is the one
sampled at the third ``apb_pclk`` edge after ``apb_presetn`` rises. Until the
bridge sees the core out of reset, transfers end with ``apb_pslverr`` = 1.

A core reset alone clears the pixel pipeline, both FIFOs and every register
except the luma and chroma tables, and it holds ``ref_tready`` and every
``pix_out_*`` and ``wb_*`` output at 0. An APB reset alone clears the bridge,
and the core keeps filtering. The interface note, section *Resets*, gives the
outcome of a transfer that a reset cuts.

The SDC bounds the path from each reset port to its registers at 13.333 ns and
checks no hold on it, so the SoC may drive the resets from any domain. In r25e
the recovery checks hold with 1.423 ns to spare at ss_100C_1v60 (the worst,
``apb_presetn`` to ``u_apb_reset/stage2_q$_DFF_PN0_/RESET_B``). The removal
checks hold with 0.309 ns at ss_100C_1v60 and 0.120 ns at ff_n40C_1v95, the
worst (``u_apb_reset/stage2_q$_DFF_PN0_`` to
``u_apb_bridge/apb_prdata[28]$_DFF_PN0_/RESET_B``). In ``test_mode`` every
flip-flop takes the reset ports directly.

Port timing
-----------

Input delays are the time that the top may take from the clock edge to the pin,
and output delays the time that the top needs from the pin to its capturing
register, setup included. The minimum delays are 0 ns. All of them count from
the mean clock arrival at the port registers (see `Clocks`_). The SDC drives
every input with ``sky130_fd_sc_hd__buf_4`` and loads every output with 20 fF,
so the top's drivers must be at least that strong and its loads no larger. The
pin positions are the centres of the pins in the r25e abstract, with x and y
from the lower left corner of the die. The pins of ``clk`` and of the test
group are where they were in releases 1.0 to 1.2. The other groups moved in
release 1.2 and again in release 1.3.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge, layer, span (r25e)
     - clock
     - input delay
     - output delay
   * - core reset
     - ``rst_n``
     - west, met3, y = 1,212.1 um
     - none
     - at most 13.333 ns to the registers
     -
   * - pixel input
     - ``pix_in_valid``, ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eof``,
       ``pix_in_data[39:0]``
     - west, met3, y = 1,057.1 to 1,152.3 um
     - ``clk``
     - 6.0 ns
     -
   * - reference stream
     - ``ref_tdata[63:0]``, ``ref_tvalid``, ``ref_tlast``, ``ref_tuser``,
       ``ref_tready``
     - west, met3, y = 1,085.6 to 1,247.5 um
     - ``clk``
     - 7.3 ns
     - 7.3 ns
   * - pixel output
     - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``, ``pix_out_eof``,
       ``pix_out_data[39:0]``
     - east, met3, y = 844.9 to 980.9 um
     - ``clk``
     -
     - 5.3 ns
   * - write-back stream
     - ``wb_tdata[63:0]``, ``wb_tvalid``, ``wb_tlast``, ``wb_tuser``,
       ``wb_tready``
     - east, met3, y = 541.6 to 991.8 um
     - ``clk``
     - 6.7 ns
     - 6.7 ns
   * - APB3 slave
     - ``apb_presetn`` and every other ``apb_*`` port but ``apb_pclk``
     - north, met2, x = 1,452.9 to 1,915.7 um
     - ``apb_pclk``
     - 8.0 ns
     - 8.0 ns
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, met2, x = 1,248.7 to 1,915.7 um
     - ``clk``
     - 6.0 ns in ``func``
     - 5.3 ns in ``func``

In ``shift`` every port has 10.0 ns of input or output delay against the 40 ns
period of the tester clock.

In r25e the outputs meet their budgets at every corner, with 3.236 ns to spare
at ss_100C_1v60 (the worst, ``wb_tdata[12]``), and setup holds with 0.199 ns at
ss_100C_1v60 over every path of the block, the input paths included.
``wb_tready`` reaches only D inputs of flip-flops and no clock-gate enable. The
top keeps to the budgets as they stand.

Power and routing over the block
--------------------------------

The block has one supply pair, ``VDD`` and ``VSS``. Its met5 straps run east to
west across the whole die, 1.6 um wide with a pitch of 27.2 um per net, and
``VDD`` and ``VSS`` alternate every 13.6 um. Each strap ends in a pin of 1.6 by
1.6 um on met5 at the west and the east edge, 120 ``VDD`` and 122 ``VSS`` pins
in all (``make check-floorplan`` on r25e). The lowest ``VSS`` pin is centred at
y = 32.64 um and the lowest ``VDD`` pin at y = 46.24 um.

The static drop analysis of r25e feeds every pin at the ideal supply and takes
the power of the sustained workload (100.7 mW at tt_025C_1v80, estimate).

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop (r25e)
     - at
     - share of the 3% budget
   * - ``VDD``
     - 0.292% (5.26 mV, estimate)
     - ``u_line_delay/g_bank[4].u_sram/u_macro`` at (2,262.3, 226.6) um
     - 10%
   * - ``VSS``
     - 0.291% (5.23 mV, estimate)
     - ``u_line_delay/g_bank[1].u_sram/u_macro`` at (2,262.3, 1,457.0) um
     - 10%

The drops of the block and of the top add, so the top's grid may drop at most
2.70% (about 48.7 mV at 1.8 V) from the chip's supply to the block's pins. The
figure assumes that every pin is fed, so the top must join its met5 grid to all
of them on both edges.

The block routes its signals on met1 to met4 and its power on met4 and met5,
with met5 straps over the whole die and across the macros. The abstract
therefore obstructs li1 to met5 over the whole outline. Because met5 is the
kit's top routing layer, nothing is left for the top, which routes no signal
and no power strap across the block and keeps its wires outside the outline.
The 20 um margin between the core and the die edge is part of the block. It
holds the pins and the tie nets of the SRAMs' unused ports.

Scan
----

Every flip-flop is a scan flip-flop, in eight chains that are balanced within
one flip-flop. The scan inputs and outputs are on the south edge, and
``scan_out[k]`` is driven by a buffer from the last flip-flop of chain k.

.. list-table::
   :header-rows: 1

   * - chain
     - flip-flops (r25e)
     - contents, from ``scan_in`` to ``scan_out``
   * - 0
     - 933
     - the 87 ``apb_pclk`` flip-flops, the lockup latch ``scan_lockup_0``,
       then the westmost 846 core flip-flops
   * - 1 to 5
     - 933 each
     - core flip-flops, taken from west to east
   * - 6 and 7
     - 932 each
     - core flip-flops, the eastmost last

Within a chain the order follows the placement, up the west half of its group
and back down the east half, so that each chain starts and ends on the south
side near the scan pins. The order therefore changes with every layout, and the
test program must take it from the netlist of the delivered run. The lockup
latch (``sky130_fd_sc_hd__dlxtn_4`` in r25e) is open while ``apb_pclk`` is low
and passes the last APB bit to the core flip-flops half a cycle later.

In shift the tester drives ``clk`` and ``apb_pclk`` from one 25 MHz source,
holds ``scan_en`` and ``test_mode`` at 1 and holds ``rst_n`` and
``apb_presetn`` at 1. ``test_mode`` hands the flip-flops' resets to the reset
ports, and ``scan_en`` opens every clock gate through its test enable. The top
must bring the tester clock to both clock pins with equal delay, because any
skew between them adds to the block's own. In ``func`` the top must hold
``scan_en`` and ``test_mode`` at 0. ``scan_out`` then shows the last flip-flop
of each chain and has no meaning.

In r25e ``make scan-shift`` shifted 7,978 bits through all eight chains of the
final netlist (7,462 flip-flops) without an error. That simulation has no
delays. In ``shift`` the mean arrivals of the two trees are 3.741 ns
(``apb_pclk``) and 3.792 ns (``clk``) at ss_100C_1v60, and sign-off finds setup
and hold met at every corner: hold +0.182 ns at ss_100C_1v60, +0.104 ns at
tt_025C_1v80 and +0.051 ns at ff_n40C_1v95. Capture is not simulated, and no
ATPG or fault coverage has been run.

Frame-store DMA
---------------

The reference stream and the write-back stream are AXI4-Stream with one pair
per 64-bit beat, ``tuser`` on the beat of pair (0, 0) and ``tlast`` on the beat
of the last pair of each line. The beat layout is in the interface note,
section *Data formats*.

Reference stream (read side of the DMA):

- The DMA sends one beat for each input pair, in raster order. A beat must be
  accepted no later than the edge that samples its pair, so the DMA must run
  ahead of the pixels.
- The skid FIFO holds four beats. With the DMA offering a beat whenever it can,
  the FIFO fills in the blanking and holds three beats during a line, one of
  them for the pair being matched, so pauses of up to two cycles in all within
  a line cost nothing.
- The DMA sends one reference frame, starting with a ``tuser`` beat, for
  every pixel frame from the first ``sof`` after a core reset, including
  frames that run with the filter disabled and frames that the block aborts
  or ignores, or one for each frame that the block stored. A reference frame
  that lacks its ``tuser`` costs at most that frame and the next one. So does
  one that is skipped, when each reference frame starts after the last pair
  of the frame before. The block then matches every frame to its own
  reference frame again without software action (interface note, *Reference
  mismatches*, for each case).
- Start each reference frame in the vertical blanking before its pixel frame.
  A DMA that offers the next reference frame as soon as the last one is sent
  also works, but a reference frame that it skips, or stray pairs without
  ``sof`` that it does not serve, then leave every later frame on the
  reference frame that follows its own, without a flag, until a core reset.
- A pair without its beat passes unfiltered, its count restarts from 0 and
  ``STATUS.REF_MISSING`` is set. The stream realigns at the next line end or
  frame start once the late beats are dropped, one a cycle in the blanking,
  so a lag of L beats at B cycles of horizontal blanking costs the next
  ceil(L / B) - 1 lines as well. Bits 63:56 of a beat are ignored.

Write-back stream (write side of the DMA):

- The block sends exactly one beat for each output pair, in output order. The
  beat enters a four-beat FIFO in the cycle that presents its pair on
  ``pix_out``, and the output cannot be stalled.
- The DMA should keep ``wb_tready`` high during an output row. The FIFO absorbs
  three cycles of stall in all within a row, and it empties only in cycles
  without an output pair.
- A beat that finds the FIFO full is replaced by a filler, and so is every
  later beat of that row. A filler carries data, count and confidence 0 and the
  ``tuser`` and ``tlast`` of its pair, and the DMA writes it like any other
  beat. The next frame passes those pixels through and restarts their state,
  and they give their neighbours no motion.
  ``STATUS.WB_OVERFLOW`` is set on the first filler of a run.
- Fillers still pending when the next output frame begins are dropped, so the
  DMA should place beats by ``tuser`` and ``tlast`` and not by count alone.

The raster must leave the blanking below, so that the line delay and the mask
can finish each line and the previous frame can leave the blend before the
frame-start copy. An input that breaks it aborts or ignores the frame and sets
``STATUS.RASTER_ERROR``.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - line width W
     - 8 to 1,024 pairs (16 to 2,048 pixels), set by the first line
   * - frame height H
     - 2 to 2,047 lines
   * - horizontal blanking
     - at least 8 cycles (the first pair of a line sampled at least 9 edges
       after the ``eol`` pair of the line before)
   * - vertical blanking
     - at least one line period plus 18 cycles (the next ``sof`` sampled at
       or after edge eof + T_last + 18, where T_last is the frame's last line
       period)
   * - line period
     - at most 65,535 cycles, and it may change from line to line

A 1080p60 line lasts 1,111 or 1,112 cycles with 151 cycles of horizontal
blanking, well clear of these limits.

Register programming
--------------------

Every parameter register and both sigma tables are shadowed. APB writes go to
the shadow copy and reads return it. Writing 1 to ``CTRL.UPDATE`` asks for a
copy of every shadow word into the active copy one edge after the next ``sof``
that the raster accepts, and the whole frame that begins there uses the new
values. ``UPDATE`` reads 1 until the copy is made. The register map is in the
interface note, section *Registers*.

We program the block in this order:

1. Release both resets and wait for the core to leave reset (see `Resets`_). A
transfer that ends with ``apb_pslverr`` = 1 because the core was still in reset
is repeated. 2. Read ``INFO`` for ``SEGMENTS`` and ``LATENCY`` (14). 3. Write
all ``SEGMENTS`` words of ``LUMA`` and ``CHROMA``, which have no reset value,
and ``MOTION`` and ``BLEND`` where the reset values do not suit. 4. Run the
first frame with ``CTRL.ENABLE`` at 0, its reset value. The frame store holds
nothing that the block wrote yet, and a disabled frame passes the video through
and writes back a fresh state. 5. After the first frame's ``sof``, write
``CTRL`` = 0x3 (``ENABLE`` and ``UPDATE``). The copy lands at the next accepted
``sof``, and filtering starts with that frame.

To change parameters between frames, wait until ``CTRL.UPDATE`` reads 0, write
the new shadow words in any order, then write ``CTRL`` with ``UPDATE`` set and
``ENABLE`` at the value wanted. The copy takes the shadow words as they stand
when it is made, so words written while an update is pending may land in the
frame before the rest. A write that ends (``apb_pready``) before the ``sof``
pair is sampled is in that frame's copy, and one that starts after the edge
after it is not.

``STATUS`` holds three sticky flags that are cleared by writing 1. Where a
clear and a new event meet in one edge, the event wins. An unmapped address, a
table index at or above ``SEGMENTS`` and a write to ``INFO`` end with
``apb_pslverr`` = 1 and have no effect. At the nominal clocks a transfer has
four to six wait states, and six to ten when it follows at once a transfer
that the core carried out.

Sign-off status
---------------

r25s, the sign-off of the release commit with the release bars on r25e's
database, ends in SIGNOFF PASS with 29 checks passing. r25e's own sign-off passes 28 checks, among them
timing in both modes at every corner, the clocks and port registers, slew and
capacitance, routing, antennas, parasitics, DRC, LVS, power and IR. It fails
only ``record``, which compares the figures with release 1.2's recorded row
(4,444 excepted endpoints against 4,456, and 3.277 m of wire against 3.380 m).
``lock``, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply. The
open items in ``tb/pending`` are the project's own (the SRAM Liberty's 0.04 ns
input slew, and two reference-stream cases that the block cannot tell apart).
The DRC deck ran without its density rules, and DRC and LVS take the SRAM
macros as black boxes. ``make views`` wrote r25e's views from its final
database and read them back (30 checks passed), and the project's own scripts
(scan shift, four-state, kit comparison, floorplan, clock report, SRAM slew and
IHP timing) passed on the same database.

Known weaknesses
----------------

The specification lists these weaknesses that the SoC has to live with:

- Three reference-stream faults cannot be told apart from others. A reference
  frame of exactly twice its pixel frame's height, with the next frame of that
  height too, leaves every frame from the one after next taking the reference
  frame before its own, without a flag, until a core reset. With a DMA that
  offers the next reference frame as soon as the last one is sent, a
  reference frame that it skips, or stray pairs without ``sof`` that it does
  not serve, leave every later frame on the reference frame that follows its
  own, without a flag, until a core reset. A DMA that starts each reference
  frame after the last pair of the frame before avoids the last two.
- A beat whose data, counts and confidences are all 0 is taken for a
  returning filler and gives no motion.
- The pixel input cannot be stalled. A write-back stall that overflows the FIFO
  therefore turns the rest of that line into fillers, and those pixels lose
  their history.

The interface note, section *Reference mismatches*, adds that beats lost inside
a line while ``tlast`` is kept, and a lost or extra ``tlast``, are not
detected. The pairs then take a neighbouring beat as reference until the next
line end or frame start.
