Jordanite-TNR interface
=======================

Jordanite-TNR (level ``tnr``, top module ``tnr_top``) filters 4:2:2 YCbCr
video at 10 bits per component against the previous filtered frame. It takes
one pair of pixels per ``clk`` cycle on the west edge, together with the
co-located reference pair that the frame-store DMA sends on a 64-bit stream,
and presents the filtered pair on the east edge one input line plus 14 cycles
later. The filtered pair and its new state go back to the frame store on a
second 64-bit stream, and the parameters and sigma tables sit behind an APB3
slave on the north edge.

This note gives what is seen at the ports and registers. The values of the
filtered pixels and their state follow the specification (``doc/spec.rst``),
sections *Substitution*, *Motion detector*, *Mask and dilation* and *Blend and
state update*, which the model in ``model/`` reproduces bit for bit.

Ports
-----

The reset column gives the value of an output while the reset of its domain
is asserted. Inputs have none.

======================  ====  ====  ========  ======  =====  ====================================================
port                    dir   bits  clock     edge    reset  meaning
======================  ====  ====  ========  ======  =====  ====================================================
``clk``                 in    1               west           core clock, 75 MHz
``rst_n``               in    1     async     west           core reset, active low
``pix_in_valid``        in    1     clk       west           a pair is on ``pix_in_data`` in this cycle
``pix_in_sof``          in    1     clk       west           first pair of a frame
``pix_in_eol``          in    1     clk       west           last pair of a line
``pix_in_eof``          in    1     clk       west           last pair of a frame, together with ``pix_in_eol``
``pix_in_data``         in    40    clk       west           input pair
``ref_tdata``           in    64    clk       west           reference beat
``ref_tvalid``          in    1     clk       west           reference beat valid
``ref_tlast``           in    1     clk       west           beat of the last pair of a line
``ref_tuser``           in    1     clk       west           beat of the first pair of a frame
``ref_tready``          out   1     clk       west    0      the reference FIFO takes a beat
``pix_out_valid``       out   1     clk       east    0      an output pair is on ``pix_out_data``
``pix_out_sof``         out   1     clk       east    0      output pair (0, 0)
``pix_out_eol``         out   1     clk       east    0      last pair of an output row
``pix_out_eof``         out   1     clk       east    0      last pair of the output frame
``pix_out_data``        out   40    clk       east    0      filtered pair
``wb_tdata``            out   64    clk       east    0      write-back beat
``wb_tvalid``           out   1     clk       east    0      write-back beat valid
``wb_tlast``            out   1     clk       east    0      beat of the last pair of an output row
``wb_tuser``            out   1     clk       east    0      beat of output pair (0, 0)
``wb_tready``           in    1     clk       east           the frame store takes a beat
``apb_pclk``            in    1               north          APB clock, 50 MHz
``apb_presetn``         in    1     async     north          APB reset, active low
``apb_psel``            in    1     apb_pclk  north          APB select
``apb_penable``         in    1     apb_pclk  north          APB enable, not needed by the bridge
``apb_pwrite``          in    1     apb_pclk  north          write (1) or read (0)
``apb_paddr``           in    12    apb_pclk  north          byte address
``apb_pwdata``          in    32    apb_pclk  north          write data
``apb_prdata``          out   32    apb_pclk  north   0      read data
``apb_pready``          out   1     apb_pclk  north   0      transfer ends in this cycle
``apb_pslverr``         out   1     apb_pclk  north   0      transfer ends with an error
``scan_en``             in    1     clk       south          scan shift enable, 0 in ``func``
``test_mode``           in    1     clk       south          test mode, 0 in ``func``
``scan_in``             in    8     clk       south          scan chain inputs
``scan_out``            out   8     clk       south   0      scan chain outputs
======================  ====  ====  ========  ======  =====  ====================================================

