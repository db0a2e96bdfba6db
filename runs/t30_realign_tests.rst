Realignment and filler cases (t30)
==================================

Two generated cases replace ``realign`` and ``realign_stored``. ``realign``
covers the three rules of the specification's section *Realignment* and the
late ``tuser`` beat of section *Matching*. ``filler`` covers a write-back
filler that returns from the frame store as a reference (section
*Substitution*). Both were written from the specification and the interface
note, and each must pass on the current RTL and fail on the RTL of release
1.1, which is unchanged from 1fc90c7 to 6038119. They were first run on the
RTL of db1633f. That run found that the lost-``tuser`` rule of db1633f could
not act on the first reference frame after a core reset (see the end of this
record), so 13c8af0 mended the rule and added scenario g, and both cases were
run again on 13c8af0.

In ``realign`` the filter runs with ``MOTION_GAIN`` 0, so every motion level
is 0. Every beat of reference frame k carries a count and confidence of its
own, and the written-back state of a pair therefore names the reference frame
that it used, or none. The generator reads that state from the model's
write-back stream and checks each frame with ``require()``. A core reset
separates the scenarios. The DMA offers each reference frame from its window
on, as fast as the FIFO takes beats. The model reads its stimulus one edge at
a time, so the generator sets ``ref_en`` from the beats taken so far, and an
ordinary build must then take every beat at the same edge.

Scenarios b to g use frames of 12 pairs by 2 lines with a line period of 20
and 80 cycles of vertical blanking beyond the minimum. Unless noted, the DMA
starts each reference frame 40 cycles before the ``sof`` of its frame.

========== ================================================ ====================================
scenario   fault                                            required
========== ================================================ ====================================
a          frames 0 to 5, W of 10 to 24 pairs by 5 lines,   0, 3, 4, 5 own
           line period W + 8 or W + 30, vertical blanking
           3W + 60 beyond the minimum, DMA offering from
           edge 0; reference frame 1 without ``tuser``
b          no reference frame for frame 2, later none for   1, 4, 5, 9, 10 own; 2, 6, 7 none
           frames 6 and 7
c          frame 2 without ``sof``, its reference frame     1, 4, 5 own; 2 not taken
           sent
d          frame 2 without ``sof`` and without a reference  1, 3, 4 own; 2 not taken
           frame
e          ``sof`` at column 6 of line 1 of frame 2 starts  1, 5, 6 own; 3 not taken
           frame 3; a reference frame for every frame
e stored   the same, reference frames only for the stored   1, 5, 6 own; stored frames are
           frames                                           1, 2, 4, 5, 6
f          the ``tuser`` beat of frame 2 taken one edge     2: line 0 none, line 1 own;
           after its ``sof``                                1, 3 own
g          right after a core reset, reference frame 1      3, 4, 5 own
           without ``tuser``, the DMA offering from the
           end of the reset
h          a core reset in line 2 of a 4-line frame whose   1, 2, 3 own
           reference frame ended after line 1, then frames
           of 2 lines
========== ================================================ ====================================

The frames with no requirement came out in the model of 13c8af0 as follows:
frame 1 of a and of g with the next frame's reference frame, 2 of a and of g
without one, 3 and 8 of b without one, 3 of c, and 4 of e and of e stored,
with their own. ``RASTER_ERROR`` must be set at
the first pair of frame 2 of c and d and at the inner ``sof`` of e, and
nowhere else.

``filler`` runs a still 40 by 9 scene with up to 3 codes of noise a frame,
sigma tables of 8 codes, ``MOTION_GAIN`` 0x10 and ``BLEND`` at its reset
value, with the write-back of each frame sent back as the next reference
frame. In the fifth frame ``wb_tready`` is 0 for the 6 cycles that show output
pairs (4, 10) to (4, 15). The generator requires fillers at exactly (4, 14) to
(4, 39). In the sixth frame those 26 pairs must be written back with count 1
and leave equal to their input pairs, and every other pair, rows 3 and 5 and
pair (4, 13) included, must be written back with count 6 on both pixels.

Bench runs
----------

The testbench's register test plays no case. It loads ``raster`` only to read
the table size, and only ``+test=both_resets`` plays the ``+case`` after its
own test. The runs ``+test=registers +case=realign`` and
``+test=registers +case=realign_stored`` of db1633f therefore repeated the
register test and never played their cases. Played under ``both_resets`` on
the RTL of db1633f, those two cases pass as well. The new runs are
``+test=both_resets +case=realign`` and ``+test=both_resets +case=filler``.

We ran the bench on four CPUs, from the project's root and from a worktree
of 6038119 that had this ``design.json`` and the two new cases copied in::

    signoff run signoff/tnr.toml --only design,bench --out /var/cache/s30/tb/bench_new
    git worktree add --detach /var/cache/s30/tb/old 6038119
    cp design.json /var/cache/s30/tb/old/
    cp -r tests/cases/realign tests/cases/filler /var/cache/s30/tb/old/tests/cases/
    cd /var/cache/s30/tb/old
    signoff run signoff/tnr.toml --only design,bench --out /var/cache/s30/tb/bench_old

