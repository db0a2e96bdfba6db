Jordanite-TNR specification
===========================

Jordanite-TNR is the motion-adaptive temporal noise filter of the camera ISP.
It takes 4:2:2 YCbCr video at 10 bits per component, one pair of pixels per
clock, and blends each pair with the co-located pair of the previous filtered
frame. The blend gain is the reciprocal of the pixel's accumulation count plus
one, pulled toward pass-through by a 3x3-dilated motion mask. There is no
motion search.

We build the level ``tnr`` (top module ``tnr_top``) as one flat block on
sky130hd at 75 MHz with eight SRAM macros. The same RTL is synthesized on IHP
SG13G2 as the reference netlist, which is not laid out. Both builds have the
same cycle latency and the same output bit for bit.

This document is the specification. The port and register behaviour that a
verification engineer needs is in ``doc/interface.rst``. The Python model in
``model/`` implements this document bit for bit and cycle for cycle at the
ports.

Data flow
---------

Pairs enter on the west edge with their raster markers. The reference
unpacker receives the co-located reference pair from the frame-store DMA on a
64-bit AXI4-Stream, with each pixel's 4-bit accumulation count and 4-bit
confidence, through a 4-beat skid FIFO. The motion detector compares the
current and reference pairs, normalizes the difference by a noise sigma from
piecewise-linear tables and quantizes it to a 4-bit motion level per pixel.

Two 256x32 macros keep the motion levels of the two previous rows, and the
dilation takes the 3x3 maximum around each pixel. Because the dilation needs
the row below, output row r-1 is formed while input row r arrives. Six 512x32
macros delay the current pair, the reference pair and the reference state by
one line so that they meet the dilated mask.

The blend unit forms the gain, blends, and updates count and confidence.
Filtered pairs leave on the east edge. The same pairs, with their new state,
go to the frame store on a second 64-bit AXI4-Stream.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - use
   * - core
     - ``clk``
     - 13.333 ns (75 MHz)
     - pixel, stream and table logic
   * - APB
     - ``apb_pclk``
     - 20.0 ns (50 MHz)
     - APB bridge only, asynchronous to ``clk``

Setup uncertainty is 0.4 ns and hold uncertainty 50 ps on both clocks. The
mode ``func`` has ``test_mode`` and ``scan_en`` at 0. In the mode ``shift``
both are 1 and both clock ports are driven from one 25 MHz source (40 ns), so
the two clocks are timed together.

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each
asserts asynchronously and is released through a two-stage synchronizer in its
own domain. In ``test_mode`` the flip-flops take the reset port directly.

Reset release
~~~~~~~~~~~~~

Let E1 and E2 be the first and second rising edges of ``clk`` after ``rst_n``
rises. The core leaves reset just after E2. The first pixel pair that the core
can take is the one sampled at the third edge E3, and ``ref_tready`` can first
be 1 after E3. The APB side behaves the same way with ``apb_pclk``: the first
setup or access phase that the bridge sees is the one sampled at the third
rising edge of ``apb_pclk`` after ``apb_presetn`` rises.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must last long enough for the other domain to see it and leave the
handshake. A core reset in the middle of an APB transfer works as follows.
The core's in-reset state reaches the bridge through a two-stage synchronizer
(two ``apb_pclk`` edges), and at the next edge the bridge ends the transfer
with ``apb_pslverr`` and drops its request. The core must not leave reset
before the request is low, or it would carry out a transfer that the bridge
has already answered. Three ``apb_pclk`` cycles cover this. The core side
also needs its own reset synchronizer and the table-load blocking stage
(two ``clk`` cycles), and the pipelines are cleared asynchronously.

The synchronizer that carries the core's in-reset state into the APB domain
has no reset of its own. Cleared by an APB reset, it would tell the bridge
that the core is out of reset while it is not, and the bridge could raise a
request that the core then never answers.

An APB reset in the middle of a transfer drops the request at once. The core
sees the request fall after two ``clk`` edges and drops its acknowledge at the
third. The bridge starts a new transfer only when its synchronized acknowledge
is low, and its acknowledge synchronizer restarts from 0 at reset, so the APB
reset must last until the core's acknowledge is low: four ``clk`` cycles.

We therefore require each reset, alone or together with the other, to stay
low for at least four cycles of ``apb_pclk`` and four cycles of ``clk``, the
longer of the two (80 ns at the nominal clocks).

What a reset clears
~~~~~~~~~~~~~~~~~~~

A core reset alone clears the pixel pipeline, both FIFOs, the raster state,
and the control, status and parameter registers, shadow and active. The luma
and chroma tables have no reset and keep their contents. While the core is in
reset, ``ref_tready``, ``pix_out_valid`` and ``wb_tvalid`` are 0, and APB
transfers end with ``apb_pslverr`` = 1.

An APB reset alone clears the bridge. The core keeps filtering with its
current registers. A transfer cut by either reset either completes whole in
the core or not at all, because the registers that cross with the request or
the acknowledge (address, write data and direction in the bridge, read data
and error flag in the core) have no reset and load only when a transfer
starts.

Every table-load enable (the APB shadow-write strobe and the frame-start copy
strobe) is a single flip-flop without asynchronous clear, which drives the
clock gates of the words. A core reset blocks new strobes only through a
flip-flop stage clocked by ``clk``, so a strobe that has been registered
always loads its words whole. Without this, an asynchronous clear near the
loading edge could let some clock gates pass a pulse and others not, and
leave a table with old and new bits mixed.