The period of ``clk`` is 13.333 ns and that of ``apb_pclk`` 20.0 ns, and the
two clocks are asynchronous. Both resets assert asynchronously and are released through a
two-stage synchronizer in their own domain. In the mode ``func`` both
``scan_en`` and ``test_mode`` are 0, and this note describes that mode. In
``shift`` both are 1, both clock ports are driven from one 25 MHz source, and
the flip-flops take the reset ports directly. ``scan_out`` is 0 in the RTL,
and after scan insertion it shows the last flip-flop of each chain, which has
no meaning in ``func``.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - pixel input
     - ``pix_in_*``
     - ``clk``
     - 6.0 ns
     -
   * - reference stream
     - ``ref_tdata``, ``ref_tvalid``, ``ref_tlast``, ``ref_tuser``, ``ref_tready``
     - ``clk``
     - 7.3 ns
     - 7.3 ns
   * - pixel output
     - ``pix_out_*``
     - ``clk``
     -
     - 5.3 ns
   * - write-back stream
     - ``wb_tready``, ``wb_tdata``, ``wb_tvalid``, ``wb_tlast``, ``wb_tuser``
     - ``clk``
     - 6.7 ns
     - 6.7 ns
   * - APB
     - ``apb_*`` except ``apb_pclk``
     - ``apb_pclk``
     - 8.0 ns
     - 8.0 ns
   * - test in ``func``
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 6.0 ns
     - 5.3 ns
   * - all ports in ``shift``
     -
     - both, 40 ns
     - 10.0 ns
     - 10.0 ns
   * - resets
     - ``rst_n``, ``apb_presetn``
     - none
     - at most 13.333 ns to the registers, no hold check
     -

The minimum delays are 0 ns. Delays count from the mean arrival of the clock
at the port registers. Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and
outputs drive 20 fF.

Data formats
~~~~~~~~~~~~

A pair word is ``{Cr, Cb, Y1, Y0}`` with 10 bits each, Y0 being the left pixel
in bits 9:0. Both streams carry one pair per beat:

==========  ===================================================================
bits        field
==========  ===================================================================
39:0        pair
43:40       count of pixel 0
47:44       confidence of pixel 0
51:48       count of pixel 1
55:52       confidence of pixel 1
63:56       0 on the write-back stream, ignored on the reference stream
==========  ===================================================================

Pixel input
-----------

A cycle is one period of ``clk``, and the pins are sampled at its rising edge.
A pair is taken at an edge where ``pix_in_valid`` is 1. At other edges the
markers and data are ignored. The input cannot be stalled.

A frame is H lines (2 to 2047) of W pairs (8 to 1024, so 16 to 2048 pixels),
and each line is a burst of W consecutive pairs. The first line of a frame
sets W. ``pix_in_sof`` marks pair 0 of line 0, ``pix_in_eol`` the last pair of
each line, and ``pix_in_eof``, together with ``pix_in_eol``, the last pair of
the frame. Let s(r) be the edge that takes pair 0 of line r and eof the edge
that takes the last pair of the frame. The timing rules are:

- The line period s(r+1) - s(r) may change from line to line (1080p60 gives
  1111 and 1112 cycles), and it is at most 65,535 cycles.
- The first pair of a line is sampled at least 9 edges after the ``eol`` pair
  of the line before, which is 8 cycles of horizontal blanking.
- The next ``sof`` is sampled at or after edge eof + T_last + 18, where
  T_last = s(H-1) - s(H-2) is the last line period of the frame. This is one
  line period plus 18 cycles of vertical blanking after the ``eof`` pair. After
  an aborted frame the next ``sof`` must come at least 18 edges after the last
  pair that was taken.

Breaking any of these is a raster error (see `Raster errors`_). A frame of
more than 2047 lines breaks no checked rule, but its reference positions
saturate at line 2047, so it lies outside the specification.

Pixel output and latency
------------------------

Output row r-1 is formed while input row r arrives, because the 3x3 dilation
needs the row below. Output pair (r-1, c) is on ``pix_out_*`` in the cycle that
ends with edge n + 14, where n is the edge that takes input pair (r, c). The
latency is therefore one input line plus K = 14 cycles on each line whatever
its period, it is the same on both kits, and ``INFO.LATENCY`` reads 14. An
output row is a burst of W cycles like the input row that times it, and input
row 0 gives no output.

