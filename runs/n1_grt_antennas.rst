Antennas at global route, trial n1
==================================

The routing stage of r16 left 158 nets over the antenna rule to the ECO
(209 violations on 208 gate pins), although the global-route hook had run
``repair_antennas -iterations 5 -ratio_margin 30`` and its own check had
found 2. The ECO's three antenna rounds then restarted the detailed router
from thousands of violations, a large part of its 2 h 56 min. This
record reads why those nets pass at global route, and tries a change at
global route with a whole detailed route (trial n1).

Why the nets pass at global route
---------------------------------

We ran ``check_antennas -net NAME -verbose`` in one session on r16's
``5_1_grt.odb`` (the global routes read back from its guides) and in one on
its ``5_2_route.odb``, for each of the 158 nets, and set every violation of
the detailed route against the global route's figures for the same pin and
layer. ``drt_antennas.log`` of r16 gives the violations:

.. list-table::
   :header-rows: 1

   * - violations after detailed routing (r16)
     - count
   * - all, on side area
     - 209 (158 nets, 208 gate pins)
   * - by layer
     - met3 128, met2 43, met1 38
   * - on SRAM inputs
     - 0
   * - on clock nets
     - 6 nets (``clk_root7630``, ``clknet_0_clk_regs`` and four leaves)
   * - most frequent pins
     - ``sdfxtp_1`` D 40 and SCD 21, ``sdlclkp_1`` GATE 30 and SCE 13

Each falls in one of three groups:

.. list-table::
   :header-rows: 1

   * - group
     - violations
     - side-area ratio at global route (median)
     - the same after detailed routing (median)
   * - limit lifted at global route only
     - 164
     - 610 against a limit of 2,947
     - 549 against 400
   * - limit 400 at both, ratio grew
     - 40 (20 of them on nets with jumpers)
     - 82 against 400
     - 516 against 400
   * - diffusion at both, ratio grew
     - 5
     - 2,090 against 3,669
     - 5,400 against 3,669

The first group is the main cause. The kit's side-area limit is a piecewise
function of the diffusion joined to the wire: 400 without any, and 2,609 or
more from 0.0225 um2 on. At global route the checker sees each gate's wire
on a layer joined to its driver's output, whose diffusion lifts the limit
to about 2,800, and the ratio margin of 30% then applies to that lifted
limit. In the detailed route the driver is often joined to that wire only
through the next layer up, by a short jog, and the gate's wire on the lower
layer then has no diffusion and a limit of 400. ``net347`` shows it: the global route has
580 um of met1 from ``u_output/pix_out_data[24]`` to
``u_output/head_q[28]`` and ``output348``, and the check there reads::

    Layer: met1
      Partial area ratio: 1015.52
      Required ratio: 2778.20 (Side area)

The router left the driver's pin through a via stack to met2, ran 2 um
down on met2, and came back to met1 for the 579 um run, so that the check
on the routed net reads::

    Layer: met1
      Partial area ratio: 1003.51
      Required ratio:  400.00 (Side area) (VIOLATED)

The ratio is the same, and only the limit changed. Of the 164, 138 are on
nets without diodes or jumpers, where the driver's diffusion was the only
one. No margin on the ratio covers this: a margin of 85% would flag 14,676
gate pins of r16's global route, and still miss 44 of the 208.

The second group is smaller: wires that the detailed router made longer on
one layer than the global route had them, half of them on nets where the
repair had put a jumper that the router did not keep.

The change (commit on branch h1)
--------------------------------

``flow/post_global_route.tcl``, after the stock repair: a verbose check
lists every gate pin whose wire on one metal layer has a side-area ratio
over 280 (70% of the limit without diffusion, ``TNR_GRT_BARE_RATIO`` in
``flow/route.mk``), and each such gate gets one ``diode_2`` beside it
unless a diode of its net already lies within 10 um. The diodes are
legalized and their nets routed again incrementally. Legalizing them moves
cells, and some of the nets that the router takes again then break the rule
(73 nets in the first try of the change), so the stock repair runs once more
after them.

Trial n1
--------