Data formats
------------

A pair word is ``{Cr, Cb, Y1, Y0}`` with 10 bits each, Y0 being the left
pixel (``Y0`` in bits 9:0, ``Y1`` in 19:10, ``Cb`` in 29:20, ``Cr`` in
39:30).

A stream beat (reference and write-back) carries:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - pair
   * - 43:40
     - count of pixel 0
   * - 47:44
     - confidence of pixel 0
   * - 51:48
     - count of pixel 1
   * - 55:52
     - confidence of pixel 1
   * - 63:56
     - 0 (ignored on the reference stream)

``tuser`` marks the first pair of a frame and ``tlast`` the last pair of a
line.

Raster
------

A frame is H lines of W pairs. W is 8 to 1024 pairs (16 to 2048 pixels) and
H is 2 to 2047. ``pix_in_valid`` is high on every pair of a line, so a line is
a burst of W consecutive cycles. ``pix_in_sof`` marks the first pair of the
frame, ``pix_in_eol`` the last pair of each line and ``pix_in_eof`` the last
pair of the frame (together with ``pix_in_eol``). The first line of a frame
sets W.

Line period and blanking
~~~~~~~~~~~~~~~~~~~~~~~~

The line period T is the number of cycles from the first pair of one line to
the first pair of the next. It may change from line to line (a 1080p60 line
lasts 1111.1 core cycles, so lines come 1111 or 1112 cycles apart), and it is
at most 65,535 cycles.

Horizontal blanking is at least 8 cycles: the first pair of a line must be
sampled at least 9 edges after the ``eol`` pair of the line before. The line
delay writes two pairs per address and the mask eight pixels per word, so the
last, possibly partial, word of a line is written within the four cycles after
the line's last pair reaches it, and the read and write slots of the next line
start afresh at its first pair. Eight cycles cover this with margin and cost
nothing at the target formats (1080p60 has 151 cycles of blanking a line).

Latency
~~~~~~~

Output row r-1 is formed while input row r arrives. The output pair (r-1, c)
is presented so that it is sampled K = 14 edges after the edge that takes the
input pair (r, c). Its latency is therefore exactly one input line plus K,
whatever T is. The 14 cycles are the input register, the unpack and
difference stage, table select, interpolation, three normalization stages,
quantization, the one-pair wait for the right-hand neighbour, dilation, gain,
blend multiply, rounding and state update, and the output register. The
requirements allow at most 17.

The last row of a frame has no row below. The raster unit measures the last
line period of the frame, T_last = s(H-1) - s(H-2), where s(r) is the edge
that takes the first pair of row r. It then runs a virtual row H, whose pair c
counts as taken at edge s(H-1) + T_last + c, and output row H-1 follows that
row with the same K. Row H has motion 0.

Vertical blanking
~~~~~~~~~~~~~~~~~

The last virtual pair of a frame counts as taken at edge v = eof + T_last,
where eof is the edge that takes the frame's last pair. It reaches the last
stage that reads the active registers (state update) at v + 12. The frame
start copy of the next frame lands one edge after its ``sof`` pair is taken.
We require the next ``sof`` to be taken at least 18 edges after the last input
of the pipeline, real or virtual: at or after edge v + 18 after a complete
frame, which is one line period plus 18 cycles of vertical blanking counted
from the ``eof`` pair. The margin is 5 edges.

Raster errors
~~~~~~~~~~~~~

Each of the following is a raster error:

- a pair without ``sof`` while no frame is open, including after a reset and
  after an aborted frame;
- ``sof`` while a frame is open, or ``sof`` less than 18 edges after the last
  pipeline input, or while the virtual row is pending;
- a ``sof`` pair that also carries ``eol`` or ``eof``;
- a cycle without ``pix_in_valid`` inside a line;
- ``eol`` on the first line before pair 8, or no ``eol`` on pair 1024;
- on later lines, ``eol`` on any pair other than pair W-1, or no ``eol`` on
  pair W-1;
- the first pair of a line less than 9 edges after the previous ``eol``;
- ``eof`` without ``eol``, or ``eof`` on the first line (H = 1);
- a line period above 65,535 cycles, flagged at the first pair of the late
  line, which is not taken.

A stray pair or an early ``sof`` outside an open frame leaves a pending virtual
row to complete. No rule limits H from above, and the unpacker's line count
saturates at 2047.

A raster error sets the sticky flag ``STATUS.RASTER_ERROR`` and aborts the
frame. The pair that caused it and every pair after it are not taken, until a
``sof`` that is accepted by the rules above. Every pair (r, c) taken before
the error with r at least 1 still produces its output pair (r-1, c) at the
normal latency. A pair that is not taken counts as motion 0 for the dilation
of its neighbours. An aborted frame gets no virtual row, so its last output
row ends early, without ``eol`` or ``eof``. A ``sof`` that comes too early
is itself not taken, so the virtual row of the previous frame completes.

The reference unpacker follows the markers of every pair in a frame whether or
not the raster takes it, so that the reference stream stays aligned through an
aborted or ignored frame. A ``sof`` inside an open frame also starts a new
frame in the unpacker.

Reference unpacker
------------------

