Closure pass r11
================

r11 takes up what r10 showed once routed: slew and setup misses on long
nets, and port registers that drifted from the mean clock arrival. Its
trials ran on copies of the r10 database; the run itself is one
``make signoff`` in a clean checkout at 8 threads.

Cause: guides of the overflow iterations
----------------------------------------

The 293 nets behind the 3,093 slew pins of the r10 partial sign-off were
driven by placement buffers (``place*``) of ``buf_2`` to ``buf_6``. We
summed the routed wire of each signal net of r10's ``5_3_fillcell.odb``
(``odb.dbWireDecoder``) and compared it with its guides and with the
half-perimeter of its pins:

- ``net5619`` (``place5628``, ``buf_2``, to ten loads of the chroma sigma
  lookup of component 3): 533 um half-perimeter, 2,779 um routed (902 um on
  met1, 1,058 on met2), 0.537 pF in the slow SPEF, 4.597 ns of slew;
- ``u_regfile/net5293`` (one ``buf_2`` to one ``nand3_1`` 530 um west on
  the same row): 2,474 um routed, as one connected wire winding over a box
  from x = 1,264 to 2,236 um and y = 494 to 1,018 um;
- 73 nets had over 300 um more wire than their guides in ``route.guide``.

``route.guide`` is written by the stage before its post-route hook, so it
holds the first global route; the detailed router reads the guides stored
in the database. For ``u_regfile/net4719`` the file gives one straight row
of 19 boxes, and the database 108 boxes that wind round the register-file
cluster. A database written at the start of the hook (trial g4, snapshot A)
already had them: 114 nets with guides over 1 mm longer than their
half-perimeter, against 124 in the final database of the stage. So the
first global route made most of the detours, in the 16 extra iterations
that removed its overflow; the repair and the antenna rounds added few.

The overflow sat under the south-west corner of the LINE1 bank: 83 of the
147 overflow entries of the tenth iteration lie in the 100 um square at
x = 1,900, y = 1,200 um, many of them routing cells inside the bank's corner
with no capacity, crossed by nets of the sigma lookups and the register
file, which do not reach the bank. The block as a whole used 22% of the
global router's resources with the adjustments of 0.45, 0.35, 0.1 and 0.1
on met1 to met4.

Trials of the adjustments
-------------------------

Each from r10's tree (``4_cts.odb``), first global route only, judged on
the guides in the database and on the slow-corner timing on global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - trial
     - adjustments met1 / met2 / met3 / met4
     - nets with guides over 1 mm beyond half-perimeter
     - guides (mm)
     - setup WNS / TNS (ns)
     - slew misses
   * - g4 (r10's stage)
     - 0.45 / 0.35 / 0.1 / 0.1
     - 114
     - 3,388
     - -5.820 / -53.4
     - 859
   * - a1
     - 0.3 / 0.2 / 0 / 0
     - 23
     - 3,126
     - -0.627 / -4.2
     - 353
   * - a2
     - 0.2 / 0.1 / 0 / 0
     - 22
     - 3,114
     - -0.621 / -3.9
     - 377
   * - r1
     - r10's, with 0.1 / 0.05 / 0 / 0 over the corner (x = 1,600 to 2,000,
       y = 1,000 to 1,320 um) only
"     - not measured: stopped in its 27th extra iteration (g4 needed 16)
     - not measured
     - not measured
     - not measured

In a1 the 23 nets left over 1 mm are nets of 69 to 150 pins but one (15 pins). a2 gains
nothing over a1 and keeps less of met1 and met2 for the detailed router, so
the flow takes a1.

ECO stage
---------

The ECO of r9 did not finish, and no run had yet taken an ECO to sign-off.
We ran ``flow/eco.tcl`` on the routed database of r10 (6 threads, a copy of
the checkout) and read its log; each fault below stopped or weakened it,
and is fixed in the stage:

- No estimator source: every net that a repair changed was timed without
  wires (``EST-0027``). repair_timing started at -1.272 ns against -3.633
  ns extracted. The stage now sets the placement estimator before it reads
  the extracted SPEF of each corner, so changed nets are estimated and the
  others keep their extraction.
