Cell count and SEGMENTS
=======================

The requirements put the block at about 37,000 cells and let ``SEGMENTS``
(words per sigma table) move it between 32 and 96. We counted the logic cells
of the first synthesized netlist of the full RTL at two values, fitted the
slope, and chose the value nearest 37,000.

What was run
------------

- ``make synth cell-count SEGMENTS=32`` and ``SEGMENTS=64`` on the RTL of
  commit 19a189e, with the synthesis settings of ``flow/synth.mk``
  (hierarchical, ``-noabc``, ABC area script, no adder map).
- ``scripts/cell_count.tcl`` reads ``1_synth.odb`` and counts every standard
  cell except buffers (Liberty ``is_buffer``), tie cells and macros. Its
  output is ``cell_count_segments32.txt`` and ``cell_count_segments64.txt``.

Counts
------

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - logic cells
     - flip-flops
     - clock gates
     - buffers
     - ``u_motion``
     - ``u_regfile``
   * - 32
     - 40,634
     - 7,390
     - 218
     - 1,818
     - 17,988
     - 9,560
   * - 64
     - 56,722
     - 11,482
     - 346
     - 3,102
     - 24,842
     - 18,765

The count grows by 503 logic cells per segment: 288 in the register file
(four tables of ``SEGMENTS`` words) and 214 in the four lookups of the
detector. The rest of the design, about 24,500 cells, does not depend on
``SEGMENTS``. Most of it is the normalizing datapath of the detector (about
11,000 cells) and the blend (6,450).

Choice
------

37,000 cells would need ``SEGMENTS`` = 24.8, below the accepted range. We
therefore use the lower bound, ``SEGMENTS`` = 32, which gives 40,634 logic
cells, 9.8% above the requirement's estimate. The excess is the fixed
datapath, and no function was added or cut to move the figure.

- The RTL default of ``tnr_top`` is 32, and the Makefile passes that default
  to synthesis, so the bench, the equivalence check and the flow see the same
  design.
- A first count on an earlier state of the RTL (before commit 19a189e) gave
  40,194 and 54,067 cells, the same choice.