The unpacker holds up to four beats. ``ref_tready`` is a register: it is 1 in
the cycle after edge n when the core is out of reset and the FIFO holds at
most three beats after edge n. A beat is accepted at an edge where
``ref_tvalid`` and ``ref_tready`` are both 1, and it can serve the pair taken
at that same edge. At most one beat leaves the FIFO at each edge, matched or
discarded.

Positions
~~~~~~~~~

Each pair and each beat has a position (frame, line, column). The unpacker
counts pair positions from the pair markers: a ``sof`` pair starts frame f+1
at line 0, column 0, each pair advances the column, ``eol`` starts the next
line, and ``eof`` closes the frame. Beat positions are counted the same way
from ``tuser`` and ``tlast``: a ``tuser`` beat starts frame b+1 at (0, 0),
each beat advances the column and a ``tlast`` beat starts the next line. Frame
numbers are two bits, and the unpacker compares them modulo 4: the beat's
frame minus the pair's frame is 0 (same frame, compare line and then column),
1 (the beat is ahead), or 2 or 3 (the beat is behind). Columns saturate at
1023 and lines at 2047. After reset both frame numbers are 0, and beats before
the first ``tuser`` belong to frame 0.

A beat takes its position when it reaches the head of the FIFO, from the beat
that left before it (b is that beat's frame), because the realignment below
can change b while beats wait.

The expected position is that of the next pair: the current position within a
frame, or frame f+1, line 0, column 0 while no frame is open.

Realignment
~~~~~~~~~~~

The pair count and the beat count run apart whenever one side has a frame
that the other lacks: a reference frame without ``tuser``, a reference frame
that the DMA does not send, a pixel frame without ``sof`` that the DMA serves,
or a ``sof`` inside an open frame with a DMA that sends one reference frame
for each stored frame. Three rules bring them back into step, so that such a
fault costs at most the frame in which it happens and the next frame that the
raster takes. For a reference frame that the DMA does not send, and for stray
pairs that it does not serve, this bound needs a DMA that starts each
reference frame after the last pair of the frame before (see the end of this
section).

- At every ``eof`` pair that the unpacker follows (taken or not, and a
  ``sof`` pair with ``eof`` too), after that pair's match, the beat line and
  column are cleared. b is set to the pair's frame f when a beat has left the
  FIFO since the previous ``eof`` pair, this one's match included, or when the
  raster did not take the pair before this one, and to f-1 otherwise. In
  normal operation this changes nothing, because the frame's own ``tuser``
  beat has already set b to f. A reference frame that arrives after the last
  pair of its frame, with no beat in between, is then still behind and is
  discarded with the other late beats.
- The beat lines counted from a clean start (a core reset, or an ``eof`` pair
  whose beat served it with ``tlast``) up to the next ``tuser`` beat are kept.
  At the ``eof`` pair of frame f, when f's own ``tuser`` beat came after
  exactly H such lines, H being f's height, those lines were a reference
  frame whose ``tuser`` was lost, and the stream is a frame ahead. A
  ``tuser`` beat that leaves the FIFO at this pair's own match is judged too,
  with the values that its leaving stores. The next
  ``tuser`` beat then starts frame b+2 instead of b+1, and the next ``eof``
  pair sets b to its pair's frame as if beats had left.
- An ``eof`` pair outside a frame (its frame lost its ``sof``) counts as a
  frame of the pair count when a ``tuser`` beat stood at the expected position
  at every pair since the last pair that the unpacker followed, that is, when
  the DMA sent a reference frame for it. That reference frame is then behind
  and is discarded. Strays right after a core reset never count, since they
  belong to the frame that the reset cut.

Between an ``eof`` and the next ``tuser`` beat every beat is behind whatever
its line and column, so clearing them changes no match. The rules add
fifteen flip-flops to the unpacker.

Three faults cannot be told apart from others. A reference frame with exactly
as many lines beyond its pixel frame's height as the next frame has (twice its
height when the two frames are equal, or one extra line before a one-line
frame) looks like a frame whose successor lost its ``tuser``. The frame after next then
loses its reference, and from then on every frame takes the reference frame
before its own, without a flag, until a core reset.
The other two need a DMA that offers the next reference frame before the
missing one would have ended, for example as soon as the last one is sent.
When the DMA does not send a reference frame, the next one then waits at the
FIFO head from before the missed frame and is taken for it. When stray pairs
of a frame without ``sof`` get no reference frame, the next one waits at the
head from their first pair, so the stray ``eof`` counts a frame and that
reference frame is discarded. In both, every later frame takes the reference
frame that follows its own, without a flag, until a core reset. A DMA that
starts each reference frame after the last pair of the frame before avoids
both, and a reference frame without ``tuser`` realigns at either pace.

Matching
~~~~~~~~

At the edge after a pair is taken into the input register, the head beat, if
any, is compared with the pair's position:

- head behind the pair: the head is discarded, and the pair has no reference;
- head at the pair's position: the head leaves the FIFO, and the pair has it
  as reference when ``tlast`` equals the pair's ``eol``, else it has none;
- head ahead of the pair, or FIFO empty: nothing leaves, and the pair has no
  reference.

In a cycle without a pair, a head beat that is behind the expected position is
discarded. A pair outside a frame (no ``sof`` while none is open) counts as a
cycle without a pair. The unpacker matches and discards beats the same way
whatever ``CTRL.ENABLE`` is, and the enable only selects the substitution.