Output row H-1 has no input row below. It is timed by a flush row whose pair
c counts as taken at edge s(H-1) + T_last + c, so output pair (H-1, c) ends
its cycle at edge s(H-1) + T_last + c + 14, during the vertical blanking. The
flush row counts as motion 0.

=================  ==========================================================
marker             set on
=================  ==========================================================
``pix_out_sof``    output pair (0, 0)
``pix_out_eol``    pair W-1 of each output row
``pix_out_eof``    pair (H-1, W-1), together with ``pix_out_eol``
=================  ==========================================================

``pix_out_data`` and the markers are 0 while ``pix_out_valid`` is 0. In a frame
whose ``CTRL.ENABLE`` is 0 (the reset state) each output pair equals the input
pair at its position, whatever the tables hold.

Reference stream
----------------

The DMA sends one beat for each input pair, in raster order, with ``tuser``
on the beat of pair (0, 0) and ``tlast`` on the beat of the last pair of each
line. A skid FIFO holds up to four beats. ``ref_tready`` is a register, 1 in
the cycle after edge n when the core is out of reset and the FIFO holds at
most three beats after edge n. A beat accepted at edge n can serve the pair
sampled at the same edge, and it must be accepted no later than that. At most
one beat leaves the FIFO at each edge, matched or discarded. With the DMA
offering a beat whenever it can, the FIFO fills to four beats in the blanking
and holds three during a line, one of them for the pair being matched, so
pauses of up to two cycles in all within a line cost nothing.

Each beat is matched to a pair by its position, counted from ``tuser`` and
``tlast`` (see `Reference mismatches`_). A pair without a matching beat, and
every pair while the frame's ``CTRL.ENABLE`` is 0, takes the current pair as
its reference, with count and confidence 0. It then passes unchanged, its motion
level is 0, and its written-back state restarts from count 0 through the normal
update. A beat whose ``tdata[55:0]`` is all 0, which is how a write-back filler
returns from the frame store, is matched and consumed like any beat, and its
pair is then treated the same way, without ``REF_MISSING``. Beats are matched
and consumed in the same way whether the filter is enabled or not.

Write-back stream
-----------------

Each output pair gives one beat, in output order: the filtered pair, the new
count and confidence of both pixels, ``tuser`` on pair (0, 0) and ``tlast`` on
pair W-1 of each row. The beat enters a 4-beat FIFO at the edge that presents
its pair on ``pix_out``, so with an empty FIFO it is on ``wb_*`` in the same
cycle as its pair. ``wb_tdata``, ``wb_tuser`` and ``wb_tlast`` are 0 while
``wb_tvalid`` is 0. Backpressure that overflows the FIFO is covered in
`Write-back backpressure and overflow`_.

Registers
---------

The register file is reached over APB3 in the ``apb_pclk`` domain. Addresses
are byte addresses, decoded on ``apb_paddr[11:2]``, and ``apb_paddr[1:0]`` are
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
     - W1S, self-clear
     - 0
     - write 1 to copy every shadow word to the active copy at the next
       accepted ``sof``, reads 1 while the copy is pending, and writing 0 has
       no effect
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
     - table words per channel (the parameter of ``tnr_top``, 32 to 96,
       default 32) and K in cycles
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

================  ===============================================================
access            behaviour
================  ===============================================================
RW, shadowed      A write goes to the shadow copy and a read returns it. The
                  filter uses the active copy, which the frame-start copy loads
                  and which cannot be read.
W1S, self-clear   Writing 1 sets the bit, and the frame-start copy clears it.
W1C               Events set the bit, and writing 1 clears it.
RO                A write is refused with ``apb_pslverr``.
================  ===============================================================

The table words have no reset. Their value is undefined until written, and a
core reset leaves both copies as they are. The base is unsigned and the slope
two's complement, both in 1/16 of a code, as the specification's section
*Motion detector* uses them.

