Tuser beat at the eof pair's match (t34)
========================================

Release 1.2 formed the lost-``tuser`` rule (specification, *Realignment*)
from ``before_ok``, ``lines_before`` and ``beat_next.frame`` as they stood
before the edge. At the edge of an ``eof`` pair's match the ``eof`` branch
also overwrote the ``before_ok`` that a ``tuser`` pop of the same edge had
set. A ``tuser`` beat that left the FIFO at that edge was therefore never
judged, the skip was not armed, and the beat count stayed a frame ahead of
the reference frames for good. 4d8fde5 judges such a beat with the values
that its pop stores: its frame, the clean start, and the line and column
before it. The pop only selects between the two results (``lost_now`` and
``lost_before``), so it stays off the comparisons. No flip-flop was added.

Two scenarios were added to the generated case ``realign``, which the bench
plays in the run ``+test=both_resets +case=realign``. The case's other
scenarios, and every other case, ``reference`` included, regenerate byte for
byte.

========== ================================================ ====================================
scenario   fault                                            required
========== ================================================ ====================================
i          frames 0 to 6 of 17 pairs by 2 lines, line       0, 3, 4, 5, 6 own; the ``tuser``
           period W + 8, vertical blanking 3WH + 60 beyond  beat of reference frame 2 taken at
           the minimum; reference frame 1 without           the edge that samples frame 1's
           ``tuser``, right after frame 0; the ``tuser``    ``eof`` pair
           beat of reference frame 2 offered at the edge
           that samples frame 1's ``eof`` pair, and
           reference frames 2 to 6 as fast as the FIFO
           takes them
j          frames 1 to 6 of 12 by 2, frame 2 one pair with  1, 4, 5, 6 own; 2 not taken
           ``sof``, ``eol`` and ``eof``; its one-beat
           reference frame without ``tuser`` after frame
           1; the ``tuser`` beat of reference frame 3
           waiting for that pair, and reference frames 3
           to 6 as fast as the FIFO takes them
========== ================================================ ====================================

In i the ``tuser`` beat of reference frame 2 leaves as behind at the match of
frame 1's ``eof`` pair, after the two lines of reference frame 1. In j the
``tuser`` beat of reference frame 3 leaves at the match of frame 2's only
pair, after the one line of reference frame 2. In both, the lines counted
from the clean start equal the frame's height.

Against the previous model
--------------------------

With release 1.2's model (82e6426) the generator stops at scenario i::

    gen_cases: realign: realign i: frame 3 does not have its own reference frame

Read from the written-back states, release 1.2's model gives in i frames 2 to
5 reference frames 3 to 6 without ``REF_MISSING`` and frame 6 none, and in j
frames 3 to 5 reference frames 4 to 6 and frame 6 none. The mended model gives
in i frames 1 and 2 none, and in j frame 3 none, and every later frame its
own. In i, the same beat offered one edge earlier or one edge later gives the
same outcome in both models (frames 1 and 2 without a reference, or frame 1
alone), since it then leaves inside frame 1 or after its ``eof``.

The model unit test ``test_tuser_beat_at_eof_pair_arms_skip`` (73f1e5e)
checks the rule on the unpacker alone with a one-line frame of one pair. It
fails on release 1.2's model and passes on the mended one.

Bench runs
----------

On release 1.2 (a worktree of 82e6426 with the new ``realign`` case copied
in, 4 CPUs)::

    signoff run signoff/tnr.toml -j 4 --only design,bench --out /var/cache/s31/tb/bench_old
    FAIL  bench        15 of 16 items passed, 17 s
            fail run/test=both_resets,case=realign: BENCH FAIL, after: MISMATCH at 247399.036 ns: output pair 1342 at edge 9881: data 521ff1b84f sof/eol/eof 100, expected 525fe1bc4b 100; ...
    750 mismatches, the first 10 shown

Output pair 1342 is pair (0, 0) of frame 2 of i. Release 1.2 wrote it back
with state 0xb8b8 (reference frame 3) where the mended model has 0x8181 (no
reference).

On 4d8fde5 (``signoff run signoff/tnr.toml -j 4 --only
lock,design,bench,coverage,mutants``, the runs of ``make function``)::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 134 s
            note: survivor 27 (all): rtl/tnr_raster.sv:262: u_raster.parity stuck at 1 ...

The netlists of the layout are judged by the sign-off's ``gatesim`` in the
layout run (``runs/r25_release.rst``).

Open and unchecked
------------------

- The frames that may lose their reference (i: 1 and 2, j: 3) have no check
  of their own.
- Scenario j shows the rule at a one-line frame as the genuine loss of a
  one-line reference frame's ``tuser``. A stream with one extra line after
  reference frame 1 and a one-beat reference frame 2 with ``tuser`` cannot be
  told from it. In a trial of the mended model (not committed) that stream
  gave frame 3 no reference and frames 4 to 6 reference frames 3 to 5, where
  release 1.2's model gave every frame its own. This is the outcome the
  specification gives a reference frame whose extra lines number the next
  frame's height, and the ``tb/pending`` row ``realign_twice_height`` now
  names that case too.