The routing stage of branch h1 on a copy of r16's ``4_cts.odb``: ``make
NUM_CORES=4`` of ``5_1_grt.odb`` (20:35 to 20:47 UTC) and then of
``5_3_fillcell.odb`` (20:49 to 22:32), 4 threads throughout, beside other
runs. The global-route stage printed::

    GRT antennas: 5755 gate pins over 280 on one layer, 4274 diodes added
    [INFO ANT-0002] Found 4 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (14 threads)
     - n1 (4 threads)
   * - diodes after global route
     - 8,238
     - 14,090 (4,274 from the new step, 1,578 from the second repair)
   * - instances after global route
     - 106,097
     - 111,949
   * - nets over the rule at global route (margin 0)
     - 2
     - 4
   * - setup, hold and TNS at global route (ss, stage estimate)
     - -0.43, +0.04, -3.33 ns
     - -0.50, +0.01, -4.17 ns
   * - global-route stage
     - 8 min
     - 12 min
   * - detailed route: violations after the 0th iteration
     - 57,077
     - 61,180
   * - detailed route: violations at the end, time
     - 1 after 24 iterations, 73 min
     - 10 after 24 iterations (8 shorts, 2 spacing), 102 min
   * - antenna nets after detailed routing (``ANT-0002``)
     - 158 (209 violations on 208 pins)
     - **58** (79 violations on 79 pins, 3 of them SRAM inputs)

The detailed router's own lines at the end of n1::

    [INFO DRT-0199]   Number of violations = 10.
    Took 6144 seconds: detailed_route ... -droute_end_iter 24 -verbose 1 -drc_report_iter_step 5
    [INFO ANT-0002] Found 58 net violations.
    [INFO ANT-0001] Found 79 pin violations.

Only 18 of the 58 nets were among r16's 158. The 79 violations, set against
n1's own global route as above:

.. list-table::
   :header-rows: 1

   * - group
     - violations (n1)
     - side-area ratio at global route (median)
     - the same after detailed routing (median)
   * - limit lifted at global route only
     - 34 (164 in r16); 21 of them under 280 at global route
     - 231 against 2,956
     - 580 against 400
   * - limit 400 at both, ratio grew
     - 36 (40 in r16)
     - 142 against 400
     - 487 against 400
   * - diffusion at both, ratio grew
     - 8 (5 in r16)
     - 2,127 against 4,082
     - 4,691 against 3,217
   * - no wire on that layer at global route
     - 1
     -
     -

So the step takes most of the first group and leaves the second, where the
detailed router made a gate's wire on one layer several times longer than
the global route had it. The 10 router violations all lie between x =
1,915 and 1,921 um and y = 1,242 and 1,258 um, among the chroma sigma
lookups, where r16's routing stage left its one marker (a met4 short at
(1,920.8, 1,246.0) um); they are left to the ECO's reroute rounds as
before.

What is not settled
-------------------

- 58 nets is fewer, not few. The second group needs a different remedy,
  which we did not try: its wires grow on one layer between the global and
  the detailed route, so no figure at global route shows them.
- The 13 pins of the first group that were over 280 at global route got a
  diode, or had one within 10 um, and still broke the rule; we did not
  read how the router joined those diodes.
- The ECO stage was not run on n1's routing, so its antenna rounds and its
  time with the change are not measured.
- The 5,852 diodes more add 14,644 um2 of cells (35,259 against 20,615,
  2.5% of r16's cell area) and load their nets. Slew and capacitance were
  not read after them, beyond the stage's own timing figures above.

Trial n2, on the power tree
---------------------------

n2 is the routing stage of a65ad96 (global route with the diodes, then
detailed routing and fill) on r18's tree (``4_cts.odb`` of 9301596), at 4
threads. r18 is the same tree routed without the diodes, at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - n2
   * - gate pins over 280 on one layer at global route, diodes added
     - none added
     - 6,341 pins, 4,633 diodes
   * - setup, hold, TNS at global route
     - -0.58, +0.06, -5.14 ns
     - -0.63, +0.05, -5.54 ns
   * - router violations at the end
     - 0
     - 0
   * - antenna nets after detailed routing
     - 128 (165 pins)
     - 54 (60 pins)
   * - detailed routing time
     - 30 min at 8 threads
     - 49 min at 4 threads

.. code-block:: text

   # n2, 5_2_route.log
   [INFO ANT-0002] Found 54 net violations.
   [INFO ANT-0001] Found 60 pin violations.

The ECO was not run on n2's routing, so its antenna rounds were not timed.