- Shift hold was never repaired: holding ``scan_en`` and ``test_mode`` high
  in the func SDC leaves the paths between ``apb_pclk`` and ``clk`` false
  for hold. The session read -0.157 ns that way, and -0.748 ns with the two
  exceptions taken off, equal to sign-off's shift hold of r10. The repair
  now runs with them off, and sets them again after it: -0.749 to +0.050 ns
  with 62 hold buffers.
- repair_timing -hold left one func endpoint at -0.012 ns (``RSZ-0064``)
  after taking back the buffers of 120 iterations. Each leftover register
  data pin with 1.5 ns of setup slack now gets a ``dlygate4sd3_1`` ahead of
  it (``flow/hold_leftovers.tcl``): on the r10 database 15 cells took func
  hold from -0.157 to +0.017 ns at ss with setup unchanged.
- The stage set no dont-use list, so the hold repair placed
  ``sky130_fd_sc_hd__probe_p_8``, whose output lies above met4, and global
  routing stopped (``GRT-0029``). The stage now sets the platform's list,
  as the stock stages do.
- Port registers drift once routed: 41 of them were 0.5 to 0.84 ns early
  in r10 (on leaves of the ungated branch, against a mean that the gated
  register-file branches set). ``flow/port_clock_eco.tcl`` gives each
  early group a delay cell, or a delay cell ahead of a clock buffer, sized
  on the extracted parasitics as at the tree stage; on the r10 database no
  port register was left over 0.5 ns (worst 0.315 ns derated at ss in the
  session).
- The detailed router now runs at most 24 iterations, and the signal nets
  of any violation left get a new global and detailed route, up to three
  times, in place of 64 iterations (r9 stood at one met4 short from its
  27th to its 53rd).

ECO trial r10e
--------------

The ECO stage of 0c10ce9 (all of the above but the repeated antenna rounds
and the scan registers of the port-clock step) on r10's routed database,
then ``signoff run signoff/tnr.toml --only
parasitics,slack,clocks,electrical,routing,antenna -D final=5_route`` (6
threads). Its log:

- ``ECO before: setup -3.633 ns, hold -0.159 ns, shift hold -0.749 ns, 3095
  slew and 131 capacitance misses``
