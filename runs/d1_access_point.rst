The router's stop on a pin without access point, trials d1 and d2
==================================================================

In r14, in the trials e1 to e5 and in r16, the detailed router of the last
ECO step stopped in its 0th iteration on a pin of a net that the step had
not touched::

    [ERROR DRT-1231] Pin u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B does not have access point

A route with no change stops the same way on the ECO's database in a new
session, and runs through on ``5_3_fillcell.odb`` (trial e1,
``r14_closure.rst``). The last ECO step works round it: it writes the pin's
net (``net5241``) to ``5_5_eco_last_access.txt`` and stops, and the
Makefile runs it again with that net's wires taken off. This record reads
the database round that pin in r16's ``5_3_fillcell.odb`` (routed once, by
the routing stage) and ``5_4_eco.odb`` (routed again by the ECO), which
equal r14's, and tests the cause found in two routes.

What is the same in both databases
----------------------------------

Read in OpenROAD Python sessions on both files:

- the flip-flop (``sdfrtp_2``, R0 at (2,549.78, 851.36) um), its master and
  placement status;
- every cell within 5 um in x and one row in y, fillers and taps included,
  with the same masters, places and orientations;
- no placement blockage or obstruction near it;
- the pin's stored preferred access points, li1 at (6.59, 0.85) and (10.03,
  0.85) um in the cell and met1 at (6.67, 0.85) um, and the instance's
  pin-access index (0). Trial e1 had already cleared the preferred access
  points of every pin and seen the same stop.

So no cell moved, no diode or filler came beside the flip-flop, and the
stored access points did not change.

What changed
------------

The ECO added a diode to ``net5241`` (``ANTENNA_8478``; the net is a reset
net, now of 49 pins) in an antenna round, and the router then gave the net
a new route beside the flip-flop. ``RESET_B`` of ``sdfrtp_2`` has three
ports: two li1 shapes 2.5 um apart, and a met1 strap over the cell that
joins them, from x = 6.45 to 10.18 um in the cell. The net runs through the
pin: its met1 comes in from the left onto the strap and leaves it to the
right on the same track (y = 852.21 um), in both databases.

.. list-table::
   :header-rows: 1

   * - met1 of ``net5241`` at the pin
     - ``5_3_fillcell.odb``
     - ``5_4_eco.odb``
   * - left side
     - from a met2 via at x = 2,548.63 um along y = 851.87, up a jog at
       x = 2,555.99, to the strap at x = 2,556.45
     - from a met2 via at x = 2,547.25 um straight along the strap's track
       to x = 2,556.45
   * - right side
     - a stub from x = 2,559.67 to 2,559.97, and the wire to the right
       starting at x = 2,559.83 (a default end extension)
     - the same stub, and the wire to the right starting at exactly
       x = 2,559.90 (a zero end extension)

The router's global cells are 6.9 um wide from x = 0, and its workers in
the 0th iteration are seven of them wide, so x = 2,559.90 um is the edge
between two workers. The strap runs 0.055 um past that edge, and all three
access points of the pin lie left of it. In the ECO's database the wire to
the right begins exactly on the edge, so inside the right-hand worker that
part of the net meets the rest only through the pin, which has no access
point there.

Trials
------

Both are a route of one iteration with no change, as in trial e1 (fillers
removed, incremental global route opened and closed), 3 threads each, run
side by side.

.. list-table::
   :header-rows: 1

   * - trial
     - database
     - result
   * - d1
     - r16's ``5_4_eco.odb`` as written
     - stops after 90% of the 0th iteration, with 0 violations so far::

           [ERROR DRT-1231] Pin u_output/pix_out_data\[17\]$_DFF_PN0_/RESET_B does not have access point
   * - d2
     - the same, with that one wire of ``net5241`` rewritten to start at
       x = 2,559.83 um as in ``5_3_fillcell.odb`` (every other shape of the
       net the same, checked shape by shape)
     - runs through, 0 violations after the 0th iteration

So the stop comes from that one wire end. A wire that ends exactly on the
edge of a 0th-iteration worker, over a pin that crosses the edge and whose
access points all lie on the other side, occurs at three more places in
the ECO's database and at four in the routing stage's (vertical wires
ending on y = 1,062.60 um, among them at ``u_motion/_10957_/B``). None of
those stops the router (d2 here, e1 on the routing stage's database), so
the edge alone is not the whole condition. We did not read further what else is needed;
in ``net5241`` the part to the right reaches the rest of the net only
through the pin.

The cause lies in the router, which writes a wire end that it cannot read
back in a new session, and not in the flow. The last ECO step's work-round
stays as it is: the net named in the stop loses its wires and gets a new
route, and the step runs through, as in r16.

What is not settled
-------------------

- Why the three other such wire ends do not stop the router.
- Whether the ECO's routes write such ends elsewhere in other runs; a check
  for them before the last step's route could give those nets a new route
  at once and spare the second run, but it would also take nets that do
  not stop the router, and we did not write it.