==================================== ================= =========================
run                                  RTL of 13c8af0    RTL of release 1.1
==================================== ================= =========================
the ten other runs                   pass              pass
``test=both_resets,case=realign``    pass              fail, 1856 mismatches
``test=both_resets,case=filler``     pass              fail, 136 mismatches
==================================== ================= =========================

On 13c8af0::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 16 s

On release 1.1::

    FAIL  bench        14 of 16 items passed, 17 s
            fail run/test=both_resets,case=realign: BENCH FAIL, after: MISMATCH at 124179.542 ns: output pair 130 at edge 640: data 519ff1d052 sof/eol/eof 100, expected 539f91a050 100; ...
            fail run/test=both_resets,case=filler: BENCH FAIL, after: MISMATCH at 177368.868 ns: output pair 1933 at edge 4629: data 5f5f85cd71 sof/eol/eof 000, expected 5edf95d971 000; ...
    SIGNOFF FAIL tnr (not signed off): 1 passed; failed: bench; not run: lock, coverage, ...

The first write-back mismatch of each run log is the beat of the same pair::

    MISMATCH at 124179.542 ns: write-back beat 130 at edge 640: 008585519ff1d052 user 1 last 0, expected 008181539f91a050 user 1 last 0
    MISMATCH at 177368.868 ns: write-back beat 1933 at edge 4629: 0080f65f5f85cd71 user 0 last 0, expected 00f6f65edf95d971 user 0 last 0

Output pair 130 of ``realign`` is pair (0, 0) of frame 2 of a. Release 1.1
wrote it back with state 0x8585 (reference frame 3) where the model has
0x8181 (no reference), and from there on it keeps each frame one reference
frame off or without one. Frame 1 takes reference frame 2 in both, as the
specification allows. Output pair 1933 of ``filler`` is pair (3, 13) of
the sixth frame, written back with state 0x80f6 against 0xf6f6. Its right
pixel restarted from count 0, because release 1.1 took the filler at (4, 14) as
a reference of data 0, and the dilation spread that motion into rows 3 and 5.

Against the previous model
--------------------------

The generator stops at the first failed ``require()`` when it runs with the
model of 6038119 (both exit 1)::

    mkdir -p /tmp/prev
    git show 6038119:model/tnr_model.py > /tmp/prev/tnr_model.py
    cp model/gen_cases.py /tmp/prev/
    python3 /tmp/prev/gen_cases.py --case realign --out /tmp/prev/cases
    gen_cases: realign: realign a: frame 3 does not have its own reference frame
    python3 /tmp/prev/gen_cases.py --case filler --out /tmp/prev/cases
    gen_cases: filler: filler: pair (3, 13) of the sixth frame lost its history

With ``require()`` made to count instead of stop, ``realign`` fails 16 checks
(frames 3 to 5 of a, 4, 5, 9 and 10 of b, 4 and 5 of c, 5 and 6 of e stored,
3 to 5 of g, and the beats of b and c not all taken before the core reset that
ends them).
d, e and f pass there, since release 1.1 already handled them. ``filler``
fails 81 checks: 55 pairs in rows 3 to 5 lost their history, and the 26
fillers were written back with count 0, not 1.

The rule of db1633f after a core reset
--------------------------------------

On db1633f the specification's bound on a realignment fault (at most the
frame in which it happens and the next frame that the raster takes) did not
hold for a ``tuser`` lost on the first reference frame after a core reset,
because that rule counted the lines after an ``eof`` pair served by its beat,
and there is none before the lost frame. Five 12 by 2 frames right after the
reset, reference frame 1 without ``tuser`` and the DMA as fast as the FIFO
takes beats, gave in that model frame 1 without a reference on line 0 and with
reference frame 2 on line 1, frames 2 to 4 with reference frames 3 to 5 and no
``REF_MISSING``, and frame 5 without one. The same rule also fired on a late
reference frame whose rest came after the ``eof``, which the locked bench's
register run showed. 13c8af0 counts from a reset or a served line end up to
the next ``tuser`` beat and judges the count at that frame's own ``eof``.
Scenario g is that case, and in it frame 1 takes reference frame 2, frame 2
has none, and frames 3 to 5 have their own.

Scenario h came after the mutants of ``make function`` on 13c8af0 left the
beat line count's reset alive (``u_ref_unpack.beat_next is never reset``, which
the draw applies to the 11 line bits). A reset clears that count only where a
frame is cut between its line ends, and the count then feeds the lost-``tuser``
rule at the first ``tuser`` beat after the reset. In h the count stands at 2
when the reset comes and the next frame is 2 lines high, so a count that
survives the reset skips a frame. The same mutant, made by hand in a copy of
the RTL, fails the realign run with 97 mismatches, the first at edge 9760 in
scenario h, and the RTL passes.

Open and unchecked
------------------

- The frames that may lose their reference have no check of their own.
- This record ran the RTL only. Coverage, mutants and the netlists are judged
  by the sign-off runs.