- ``ECO port clocks: 430 clk port registers, mean 5.232 ns, worst 0.875 ns
  from it, 52 early groups (257 registers)``, then ``52 groups changed;
  mean 5.247 ns, worst port register 0.315 ns from it, 0 over 0.5 ns`` (the
  session's slow corner, derated)
- repair_design: 184 slew and 34 capacitance violations, 114 cells resized,
  18 buffers; repair_timing: 8 buffers, 63 hold buffers
- ``ECO shift hold before repair: -0.749 ns``, 62 hold buffers, ``ECO shift
  hold after repair: 0.050 ns``
- 1,432 nets rerouted; the detailed router reached 0 violations within its
  24 iterations (20,757 at the first), 81 antenna diodes, a second route to
  0 violations; about 50 minutes in all.

Sign-off (SIGNOFF FAIL; ``routing`` and ``parasitics`` pass):

.. list-table::
   :header-rows: 1

   * - item
     - r10 (no ECO)
     - r10e
   * - setup at ss_100C_1v60
     - -3.636 ns, 67 endpoints, TNS -49.8 ns
     - -0.383 ns, 11 endpoints, TNS -1.46 ns (inside the unpacker,
       ``read_ptr[0]`` to ``s1_diff[17]``)
   * - setup at tt and ff
     - +2.001, +3.223 ns
     - +2.346, +3.441 ns
   * - func hold ss / tt / ff
     - -0.157 / -0.144 / -0.129 ns
     - +0.168 / +0.069 / +0.028 ns
   * - shift hold ss / tt / ff
     - -0.748 / -0.421 / -0.295 ns
     - +0.134 / +0.069 / +0.028 ns
   * - port registers over 0.5 ns at ss
     - 41 of 443, worst 0.837 ns
     - 1 of 443, 0.517 ns (the last register of scan chain 7)
   * - clock-pin slew at tt
     - 112.6 ps
     - 110.8 ps
   * - slew pins over at ss / capacitance misses
     - 3,093 / 131
     - 900 / 28
   * - antenna nets (sign-off)
     - 0
     - 11

The 900 slew pins lie on 183 nets, the worst of them the detoured nets of
r10 (``u_line_delay/net5726``, 3.445 ns). The ECO's repair estimates a net
it changes from placement, so a driver it resizes on a detoured net still
drives the detour once rerouted. The 11 antenna nets are APB transfer nets
into the register file that the second route left over the rule; the ECO
now repeats its rounds. The register left early drives ``scan_out_7``; the
port-clock step did not count the scan ports' registers, and sign-off does
(443 against 430), so it counts them since (444 on r10).

Run r11
-------

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout at 8 threads,
brought forward by ``git pull`` between stages: synthesis to the tree ran
with the files of 9529582 (04:21 to 04:49), the global route with those of
933ae21, whose only change for that stage is the layer adjustments above.

- Global route: ``GRT repair before: setup -0.627 ns, hold 0.032 ns, TNS
  -4.2 ns, 353 slew and 22 capacitance misses``; repair_design found 10
  slew and 14 capacitance violations (3 buffers, 8 resized), repair_timing
  reached +0.205 ns on its estimate with 29 hold buffers; ``GRT repair
  after repair: setup -0.459 ns, hold 0.049 ns, TNS -3.5 ns, 117 slew and
  14 capacitance misses``. The antenna repair (margin 30%) found 1,540
  violations and inserted 4,842 diodes and 820 jumpers in its first round.
  End of stage: worst slack -0.43 ns (setup), +0.04 ns (hold), TNS -3.73
  ns; 0 overflow. In the database, 22 nets had guides over 1 mm beyond
  their half-perimeter, all but one of 71 to 151 pins (the other,
  ``clknet_2_2_0_clk_regs`` of 22 pins, 2.8 mm of guides for 1.5 mm).
- Detailed route: the first pass went from 58,359 violations to 0 in about
  80 minutes. The stock antenna round 1 (172 nets, 301 diodes) started
  again at 24,977 violations, was at two shorts by its 22nd iteration and
  stood at one or two (one met1 and one met4 short) up to its 64th, about
  two hours; round 2 (40 nets, 75 diodes) started again at 7,336 and was at
  two shorts by its 15th iteration (7,336, 3,902, 3,598, 1,364, 782, 503,
  362, 319, 233, 180, 38, 38, 7, 7, 2, 2) when r11 was stopped at 08:58 to
  free the cores for r12. So r11 has no routed database, and its ECO and
  sign-off did not run.

The routing stage now routes once, for at most 24 iterations, with no
antenna round; the ECO repairs antennas and gives the nets of violations
left a new route (45ce4b3). That change has not yet run.

Run r12
-------

The flow of 45ce4b3 (the head's ``flow/pre_global_route.tcl`` differs from
it in one comment line, which now counts the 23 nets of trial a1 right) from
r11's tree (``4_cts.odb`` and the stages before it
copied from r11; their files are unchanged since), in a clean checkout at 8
threads. Its global route gave r11's log figures exactly: ``GRT repair
before: setup -0.627 ns, hold 0.032 ns, TNS -4.2 ns, 353 slew and 22
capacitance misses``, ``GRT repair after repair: setup -0.459 ns, hold
0.049 ns, TNS -3.5 ns, 117 slew and 14 capacitance misses``, and 1,540
antenna violations at the stage's antenna repair. Its detailed routing
(one pass, at most 24 iterations, no antenna round) started at 58,359
violations, as r11's first pass did, and was in its 17th iteration when the work landed, with the same count as r11's first
pass after each of the 16 before it (58,359, 37,990, 34,849, 10,922, 4,194, 2,184, 1,226, 748,
531, 474, 214, 130, 97, 81, 78, 78). r12 has no routed database yet.
