v17 and r17: the timing models of R30, and a rebuild of 399a127
================================================================

After release 1.0 (72765f7, run r16, ``r16_release.rst``), a reading of how
``write_timing_model`` treats the SDC's driving cell showed that release
1.0's Liberty models count the ``buf_4`` input driver into every input's
setup and hold arcs (review R30). Commit 399a127 writes the models with every
input driven ideally. Three runs followed on this machine, all on 2026-12-27.

v17: the views of 399a127 on r16's database
-------------------------------------------

``scripts/write_views.sh`` and ``scripts/check_views.sh`` of 399a127 on
r16's final database, one thread, into a folder outside the repository
(3 min 50 s, then the read-back). The views, the change of the models input
by input at each corner, the read-back (30 checks passed), the two bad inputs
of the new check, and the comparison with flat timing as constrained and bare
are in ``views.rst``, section *Timing models without the input driver*. In
short: GDS, LEF, both netlists and both SDC files are byte for byte release
1.0's, the SPEF files differ in their ``*DATE`` line alone, and the models in
their input constraints alone (hold requirements up by 12 to 44 ps at
ff_n40C_1v95, 19 to 69 ps at tt_025C_1v80 and 38 to 123 ps at
ss_100C_1v60).

r17: a clean ``make signoff`` of 399a127, stopped in its ECO
-------------------------------------------------------------

r17 is ``make NUM_CORES=14 signoff SIGNOFF_ARGS=--release`` in a fresh clone
of 399a127 with an empty ``build/``, started at 09:59 UTC. It was to be the
release run of the corrected models. At its pace it would have ended after
16:00, later than this work had to land, so it was stopped at 14:52 in its
ECO stage, and release 1.0 stays with r16. CI on a clean checkout of 399a127
ran beside it for its first 24 minutes at the lowest priority, and the second
``make signoff`` of r16 (``r16_release.rst``) from 13:14 to 14:04, with r17 at
the lowest priority.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis through the clock tree
     - 41 min
     - every database from ``1_synth.odb`` to ``4_cts.odb`` byte for byte r16's
   * - global route and its repair
     - 10 min
     - ``5_1_grt.odb`` differs from r16's in bytes and writes the same
       ``route.guide``, as r16's did against r14's
   * - detailed routing and fill
     - 1 h 26 min
     - ``5_2_route.odb`` and ``5_3_fillcell.odb`` byte for byte r16's
   * - ECO stage
     - 2 h 36 min, stopped
     - the same log lines and violation counts as r16's in every iteration up
       to the stop (531 lines compared): 507 nets rerouted, antenna round 1
       with 342 diodes and round 2 with 70; stopped in the 10th iteration of
       the detailed route after round 2, at 117 violations as r16 there

The flow of 399a127 up to the views is 72765f7's, and r17 reproduced r16 as
far as it went, so we take r16's databases as those that 399a127's flow
writes. No figure of r17 is used elsewhere.

GDS files of equal databases
----------------------------

The README listed as not read why two runs that write the same databases
write GDS files that differ in bytes (r14 against g5s). ``scripts/gds_compare.py``
walks two GDS streams record by record. On r16's ``6_final.gds`` against
trial e5's, whose final databases are byte for byte the same, it printed::

    GDS-COMPARE SAME 13012607 records; records that differ in their dates alone: 1 BGNLIB, 457 BGNSTR

so the streams differ only in the dates of writing, which GDS keeps in the
library record and in every structure record. On r14's GDS against r16's,
whose last ECO steps differ, it printed::

    GDS-COMPARE DIFFERENT first at byte 25149386 of .../r14/.../6_final.gds: STRNAME against STRNAME

and on a copy of r16's GDS cut at 1,000,000 bytes::

    GDS-COMPARE FAIL /tmp/trunc.gds: bad record length 38 at byte 999986

r14's and g5s's files are gone, so that pair was not read again.

Dont-use cells
--------------

The tree stage's repair before the tree (``flow/pre_cts.tcl``) runs before
the stock stage sets the platform's dont-use list. A session that reads a
database and matches every instance's master against the 36 names of the
platform's ``DONT_USE_CELLS`` found, on r16's databases (a scratch script,
not committed)::

    4_cts.odb:   DONTUSE instances 97654, dont-use masters used: none
    6_final.odb: DONTUSE instances 468425, dont-use masters used: none

A first reading of the list also took in the platform's four fill cells,
which follow it in the platform's configuration, and then counted the
361,869 fill cells of ``6_final.odb``; the fill step places those, and they
are not on the list. No cell of the list is used. The hook is not changed,
so the weakness stays open as found by reasoning.
