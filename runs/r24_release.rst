Release 1.2 layout and sign-off (r24, r24s)
===========================================

r24 lays out release 1.2's RTL (the mended reference unpacker of db1633f and
13c8af0) together with the SRAM input slew bound in the flow's Liberty copy
(db1633f). It is ``make NUM_CORES=8 signoff SIGNOFF_ARGS=--release`` in a
clean clone of 13c8af0 with an empty ``build/``. A first run of db1633f was
stopped at the tree stage when the bench found the lost-``tuser`` rule wrong
after a core reset (``t30_realign_tests.rst``), so r24 is the only layout of
release 1.2.

Stages
------

================================== ==========================
stage                              r24 (8 threads)
================================== ==========================
synthesis through the clock tree   31 min (21:54 to 22:25)
global route and its repair        7 min
detailed routing                   33 min
ECO stage                          29 min
last ECO step                      11 min
final stage, GDS                   5 min
views, project scripts, sign-off   41 min
================================== ==========================

Global route left no overflow (17.7% usage, 0 on every layer). Its repair
closed setup at the global-route estimate to -0.637 ns with no slew or
capacitance miss, and the ECO stage finished at 0 router violations. The
worst setup path at ss_100C_1v60 runs from ``u_mask`` into ``u_blend``, as in
release 1.1, and no path through the unpacker's new logic is among the
worst::

    setup/func/ss_100C_1v60 0.10543 ns (at least 0), u_mask/s9_mask[6]$_DFF_P_/Q to u_blend/gain_s10[16]$_SDFF_PP0_/D
    hold/func/ff_n40C_1v95 0.049174 ns

Project scripts
---------------

Every step of ``make signoff`` passed (``8 passed, 1 failed``, the one being
the sign-off command, below)::

    VIEWS-CHECK PASS 30 checks in build/tnr/views
    FLOORPLAN PASS all
    SCAN-SHIFT PASS 8 chains, 7462 flops, 7978 bits checked
    COMPARE-KITS PASS workload: 18432 pixel pairs and 18432 write-back beats identical, latency one line plus 14 cycles on sky130 and 14 on IHP

``make sram-slew`` came in 42f08f6, after r24 started, and ran on r24's
database from a fast-forward of the same clone to 42f08f6 (no file that the
layout reads changed)::

    SRAM-SLEW func ss_100C_1v60: worst 0.0854 ns at u_line_delay/g_bank[5].u_sram/u_macro/din0[18], 0 of 382 port-0 pins over 0.20 ns
    SRAM-SLEW func tt_025C_1v80: worst 0.0497 ns at u_line_delay/g_bank[5].u_sram/u_macro/din0[18], 0 of 382 port-0 pins over 0.20 ns
    SRAM-SLEW func ff_n40C_1v95: worst 0.0356 ns at u_line_delay/g_bank[5].u_sram/u_macro/din0[18], 0 of 382 port-0 pins over 0.20 ns

The shift mode gives the same figures. The tied port-1 pins reach 0.1286 ns
at ff from their tie cells and are judged as tied, not against the bound.

The script was seen to fail on r24's database with a bound below the worst
figure and with a missing SPEF (both exit 1)::

    SRAM-SLEW FAIL 382 pins over the bound of 0.01 ns at ss_100C_1v60, worst 0.0854 ns
    SRAM-SLEW FAIL missing or empty input /tmp/none.spef

Sign-off
--------

r24's own sign-off passed 28 checks and failed ``record``, which holds the
main figures to release 1.1's row of ``runs/signoff.csv`` within 2%::

    FAIL  record       16 of 19 items passed, 0 s
    cell_area_um2 4.7957e+05, recorded as 4.6288e+05
    excepted_endpoints 4456, recorded as 4444
    wire_length_um 3.3802e+06, recorded as 3.1112e+06
    SIGNOFF FAIL tnr (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The 15 new flip-flops and their logic, and the relayout, give 3.6% more cell
area and 8.6% more wire. We recorded r24's figures with ``signoff run
--record`` on its database (all checks but ``drc`` and ``lvs``, which r24
had passed, to save 27 minutes) and committed the row. r24s is the sign-off of
that commit with the release bars on r24's database.

r24s ended in ``SIGNOFF PASS tnr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``.

================================== ================= =================
figure                             release 1.1 (r22) release 1.2 (r24)
================================== ================= =================
setup at ss_100C_1v60              +0.225 ns         +0.105 ns
hold at ff_n40C_1v95               +0.040 ns         +0.049 ns
power on the workload (estimate)   100.30 mW         101.31 mW
clock network power                13.93 mW          14.84 mW
cell area                          462,885 um2       479,566 um2
wire length                        3.111 m           3.380 m
placed cells                       57,644            61,251
IR drop                            0.296%            0.292%
================================== ================= =================

Not checked
-----------

- Most pins moved against release 1.1 (the pin placer follows the new
  placement), so a top built on release 1.1's views must be placed and
  balanced again (integration notes).
- The reset removal margins of r24 were not read against v23.