Transfers
~~~~~~~~~

The bridge starts a transfer on ``apb_psel`` whenever it is idle, whatever
``apb_penable`` shows, and ends it with ``apb_pready`` = 1 for one cycle.
``apb_pslverr`` and ``apb_prdata`` are valid in that cycle only and are 0 at
all other times. ``apb_prdata`` is also 0 for writes and errors. At the nominal
clocks a transfer has four to six wait states, and six to ten when it follows
at once a transfer that the core carried out, because the bridge first waits
for the last acknowledge to fall.

Each access lands in the core at one ``clk`` edge inside the transfer, after
the ``apb_pclk`` edge that starts it and before ``apb_pready`` rises. A read
returns the register as it stands at that edge, and a write takes effect there
whole.

Frame-start copy
~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.UPDATE`` asks for a copy of every shadow word, tables
included, into the active copy at the next ``sof`` that the raster accepts.
Let s be the edge that takes that ``sof`` pair. The copy is made at edge s+1,
after which ``UPDATE`` reads 0. The whole frame that starts at s uses the
copied values, from its first pair to the last pair of its flush row and its
write-back beats, and ``CTRL.ENABLE`` is among them. Without a pending update
a frame keeps the active values of the frame before. A ``sof`` that breaks a
raster rule makes no copy, and the request stays pending.

The vertical blanking rule keeps the copy clear of the frame before, whose last
flush pair has passed the last stage that reads the active copy by then. Every
frame therefore sees one set of values.

Status flags
~~~~~~~~~~~~

A flag is set no later than the second ``clk`` edge after the edge that samples
the pair concerned. For ``WB_OVERFLOW`` the pair concerned is the output pair
whose beat became the first filler, sampled on ``pix_out``.

================  ============================================================
flag              set when
================  ============================================================
``REF_MISSING``   the raster takes a pair that has no matching beat, and the
                  frame's ``ENABLE`` is 1
``WB_OVERFLOW``   a write-back beat finds the FIFO full with no filler pending
``RASTER_ERROR``  any raster rule is broken
================  ============================================================

Where requests meet
-------------------

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - an APB shadow write and the frame-start copy at the same edge (s+1)
     - The active copy takes the shadow value from before the write. The new
       value reaches the active copy at the next update. A write that lands at
       edge s or earlier is in the copy.
   * - ``CTRL.UPDATE`` landing near the copy
     - The copy at s+1 is made if a request was pending before edge s, so a
       new request must land by edge s-1 to act at this ``sof``. A request
       that lands at s with none pending, or at the copy edge s+1, stays
       pending for the next accepted ``sof``.
   * - the same, seen at the ports
     - A write that ends (``apb_pready``) before edge s is in this copy, and
       one that starts after edge s+1 is not. In between either can happen,
       and the write is whole in one of the two.
   * - a ``STATUS`` clear and a new event of the same flag at the same edge
     - The event wins and the flag stays 1.
   * - an unmapped address (0x014 to 0x3FC, a table index at or above
       SEGMENTS, 0xC00 to 0xFFC), or a write to ``INFO``
     - ``apb_pslverr`` = 1, read data 0 and no effect.
   * - an APB transfer while the core is in reset
     - ``apb_pslverr`` = 1, read data 0 and no effect. If the bridge already
       sees the core in reset when the transfer starts, it has no wait states.

Resets
~~~~~~

Each reset, alone or together with the other, must stay low for at least four
cycles of ``apb_pclk`` and four cycles of ``clk``, whichever is longer (80 ns
at the nominal clocks).