This realigns the stream at the next line end or frame start after any
mismatch inside a frame, and it never discards a ``tuser`` beat of a later
frame or a beat of a later line. A late ``tuser`` beat of the current frame is behind the pairs
that have already passed and is discarded with the other late beats. A short
reference line costs the pairs from its end to the pixel line's end, a long
one its own extra beats and the pair at column W-1, whose beat has no
``tlast``, a short reference frame the pairs of the missing
lines, and a frame-size change only the pairs that lack their reference. Since
the stream delivers at most one beat a cycle and a line takes one pair a
cycle, beats that fall behind in a line are caught up only in the blanking.

Substitution
~~~~~~~~~~~~

A pair that has no reference, and every pair while the filter is disabled
(``CTRL.ENABLE`` = 0 in the active copy, the reset state), takes the current
pair as its reference and 0 for count and confidence. The pair then passes
exactly, its motion level is 0, and its written-back state restarts from a
count of 0 through the normal update, at the same latency. A pair that the
raster takes without a reference while the filter is enabled sets the sticky
flag ``STATUS.REF_MISSING``.

A write-back filler returns from the frame store as a beat whose
``tdata[55:0]`` (data, counts and confidences) is all 0. The unpacker matches
it like any beat and then substitutes the current pair for it, so the pair
has motion 0 and does not spread motion to its neighbours. It does not set
``REF_MISSING``, since ``WB_OVERFLOW`` was set when the filler was written. A
real pair gives such a beat only with all four components 0, count 0 and
confidence 0, and it is then taken for a filler too.

Motion detector
---------------

For each component j of the pair (Y0, Y1, Cb, Cr), with cur and ref the
current and (substituted) reference values:

