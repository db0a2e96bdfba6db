Clock nets after the ECO's balance, trials h0, h1, h1b, m1 and e6
==================================================================

Review R27: the ECO stage (``flow/eco.tcl``) balances the port registers on
the extracted clock nets and then routes, and its detailed router can route
a clock trunk again after the balance (r10f: ``clknet_0_clk`` routed anew,
mean arrival at ss 0.38 ns earlier). This record measures how far r16's ECO
moved the clock nets, tries holding them in the router, and proposes to
balance again in the last ECO step instead.

What r16's ECO did to the clock nets
------------------------------------

We compared every clock net (signal type ``CLOCK``) of r16's
``5_3_fillcell.odb``, the ECO's input, with the same net in its
``5_4_eco.odb``, shape by shape (layer, wire or via, box), in an OpenROAD
Python session on each database. Nets that the ECO changed itself (other
pins, or a cell on them moved or resized) are not counted.

.. list-table::
   :header-rows: 1

   * - clock nets of r16
     - count
   * - in the ECO's input
     - 6,583
   * - with the same pins, masters and cell places after the ECO
     - 6,549
   * - of those, with other wires after the ECO
     - 1,346 (768 leaf nets, 307 ``clknet_0_*`` nets at the top of a tree or of a gated branch, 271 others)
   * - the same from ``5_4_eco.odb`` to ``5_route.odb`` (last ECO step)
     - 3

``clknet_0_clk``, the trunk net of R27, is among them (620 um of met3
before, 623 um after). In r16 the drift was small: on the ECO's database
with its own extraction the mean ``clk`` arrival of the port registers is
4.719 ns and the worst of them lies 0.311 ns from it (trial m1 below),
against 4.708 and 0.311 ns in the ECO's own view right after its balance,
and they lie within 0.296 ns at sign-off. The ECO also leaves 312 empty nets
behind from the configurations that its balance tried and took back
(``eco_port_clock_*_net_*``, no pins); we did not look further into them.

Trials on r16's ECO input
-------------------------

Trials h0, h1 and h1b run the ECO's port-register balance alone on a copy of
r16's ``5_3_fillcell.odb`` with its extracted SPEF and the func SDC, then
its legalization, its rerouting of the changed nets and one detailed route,
at 2 threads (``openroad -threads 2`` through the flow's ``run`` target).
The balance printed what r16's ECO printed::

    ECO port clocks: 444 clk port registers, mean 4.703 ns, worst 0.675 ns from it, 26 early groups (124 registers), 3 late registers
    ECO port clocks: 26 groups changed; mean 4.708 ns, worst port register 0.311 ns from it, 0 over 0.5 ns (slow corner, derated)
    TRIAL: 376 nets rerouted

h1 and h1b hold the clock nets during the route. A held net is made
special, with a copy of its shapes as a special wire, its own wire detached
and its guides taken off (with the guides left on, the router stopped at
once with ``DRT-0218``, guide not connected to design, on the held nets);
after the route the special wire goes and the wire and guides come back.
This is done on the ``.odb`` in the routing session, with no DEF, by two
procedures of the trial that are not in the flow. We did
not try ``dont_touch`` or FIXED wires, which the closing notes report as no
help.

.. list-table::
   :header-rows: 1

   * - figure
     - h0 (no hold)
     - h1 (clock nets held)
     - h1b (as h1, one iteration)
   * - clock nets held
     - none
     - 6,557
     - 6,557
   * - violations after each iteration
     - 105, 23, 20, 2, 1, 1, 1
     - 5,185, 5,098, 5,094, 2,016, 1,230, 1,003, 880, 726, 635, 540, 428,
       401 (stopped by us in its 13th iteration)
     - 5,185
   * - end of the route
     - 1 violation left (the met4 short of the routing stage), 1,234 s
     - not reached
     - ``[ERROR DRT-0300] Preferred access point is not found``
   * - untouched clock nets with other wires
     - **0 of 6,557** (``clknet_0_clk`` the same)
     - not reached
     - not reached

In h1 the 0th iteration ended at::

    [INFO DRT-0199]   Number of violations = 5185.
    Viol/Layer        met1    via   met2   via2   met3   met4
    Cut Spacing          0      0      0      1      0      0
    Metal Spacing     2936      0    110      0   1803    238
    Recheck              4      0      9      0      4      0
    Short               40      1     25      1     12      1

and h0's at::

    [INFO DRT-0199]   Number of violations = 105.
    Viol/Layer        met1    via   met2   via2   met3   met4
    Cut Spacing          0      0      0      1      0      0
    Metal Spacing        1      0      8      0      2      0
    Recheck              4      0     10      0      2      0
    Short               40      1     25      1      9      1

The shorts are the same, and every violation more is a spacing violation on
met1 to met4. So the hold keeps the router off the clock nets, but the router then
starts from fifty times the violations, converges far more slowly, and
stops when it writes its result. We did not find why. A route of the size
of the balance alone moves no clock net: the 1,346 nets of r16 came from
the ECO's large routes (507 nets after its repairs, and three antenna
rounds that restart from thousands of violations).

The change (commit on branch h1)
--------------------------------

``flow/eco_last.tcl``: the last ECO step reads the ECO's database with
parasitics extracted from it, so it measures the port registers again with
the ECO's own procedure (``tnr_port_clock_eco 0`` in
``flow/port_clock_eco.tcl`` measures and counts the early groups without
changing anything) and, where a group has come out more than
``TNR_PORT_CLOCK_TOL`` (0.25 ns) early, gives it a delay cell as the ECO
does, before its own legalization and route. The step's route is small, of
the kind that moved no clock net in h0. The Makefile's rule for
``5_route.odb`` now depends on ``flow/port_clock_eco.tcl``.

Trial m1 is that measurement on r16's ``5_4_eco.odb`` with r16's own
extraction of it (1 thread)::

    ECO port clocks: 444 clk port registers, mean 4.719 ns, worst 0.311 ns from it, 0 early groups (0 registers), 3 late registers

so on r16 the step changes nothing. Trial e6 ran the whole last step of
branch h1 on the same database and extraction, as the Makefile runs it, at
6 threads (22:51 to 23:05 UTC). Its first run stopped on ``DRT-1231`` as in
r16 and its second went through; both printed r16's lines with the new one
among them, the detailed route went 177, 18, 27, 20, 20 and 0 violations as
in r16, and it ended with::

    ECO last: 0 antenna nets left:
    ECO last after (changed nets estimated from placement, the rest extracted): setup 0.234 ns, hold 0.029 ns, 0 slew and 0 capacitance misses

Its ``5_route.odb`` is byte for byte r16's.

What is not settled
-------------------

- The step only adds delay. In r10f the trunk became faster, so the
  registers balanced to the old mean ended late (``stage2_q`` 0.430 ns),
  and this step, like the ECO, only reports late registers. Taking back or
  resizing the ECO's own delay cells for a late group is not written.
- The step's balance path (a group early, cells added and routed in the
  last step) has not run, since neither m1 nor e6 found an early group.
- No ECO stage was run after the change, so nothing shows yet how far the
  ECO's routes move the clock nets in another run.
- Why the held nets cost the router so many violations, and the
  ``DRT-0300`` stop, were not read further.