.. list-table::
   :header-rows: 1

   * -
     - core reset alone (``rst_n``)
     - APB reset alone (``apb_presetn``)
   * - clears
     - the pixel pipeline with the pairs in it, the reference FIFO, the
       write-back FIFO and its fillers, the raster and unpacker state (open
       frame, W, positions), and ``CTRL``, ``STATUS``, ``MOTION`` and
       ``BLEND`` in both copies, with a pending update
     - the bridge
   * - keeps
     - ``LUMA`` and ``CHROMA``, shadow and active
     - all core registers, and the pixel traffic goes on
   * - ports during the reset
     - ``ref_tready`` and the ``pix_out_*`` and ``wb_*`` outputs are 0
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0, and no
       transfer starts
   * - what the other domain sees
     - APB transfers end with ``apb_pslverr`` = 1
     - nothing but the outcome of a cut transfer
   * - a transfer cut by the reset
     - It ends with its normal response if the bridge saw the acknowledge
       first, else with ``apb_pslverr`` = 1. With ``apb_pslverr`` = 1 a write
       may have been carried out whole, never in part.
     - The core carries the access out whole if it saw the request, else not
       at all. No response is given on the bus, which is itself in reset.

A core reset in mid-frame loses that frame. Its pairs in the pipeline give no
output and no write-back beat, the rest of its pairs arrive outside a frame
and set ``RASTER_ERROR``, and its remaining reference beats count as frame 0,
so they are discarded (see `Reference mismatches`_). The first ``sof`` after
the reset starts frame 1 with the reset values of the registers, unless they
were written again. Since only the tables outlast the reset, a write cut by it
can be seen only in a table word.

With both resets together, each domain clears as above and a cut transfer is
carried out whole or not at all. The two may be released in either order.
Until the bridge sees the core out of reset, transfers end with
``apb_pslverr`` = 1.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let E1 and E2 be the first and second ``clk`` edges after ``rst_n`` rises.
Pairs sampled at E1 and E2 are ignored without a flag. The first pair that
can be taken is sampled at E3, and a ``sof`` there is accepted. ``ref_tready``
can first be 1 after E3.

On the APB side the first setup or access phase that the bridge sees is the
one sampled at the third ``apb_pclk`` edge after ``apb_presetn`` rises. A
transfer still in progress at that edge is answered normally.

After a core reset, let A1 to A4 be the ``apb_pclk`` edges that follow E2. A
transfer that the bridge starts at A2 or earlier ends with ``apb_pslverr`` = 1,
one started at A4 or later is carried out, and one started at A3 may see
either.

Raster errors
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rule broken
     - detected at
     - effect
   * - a pair without ``sof`` while no frame is open, also after a reset or an
       aborted frame
     - that pair
     - not taken
   * - ``sof`` while a frame is open
     - the ``sof`` pair
     - the open frame is aborted, and the new one is not taken
   * - ``sof`` less than 18 edges after the last pipeline input, or while the
       flush row is pending
     - the ``sof`` pair
     - the new frame is not taken, and the frame before completes with its
       flush row
   * - first line shorter than 8 pairs, or without ``eol`` on its 1024th pair
     - the pair that shows it
     - aborted, with no output
   * - ``eol`` on a later line anywhere but pair W-1, or missing there
     - that pair
     - aborted
   * - a cycle without ``pix_in_valid`` inside a line
     - that cycle
     - aborted
   * - a line starting less than 9 edges after the previous ``eol``
     - its first pair
     - aborted
   * - ``eof`` without ``eol``, or on the first line (H = 1)
     - that pair
     - aborted, and a one-line frame gives no output
   * - a line period above 65,535 cycles
     - the first pair of the late line
     - aborted

Every raster error sets ``STATUS.RASTER_ERROR``. From the offending pair on,
no pair is taken until a ``sof`` that the rules accept, and that ``sof`` starts
the next output frame with ``pix_out_sof``. Every pair (r, c) taken before the
error with r of at least 1 still gives output pair (r-1, c) and its write-back
beat at the normal latency. A pair that was not taken counts as motion 0 in the
dilation of its neighbours. An aborted frame has no flush row, so its last
output row stops early and carries no ``eol`` or ``eof``.

The unpacker follows the markers of all pairs from a ``sof`` to an ``eof``,
taken or not, so the reference stays aligned through an aborted or ignored
frame.

Reference mismatches
~~~~~~~~~~~~~~~~~~~~