.. code-block:: text

   d      = |cur - ref|                          10 bits
   x      = ref * SEGMENTS                       17 bits
   s      = x >> 10                              segment, 0 .. SEGMENTS-1
   f      = (x >> 4) & 63                        position in the segment, 6 bits
   word   = LUMA[s] for Y0, Y1;  CHROMA[s] for Cb, Cr
   base   = word[15:0]                           unsigned, 1/16 code
   slope  = word[31:16]                          two's complement, 1/16 code per segment
   sigma' = base + ((slope * f) >> 6)            >> is an arithmetic shift (floor)
   sigma  = min(max(sigma', 1), 65535)
   n      = d * MOTION_GAIN                      18 bits, MOTION_GAIN in 1/16
   q      = min(15, floor(n / sigma))

The tables hold sigma, and the detector interpolates sigma and forms the exact
quotient, as design review R1 requires. With sigma in 1/16 of a code and the
gain in 1/16, q is floor(gain x d / sigma) in real units. Segments are uniform
in signal level, ``SEGMENTS`` words per table. The motion level of pixel i is
m_i = max(q(Y_i), q(Cb), q(Cr)).

The quotient is formed by restoring division: first the saturation test
n >= 16 x sigma, then four quotient bits. Any division that gives the same q
meets this specification.

``SEGMENTS`` is a parameter of ``tnr_top``, 32 to 96 (see the cell-count
record in ``runs/``). Table words at index SEGMENTS and above do not exist.

Mask and dilation
-----------------

Let M(r, x) be the motion level of pixel x of row r. It is 0 for rows outside
the frame, for pixels outside 0 .. 2W-1, for the virtual row, and for pairs
that the raster did not take. The dilated mask of output pixel (r-1, x) is

.. code-block:: text

   D(r-1, x) = max over dr in {-2, -1, 0}, dx in {-1, 0, 1} of M(r + dr, x + dx)

The two mask banks hold eight levels of 4 bits per word (four pairs). The
banks alternate by row: row r reads row r-1 from one and row r-2 from the
other, and then overwrites the second with row r. Within a line each bank is
read and written at most once every four cycles. At a line end a bank can see
the last word's write and the read of the next line's word 0 on consecutive
edges.

Blend and state update
----------------------

For pixel i of output pair (r-1, c), with cur, ref, count and conf from the
line delay (after substitution) and mask = D(r-1, 2c+i):

.. code-block:: text

   k0     = (256 + ((count + 1) >> 1)) / (count + 1)     integer division: 256/(count+1), rounded
   p      = min(256, mask * MOTION_WEIGHT)
   k      = k0 + (((256 - k0) * p) >> 8)                 1/256, 16 .. 256
   out    = ref + ((k * (cur - ref) + 128) >> 8)         >> is floor

   count' = 0                            if mask >= RESET_LEVEL
            min(count + 1, COUNT_MAX)    otherwise
   conf'  = (conf + (15 - mask) + 1) >> 1

Luma Y_i uses count_i and mask_i. The chroma of a pair (Cb and Cr) uses the
smaller count and the larger mask of its two pixels. The result always lies
between ref and cur, so it needs no clipping. With k = 256 (count 0 or full
pull) the output equals cur exactly.

Output and write-back
---------------------

The output register presents each output pair on ``pix_out_*``. ``pix_out_sof``
marks pair (0, 0), ``pix_out_eol`` pair W-1 of each row and ``pix_out_eof``
pair (H-1, W-1). Data and markers are 0 while ``pix_out_valid`` is 0.

The write-back beat of an output pair (filtered pair, new count and
confidence of both pixels, ``tuser`` on pair (0, 0), ``tlast`` on pair W-1)
enters a 4-beat FIFO at the edge that presents the pair on ``pix_out``. The
FIFO head drives ``wb_*``, and ``wb_tdata``, ``wb_tuser`` and ``wb_tlast``
are 0 while ``wb_tvalid`` is 0.

The pixel input cannot be stalled, so a beat can find the FIFO full. The
stream must still carry exactly one beat for each output pair, or the frame
store would shift the rest of the frame. At an edge that presents an output
pair:

- if fillers are still pending after this edge's handshake, the beat becomes
  one more filler;
- else if the FIFO, after this edge's handshake, has room, the beat enters it;
- else the beat becomes the first filler of a run, and only the first filler
  of a run sets ``STATUS.WB_OVERFLOW``.

A filler is a beat with data, counts and confidences 0 and the ``tuser`` and
``tlast`` of the pair that it replaces. The FIFO beats leave first, then the
pending fillers one a cycle, in order, and only then do new beats enter the
FIFO again. During a line the fillers cannot catch up, because a pair arrives
every cycle, so a stall that overflows the FIFO turns the rest of the line
into fillers, and the fillers drain in the blanking. A pixel with count 0 is
passed through in the next frame and its state restarts, so only the pairs
written as fillers lose their history. Fillers still pending when the next
output frame begins are dropped after the handshake of the edge that presents
pair (0, 0), since the DMA has then held ``wb_tready`` low through the whole
vertical blanking. A filler that is already on the stream and is not accepted
at that edge stays there until it is accepted, because a stream beat cannot be
withdrawn, and it no longer counts as pending. The held filler takes one of the
four entries. Pair (0, 0) then enters the FIFO if it has room, else it becomes
the first filler of a new run. While the core is in
reset the FIFO and the fillers are cleared.

Register file
-------------

The register file holds the control, status and parameter registers and the
two tables. APB writes go to a shadow copy. Writing 1 to ``CTRL.UPDATE`` asks
for a copy of every shadow word into the active copy at the next ``sof`` that
the raster accepts, after which the bit clears. Reads return the shadow copy.
The copy happens one edge after the ``sof`` pair is taken, and the whole
frame that begins at that ``sof``, from its first pair, uses the new values.
The register map and the outcome where requests meet are in
``doc/interface.rst``.

Each table word is 32 bits: base in bits 15:0 and slope in bits 31:16, as
above. Each table has ``SEGMENTS`` words, so there are 4 x SEGMENTS words of
table storage in flip-flops (shadow and active, luma and chroma).

APB bridge
----------

The bridge is an APB3 slave in ``apb_pclk`` with a four-phase request and
acknowledge to the core. It starts a transfer on ``apb_psel`` whenever it is
idle, whatever ``apb_penable`` shows, so that a setup phase lost in the reset
release is not fatal (design review R7). It does not start while its
synchronized acknowledge is still high from an earlier transfer. The core
carries out the access once for each rising request, loads its read data and
error flag, and raises the acknowledge. The bridge then completes the APB
transfer with ``apb_pready`` = 1 for one cycle and drops the request; the core
drops the acknowledge when it sees the request low. If the core is in reset
when the transfer starts, or enters reset while the bridge waits, the bridge
ends the transfer with ``apb_pslverr`` = 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - sky130 macro
     - IHP macro
     - word
     - access
   * - line delay, 6 banks
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 192 bits = 2 pairs x (cur 40, ref 40, state 16)
     - one read and one write every 2 cycles
   * - mask, 2 banks
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 8 levels of 4 bits
     - one read and one write every 4 cycles

The line delay holds 512 words of two pairs, 1024 pairs, which covers the
longest line. The mask banks hold 256 words of eight pixels, 2048 pixels.

The wrappers ``tnr_sram_512x32`` and ``tnr_sram_256x32`` have the same ports
on both kits. An access issued at edge n (``cs`` sampled 1) returns read data
in the wrapper's capture register at edge n+1. On sky130 we use port 0 (1RW)
alone, with reads and writes in alternate slots, and hold port 1 deselected by
tie cells. Its read data leave the macro after the falling edge (0.38 to 0.53
ns at the typical corner, the only one that the macro's Liberty gives, so
these are estimates), which leaves the read half a period, and the capture
register sits at the ``dout`` pins. On IHP the two-port macro reads in a full
cycle, and the same capture register gives the same latency. A row's word is
read before it is rewritten in the same line, and reads and writes never meet
on one address in one cycle, by the slot schedule.

Floorplan
---------

Utilization is the area of the standard cells, taps and macros over the core
area, as OpenROAD's ``report_design_area`` prints it. The macros take
6 x 683.1 x 416.54 + 2 x 479.78 x 397.5 um2 = 2.089 mm2. With about
0.50 mm2 of cells and 0.06 mm2 of taps (design review R11), a starting
utilization of 46% needs a core of about 5.75 mm2. The outline is a 2:1
rectangle, long side east-west, about 3,450 by 1,725 um, with the core 20 um
inside it on every side for the port-1 tie nets and the pins (design review
R2). The figures are estimates until the first synthesis; ``runs/`` gives the
measured ones.

.. code-block:: text

                          north: APB pins over the free area
     +--------+----------+---------------+----------+----------+
     | MASK0  | LINE0    |               | LINE1    | LINE2    |
     +--------+----------+  free area:   +----------+----------+
     |  channel: unpacker, raster,  tables, detector  blend,   |
     |  mask and line-delay registers   APB bridge    output   |
     +--------+----------+               +----------+----------+
     | MASK1  | LINE3    |               | LINE4    | LINE5    |
     +--------+----------+---------------+----------+----------+
     west: clk, rst_n, pixel in, reference     east: pixel out, write-back
                          south: scan and test pins over the free area

- Two macro rows, flush with the north and south core edges. Each row is split
  in two: the mask bank and the first line bank are flush with the west core
  edge, the other two line banks with the east core edge, so no short rows
  without taps are left beside them. A line bank may overhang the north or
  south core edge by up to 1.6 um so that its pin edge lies just inside a
  global routing cell. The north row is R0 and the south row MX, so every
  port-0 pin edge faces the channel. The west half is also mirrored about the
  y axis (MY, R180), so that its address and control pins face east. Banks in
  a half are 60 um apart, for those pins and for power.
- The free core area, about 620 um plus one 60 um gap, lies between the row
  halves at full height. The data enter at the west edge straight into the
  channel, and the densest logic, the register tables and the sigma lookups of
  the detector, sits in the middle where the free area gives it room in both
  directions. In r7 the free area was a strip at the west edge, which stayed
  empty while every west input and the clock trunk crossed it
  (``runs/floorplan.rst``).
- The APB and scan pins lie over the free area, the west and east pins along
  the channel, and ``clk`` at mid-channel on the west edge.
- Signals use met1 to met4. Power uses met1 rails, met4 straps over the cell
  areas and met5 straps over the whole die, which also cross the macros' met4
  supply pins. The supply pins lie where the met5 straps meet the west and
  east edges, and the drop analysis feeds the grid there. The drop limit is
  3% per rail with each 512x32 at 8 mW and each 256x32 at 5 mW.

Clock structure
---------------

The clock network is laid out for power as well as for timing. Most of the
flip-flops hold table and parameter words of the register file, which load
only on an APB write or a frame-start copy, so their clock is off in nearly
every cycle of the workload. The datapath gates pass 19 to 87% of the cycles
(``scripts/gate_duty.sh`` on the sustained workload). Each gate family gets
the structure that suits its activity:

.. list-table::
   :header-rows: 1

   * - gates
     - clock
     - structure below the gate
     - where the gate hangs
   * - register file (``u_regfile``)
     - ``clk``
     - one gate, a root buffer, leaf buffers of at most 16 flip-flops
       within 250 um
     - the static branch ``clk_static``
   * - APB bridge (``u_apb_bridge``)
     - ``apb_pclk``
     - as for the register file
     - the ``apb_pclk`` tree
   * - every other gate
     - ``clk``
     - none: the flip-flops are split into groups of at most 8 within
       100 um, and each group has its own copy of the gate
     - the main ``clk`` tree
   * - no gate (ungated flip-flops, SRAM clock pins)
     - ``clk``
     - none
     - the main ``clk`` tree

- A gate copy keeps the clock, enable and test enable (``scan_en``) of its
  gate and is placed at the centre of its flip-flops. The root and leaf
  buffers of a static gate are placed at the centre of their loads.
- Each leaf gate copy and each leaf buffer of a static gate gets the
  smallest size (``sdlclkp_1``, ``_2``, ``_4``; ``clkbuf_4``, ``_8``,
  ``_16``) that keeps the clock-pin slew of its loads within a bound at
  ss_100C_1v60 on placement parasitics, once after the tree is built and
  again after the tree stage's repairs. A driver still over the bound at its
  largest size has its loads halved by location. The bounds are the tree
  stage's stand-in for the sign-off limit of 150 ps at tt_025C_1v80 on the
  routed layout: 0.18 ns for a gate copy and 0.16 ns for a leaf buffer of a
  static gate, whose net spans more and gains more once routed. At 0.19 ns
  for both, r18's routed layout reached 151.2 ps below a static gate and
  140 ps below a gate copy.
- ``clk`` enters through a root buffer (``clkbuf_16``) beside its pin, and
  ``apb_pclk`` through a ``clkbuf_8`` beside its own. The tree builder
  builds only the free-running trees, from ``clkbuf_4``, ``clkbuf_8`` and
  ``clkbuf_16``. Its sinks are the leaf gate copies, the ungated
  flip-flops, the SRAM clock pins and the static gates. A sink that it
  leaves on a net that also drives clock buffers is moved to the nearest
  of those buffers.
- Below a static gate the flip-flops are two buffers further from the root
  than below a leaf gate. The static gates of ``clk`` therefore hang on a
  branch of their own (``clk_static``), fed from the root net beside the
  root buffer. The branch has about a tenth of the main tree's sinks, so it
  reaches the static gates earlier, and that makes up the two buffers. No
  buffer is spent on delay for it.
- The tree builder's latency balancing puts a chain of delay buffers ahead
  of the ungated branch. The chain is shortened by the number of buffers
  that brings the port registers nearest the mean.
- The mean arrival is the mean of the rising edge at every ``clk``
  register clock pin, at the corner in question. The port budgets count
  from it (the SDC's ``at_mean_arrival``), so the insertion delay of the
  tree does not enter them.
- The port registers (every register that a functional port reaches, or
  that reaches one, through logic only) are then placed on the tree
  (``flow/clock_ports.tcl``). Each group of them on one clock net that lies
  more than 0.25 ns from the mean at ss_100C_1v60 is moved: a late group
  gets a copy of one cell of its clock path, fed from a net higher in the
  tree through plain buffers only, so it stays behind the same clock gate;
  an early group gets a delay cell between its net and its clock pins. The
  mean is taken again after each move. A move must keep its group's
  clock-pin slew at or under 0.19 ns at the slow corner. Sign-off allows
  0.5 ns at every corner, and the ECO balances the port registers again on
  extracted parasitics.
- ``apb_pclk`` has a small tree of its own. In ``shift`` one source drives
  both clocks, so the APB tree gets delay cells beside its pin until its
  mean arrival is within half a cell of the ``clk`` mean at ss_100C_1v60,
  after the port registers are placed. The APB flip-flops head one scan
  chain behind a lockup latch, and hold between the two trees is repaired
  in ``shift`` at every corner.

Each tree is judged at the tree stage, on placement parasitics, by four
figures (``make census``): the power of the workload, the clock-pin slew,
the spread of the ``clk`` flip-flops and the spread of the port registers
about the mean. In release 1.0 (r16) the network drew 33.8 mW on that
estimate and 32.8 mW at sign-off, out of 119.2 mW: 5,062 ``clkbuf_16`` for
7,447 flip-flops, 1,507 gate copies and 402 delay buffers that balanced
them (``runs/p1_clock_power.rst``). In release 1.1 (r22) it draws 13.9 mW at
sign-off out of 100.3 mW, and the mean ``clk`` arrival at ss_100C_1v60 is
3.691 ns against 4.497 ns (``runs/r20_release.rst``).

Electrical limits
-----------------

Both modes set a design-wide maximum transition of 1.5 ns, the limit of the
sky130_fd_sc_hd Liberty at every corner. The SRAM inputs are held to a
tighter bound of their own (see `SRAM input slew`_). The SDC sets no separate
limit on clock paths. Clock-pin slew is held to 150 ps at tt_025C_1v80 by the
clock structure above.

Slew, capacitance and timing are repaired at the slow corner before the
tree, at every corner after it, again on the global route's own parasitics
(``flow/grt_repair.tcl``), and last on the routed database extracted with the
kit's rules (the ECO stage). The repair on the global route exists because
the router takes some nets of the dense cluster beside the north-east bank's
port-0 corner round it at many times their half-perimeter, which placement
parasitics cannot show (review R20). The SRAM outputs allow only 27.56 fF,
and a detour of the router can take one past that where the resizer's
estimate sees none. The last ECO step therefore puts a ``buf_4`` on each
macro output pin still over its limit on the extracted layout, and the
buffer drives the pin's loads (review R44).

SRAM input slew
~~~~~~~~~~~~~~~

The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns, and
characterizes the macro's input constraints and its read arc only up to
0.04 ns of input slew. No sky130hd driver reaches that at ss_100C_1v60, so we
hold each SRAM input to a bound derived from the cell that drives it. SRAM
timing at any slew above 0.04 ns is extrapolated from the macro's tables.

Each port-0 address, data, mask and control input has a ``buf_4`` of its own
beside the pin, and each ``clk0`` a ``clkbuf_8`` (see `Clock structure`_). At
ss_100C_1v60, with 1.77 ns at its input (above the design limit of 1.5 ns),
the ``buf_4`` rises in 0.098 ns into 0.0067 pF and in 0.157 ns into
0.0244 pF, and falls faster. It reaches 0.20 ns at 0.036 pF. The SRAM pin
takes 0.0069 pF, which leaves about 0.029 pF for the wire from the buffer to
the pin, several times what a buffer beside the pin drives. The ``clkbuf_8``
is faster into the same load. The tt and ff tables are faster again, so one
bound of 0.20 ns serves every corner.

.. list-table::
   :header-rows: 1

   * - pins
     - driver
     - bound
   * - ``addr0``, ``din0``, ``csb0``, ``web0``
     - ``buf_4`` beside the pin
     - 0.20 ns
   * - ``wmask0``, tied high in the wrapper
     - ``buf_4`` beside the pin, fed by a tie cell
     - 0.20 ns
   * - ``clk0``
     - ``clkbuf_8`` beside the pin
     - 0.20 ns
   * - ``addr1``, ``csb1``, ``clk1``
     - a ``conb_1`` each
     - none, the pin must be tied

Port 1 is tied off in the wrapper, and each of its inputs gets a tie cell of
its own. The tie cell has no timing arc, so the timer holds the pin at the
cell's constant and times no check from it (``clk1`` never switches, so port 1
has no clock). It still shows a slew there, the ramp of the tie net's RC from
an ideal step. The port-1 pins face the die edge and the tie cells sit in the
rows, so a tie net can run some 400 um round a bank, and that figure means
nothing for a pin that never switches. Port 1 is therefore held to being
tied, not to a slew.

The flow holds the port-0 inputs to the bound through its run-time copy of
the SRAM Liberty, which puts ``max_transition`` 0.20 on ``addr0``, ``din0``,
``wmask0``, ``csb0`` and ``web0`` in place of the macro's limits
(``SRAM_INPUT_SLEW`` in the Makefile), so every repair step sees it. The copy
drops the limit of ``addr1``. ``clk0`` has no limit of its own there, and its
buffer keeps it under the bound. ``make
sram-slew`` reads the slew at every SRAM input pin on the final layout, at
each corner and mode with that corner's extracted SPEF. It fails when a
port-0 pin or ``clk0`` is over the bound, when a port-1 pin is not tied, and
when a pin or a net's parasitics cannot be read. The sign-off ``electrical``
check reads the macro's own Liberty and holds the listed address and mask
pins to the design limit, so the bound rests on this script.

Test
----

Every flip-flop is a scan flip-flop, in eight chains balanced within one
flip-flop and ordered by placement. The APB-domain flip-flops head one chain
behind a lockup latch. Clock gates are ``tnr_clock_gate`` instances (sky130
``sdlclkp``, IHP ``slgcp``) on each register word, each pipeline stage (by its
valid), each FIFO entry and the memory word assembly, with the test enable on
``scan_en``. The output unit's head register and FIFO control have no clock
gate, because their next state depends on ``wb_tready``, and that port must not
reach a clock-gate enable (design review R15). The scan ports stand in the RTL, with ``scan_out`` tied low until
scan is inserted.

Implementation
--------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - top
     - ``tnr_top``
     - ports, reset synchronizers, unit connections
   * - APB bridge
     - ``tnr_apb_bridge``
     - APB3 slave, request and acknowledge to the core
   * - register file
     - ``tnr_regfile``
     - control, status, parameters, tables, shadow and active copies
   * - reference unpacker
     - ``tnr_ref_unpack``
     - skid FIFO, positions, matching, substitution
   * - raster control
     - ``tnr_raster``
     - input register, raster rules, line timer, virtual row, control pipeline
   * - motion detector
     - ``tnr_motion``
     - differences, four sigma lookups, normalization, quantizer
   * - sigma lookup
     - ``tnr_sigma_lut``
     - table select and interpolation, one instance per component
   * - mask buffer
     - ``tnr_mask``
     - two 256x32 banks, 3x3 maximum
   * - line delay
     - ``tnr_line_delay``
     - six 512x32 banks
   * - blend
     - ``tnr_blend``
     - gain, motion pull, blend, count and confidence update
   * - output
     - ``tnr_output``
     - output registers, write-back FIFO, fillers
   * - kit wrappers
     - ``tnr_sram_512x32``, ``tnr_sram_256x32``, ``tnr_clock_gate``,
       ``tnr_sync``, ``tnr_reset_sync``
     - one file each in ``rtl/sky130/`` and ``rtl/ihp/``, same ports

Stage plan
~~~~~~~~~~

Stage n is the register loaded n edges after the edge that takes the pair
into the input register (stage 0). The output register is stage 13, so the
bench samples the output at edge 14.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 0
     - raster, unpacker
     - input register; beat handshake into the FIFO
   * - 1
     - raster, unpacker
     - raster rules, control word; match, substitution, differences
   * - 2
     - motion (sigma lookup)
     - segment index and table select
   * - 3
     - motion (sigma lookup)
     - interpolation of sigma; n = d x gain
   * - 4 to 6
     - motion
     - restoring division, five steps over three stages
   * - 7
     - motion
     - quantize; pixel motion levels of the pair
   * - 8
     - mask
     - wait for the right-hand neighbour's levels
   * - 9
     - mask, line delay
     - dilation; line-delay read data of pair (r-1, c) aligned here
   * - 10
     - blend
     - gain k for four components
   * - 11
     - blend
     - blend products
   * - 12
     - blend
     - rounding, count and confidence update
   * - 13
     - output
     - output register, write-back FIFO push

The frame-start copy strobe is a register loaded at stage 0 from the pins and
the raster's registered acceptance of a ``sof`` in the next cycle, so the
active copy changes at edge 1. Stage 1 reads ``CTRL.ENABLE`` through a bypass
of the shadow bit while the strobe is set. Every later stage reads the active
copy directly.

Control word
~~~~~~~~~~~~

The raster unit sends a control word down a pipeline beside the data, with
taps at the stages that need it:

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``valid``
     - a pair in this stage: taken, or virtual
   * - ``virt``
     - virtual pair of the last-row flush
   * - ``col``
     - pair column c, 10 bits
   * - ``row_first``
     - row 0 of the frame: rows r-1 and r-2 do not exist
   * - ``row_second``
     - row 1 of the frame: row r-2 does not exist
   * - ``line_last``
     - c = W-1
   * - ``out``
     - the pair produces output pair (r-1, c): r at least 1, or virtual
   * - ``out_sof``, ``out_eol``, ``out_eof``
     - markers of the output pair
   * - ``parity``
     - row r modulo 2, for the mask bank rotation

Unit connections
~~~~~~~~~~~~~~~~

- The raster unit owns the input register. It gives the unpacker the stage-0
  pair and markers, and every unit the control word at the stage it needs.
- The unpacker gives at stage 1 the current pair, the substituted reference
  pair and state, the four differences and the ``ref_missing`` event.
- The motion unit takes the stage-1 differences and reference levels and gives
  the two pixel levels at stage 7.
- The line delay takes the stage-1 current pair, reference pair and state, and
  gives those of pair (r-1, c) at stage 9.
- The mask unit takes the stage-7 levels and gives the dilated levels of the
  two pixels of pair (r-1, c) at stage 9.
- The blend takes stage 9 and gives at stage 12 the filtered pair and the new
  state.
- The output unit takes stage 12 and the control word, and drives the ports.