Pairs and beats carry a position (frame, line, column). A ``sof`` pair starts
the next frame at line 0, column 0, each pair advances the column, and an
``eol`` pair starts the next line. Beats count the same way from ``tuser`` and
``tlast``. Frame numbers are compared modulo 4, so a beat one frame on is
ahead and one two or three frames on is behind. Columns saturate at 1023 and
lines at 2047. After a core reset both frame numbers are 0, the first ``sof``
starts frame 1, and beats before the first ``tuser`` belong to frame 0. The
full rules are in the specification's section *Reference unpacker*.

At the edge after a pair is taken into the input register, the head beat of the
FIFO is compared with the pair's position. A head behind the pair is discarded,
and the pair has no reference. A head at the pair's position leaves the FIFO
and serves as reference if its ``tlast`` equals the pair's ``eol``, else the
pair has none. If the head is ahead or the FIFO is empty, nothing leaves and
the pair has no reference.

At an edge without a pair in a frame, a head beat behind the next expected
position is discarded. A pair outside a frame is not matched. A beat behind the
pixels is thus free to discard in the blanking. Met by a pair, it costs that
pair its reference, and because the stream cannot overtake the pixels inside a
line, the rest of that line as well. The blanking drops late beats one a
cycle, so a lag of L beats at B cycles of blanking also costs the next
ceil(L / B) - 1 lines whole. A lost ``tlast`` leaves a lag of W beats.

The two counts run apart when one side has a frame that the other lacks. At
each ``eof`` pair, and at the ``eof`` of stray pairs that a reference frame
waited for, the unpacker brings them back into step (the specification's
*Realignment*), so a frame missing on either side costs at most the frame in
which it happens and the next frame that the raster takes. From then on every
frame is matched to its own reference frame, without a core reset or software
action. For a reference frame that the DMA does not send, and for a frame
without ``sof`` that it does not serve, this holds when the DMA starts each
reference frame after the last pair of the frame before. A reference frame
offered sooner is taken in place of the missing one, and every later frame
then takes the reference frame that follows its own, without a flag, until a
core reset. Nothing in the stream then tells the early reference frame from
the missing one. The last row of the table gives one more case that the block
cannot tell from others.

The frame-store DMA may send one reference frame for each pixel frame (every
``sof`` pair, taken or not) or one for each stored frame (each frame whose
pair (0, 0) is written back), and the table gives the outcome for both.

.. list-table::
   :header-rows: 1

   * - mismatch
     - pairs without reference (``REF_MISSING``)
   * - DMA late in a line (FIFO empty when a pair is matched)
     - that pair and the rest of its line, while its late beats are discarded
   * - short reference line, ``tlast`` on column c < W-1
     - pairs c to W-1
   * - long reference line
     - pair W-1, whose beat has no ``tlast``. The extra beats are discarded,
       at no cost while the blanking lasts
   * - short reference frame
     - the pairs of the missing lines, since the next ``tuser`` beat waits
       ahead
   * - long reference frame
     - none while the vertical blanking absorbs the extra lines
   * - frame-size change
     - each line as a short or long reference line, and each frame as a short
       or long reference frame
   * - ``tuser`` missing
     - the whole frame, whose beats count as lines of the frame before and are
       discarded. When the DMA has sent the next reference frame before the
       frame starts, the frame takes it instead, and the next frame has none.
       Every later frame has its own
   * - a reference frame that the DMA does not send
     - that frame. The next reference frame, if it comes after the last pair of
       the missed frame, is discarded as late, and the frames after it have
       their own. If it comes sooner, the missed frame takes it, and every
       later frame takes the reference frame that follows its own, without a
       flag, until a core reset
   * - reference frame after the last pair of its pixel frame
     - that frame. The late beats are discarded, and the next reference frame
       serves the next frame if it comes in time
   * - ``sof`` inside an open frame, one reference frame for each pixel frame
     - the rest of the aborted frame. The frame that the ``sof`` starts is not
       taken, and its reference frame is matched and discarded with it
   * - ``sof`` inside an open frame, one reference frame for each stored frame
     - the rest of the aborted frame. The frame that the ``sof`` starts gets
       no reference frame, and its ``eof`` brings the counts into step, so the
       next frame has its own when its reference frame comes after that
       ``eof``
   * - a frame without ``sof`` (stray pairs, ``RASTER_ERROR``) that the DMA
       serves
     - none beyond that frame when its reference frame waits from its first
       pair. The stray ``eof`` counts the frame, and its reference frame is
       discarded
   * - k beats lost inside a line, ``tlast`` kept
     - the last k+1 pairs of the line. The loss itself is not detected, and the
       pairs between it and them take the beat k columns to their right.
   * - ``tlast`` lost, or an extra ``tlast``
     - the pairs at the slip. The line count is then one off, and the later
       lines of the frame are matched to the wrong reference line without a
       flag until the next ``tuser``. A lost ``tlast`` also leaves a lag of W
       beats, which costs lines as a late DMA does
   * - a frame without ``sof`` that the DMA does not serve
     - none when the next reference frame comes after the first stray pair.
       The stray frame is neither a ``sof`` pair's frame nor a stored frame,
       so both conventions send nothing for it. When the next reference frame
       already waits at the FIFO head at the first stray pair, the stray
       ``eof`` counts a frame and that reference frame is discarded with it,
       and every later frame takes the reference frame that follows its own,
       without a flag, until a core reset
   * - reference frame of exactly twice its pixel frame's height
     - none in that frame or the next, when the next frame has the same
       height. The second half cannot be told from a reference frame without
       ``tuser``, so the frame after next loses its reference, and from then
       on every frame takes the reference frame before its own, without a
       flag, until a core reset. The same holds for any reference frame whose
       extra lines number exactly the next frame's height

Write-back backpressure and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel output cannot be stalled, and the stream must still carry one beat
for each output pair, or the frame store would shift the rest of the frame.
At the edge that presents an output pair, its beat

- becomes one more filler if fillers are pending,
- else enters the FIFO if it has room after this edge's handshake,
- else becomes the first filler, and ``STATUS.WB_OVERFLOW`` is set.

A filler has data, counts and confidences 0 and the ``tuser`` and ``tlast`` of
the pair that it replaces. The stream sends the FIFO beats first, then the
pending fillers one a cycle in order, and only then new beats. The backlog
shrinks only in cycles that present no output pair, so a stall that overflows
the FIFO turns the rest of its line into fillers, and they drain in the
blanking. A backlog longer than the blanking carries on into the next line.
The replaced pixels arrive in the next frame with count 0 and pass through, so
only they lose their history. The unpacker takes a returning filler as a pair
without reference (see `Reference stream`_), so it gives no motion to its
neighbours.

At the edge that presents output pair (0, 0), the fillers still pending are
dropped. By then the DMA has stalled through the vertical blanking, and the
previous frame in the frame store lacks their beats. A filler already on ``wb_*`` stays there until it is
accepted, as AXI4-Stream requires, and the new frame's first beat follows it. A
core reset clears the FIFO and the fillers.

Where the order is free
~~~~~~~~~~~~~~~~~~~~~~~

- The resets may be released in either order and may overlap in any way, as
  long as each meets the minimum length.
- Each clock may run at up to its frequency in the port table, in any phase,
  as long as ``apb_pclk`` is at most twice as fast as ``clk``. Only the number
  of wait states depends on them. ``apb_pclk`` may stop between transfers, and
  the core filters on.
- Shadow writes and the ``UPDATE`` request may come in any order before the
  ``sof`` that should see them, because the copy takes the shadow copy as it
  stands at edge s.
- The DMA may offer reference beats at any pace up to one a cycle. Only their
  positions and the edge rule above count. After a reference frame that the
  DMA does not send, or a frame without ``sof`` that it does not serve, the
  pace decides the outcome (see `Reference mismatches`_).
- ``wb_tready`` may follow any pattern, and the rules above fix what the
  stream carries.
- APB traffic and pixel traffic are independent apart from the frame-start
  copy.
