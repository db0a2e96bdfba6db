Reset removal margin of release 1.1 (v23)
=========================================

Each clock domain releases its reset through a two-stage synchronizer and a test-mode mux,
which drives the domain's reset tree (``core_rst_n`` to 761 ``RESET_B`` pins, ``apb_rst_n``
to 40). Release 1.1 (r22) signed off with +0.264 ns on their removal checks at ss_100C_1v60
and +0.071 ns at ff_n40C_1v95, against +1.157 and +0.397 ns in release 1.0 (r16) ("r20 to
r22: the release runs of release 1.1", Weaknesses read in e8's reports). The RTL and
``constraints/tnr_func.sdc`` are the same in both runs.

We read both runs' func sign-off output at ss_100C_1v60 and ff_n40C_1v95 (the hold report and
the slack table) and the flow logs, and timed both hand-off netlists again with the new
``scripts/reset_removal.tcl`` at all three corners. It sets up OpenSTA as the sign-off does
(propagated clocks, OCV, recovery and removal checks, the SPEF read again after the SDC) and
prints the terms of the worst recovery, removal and hold path through each synchronizer's
output net. With the sign-off's SPEF every recovery and removal slack matched the sign-off's
within 0.1 ps, and with the hand-off SPEF the removal slacks moved by 4 ps at most. Each
corner took about 22 s with 4 threads. Nothing was built or changed. Run without its SPEF
variable, and again with a SPEF path that does not exist, the script stopped with
``RESET-REMOVAL FAIL`` and exit status 1.

Cause
-----

In both runs and at every corner the worst path of ``apb_rst_n`` ends at
``u_apb_bridge/apb_prdata[13]`` (behind the read-data clock gate) and that of ``core_rst_n``
at ``u_output/fillers_q[13]``. r16's netlist has a ``dlygate4sd3_1`` between each
synchronizer's second stage and its mux, and r22's has none. The flow's hold repair treats
removal checks as hold endpoints with its 0.05 ns margin. ``u_apb_reset/hold8237`` first
appears in r16's ``4_1_cts.odb`` and ``u_core_reset/hold9364`` in ``5_4_eco.odb``, whose hold
repair names ``u_output/fillers_q[13]$_DFF_PN0_/RESET_B`` (quoted below).

So the loss comes from the reset path's buffering, not from a later capture clock. r16
carried a hold cell of 1.02 to 1.03 ns (ss) and 0.36 ns (ff) on each synchronizer output,
because without it its ff removal slacks were about +0.036 (APB) and +0.045 ns (core), under
the repair margin. In r22 the new tree narrowed the net capture-to-launch term by 22 to 40 ps
at ff (63 to 116 ps at ss), and the rest of the reset path is 4 to 11 ps slower at ff. That
raised the bare ff margin to +0.085 and +0.071 ns, so no repair stage placed a cell.

Terms in ns. ``data`` runs from the launch clock pin, ``net`` is capture plus uncertainty
less CRPR, minus launch, and slack = data - net - library:

================================ ========= ========= ========== ==========
ss_100C_1v60                     APB r16   APB r22   core r16   core r22
================================ ========= ========= ========== ==========
launch clock, synchronizer          3.9655    3.3578     4.2087     3.4276
data path to ``RESET_B``            2.2359    1.2424     2.5165     1.5044
of which the hold cell              1.0277    none       1.0215     none
capture clock, endpoint             4.5029    3.7494     4.7827     3.8297
uncertainty less CRPR              -0.1951   -0.1654    -0.2088    -0.0999
net                                 0.3423    0.2262     0.3652     0.3022
library removal time                0.7369    0.7520     0.7945     0.7852
slack                               1.1567    0.2642     1.3568     0.4170
================================ ========= ========= ========== ==========

================================ ========= ========= ========== ==========
ff_n40C_1v95                     APB r16   APB r22   core r16   core r22
================================ ========= ========= ========== ==========
launch clock, synchronizer          1.5009    1.2887     1.5201     1.2279
data path to ``RESET_B``            0.7725    0.4217     0.8632     0.5067
of which the hold cell              0.3615    none       0.3608     none
capture clock, endpoint             1.6951    1.4247     1.7757     1.4204
uncertainty less CRPR              -0.0517   -0.0337    -0.0464    -0.0056
net                                 0.1425    0.1023     0.2092     0.1869
library removal time                0.2328    0.2348     0.2482     0.2483
slack                               0.3972    0.0847     0.4058     0.0715
================================ ========= ========= ========== ==========

Sign-off hold reports at ss_100C_1v60 (r16 then r22), and r16's ECO hold repair::

     2    8.2454    0.1396    0.6213    4.5868 ^ u_apb_reset/stage2_q$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     1    3.6585    0.1025    1.0277    5.6146 ^ u_apb_reset/hold8237/X (sky130_fd_sc_hd__dlygate4sd3_1)
     1    9.6416    0.1737    0.1889    5.8034 v u_apb_reset/_5_/Y (sky130_fd_sc_hd__nand2_1)

     2    9.3619    0.1529    0.6324    3.9902 ^ u_apb_reset/stage2_q$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     1    9.4381    0.1713    0.2051    4.1953 v u_apb_reset/_5_/Y (sky130_fd_sc_hd__nand2_1)

    30 |       0 |      17 |            0 |    +0.0% |   0.046 |   0.000 | u_output/fillers_q[13]$_DFF_PN0_/RESET_B

Recovery gained margin in r22. At ss it is +6.753 (core) and +17.294 ns (APB) from the
synchronizers against +5.820 and +16.272 ns, and +1.562 against +0.954 ns from ``apb_presetn``.

Risk and later changes
----------------------

Every removal check is met at every corner with the sign-off's 5% OCV and 50 ps hold
uncertainty, so release 1.1 stands. The margin is thin at ff, where 16 endpoints are under
0.1 ns (9 ``apb_prdata`` and 7 ``fillers_q`` registers) against none in r16. A change that
delays those registers' clocks by 0.07 to 0.08 ns, or speeds up the reset driver, would break
it. A hold repair would put a delay cell back once a check fell under 0.05 ns, as in r16, but
a change made after the last repair would not get one. A later base release could make the
margin a designed value, for example with a fixed delay cell ahead of each synchronizer's mux
in the sky130 reset-synchronizer wrapper, kept from the resizer. Nothing is changed now.

Not read
--------

- The removal slacks that the CTS and ECO repairs saw. r16's bare margins are the sign-off
  slack less the cell's delay, without the cell's effect on the mux's input slew.
- The shift mode, the paths at tt_025C_1v80 (only the slacks, APB +0.582 ns in r16 and
  +0.128 ns in r22) and the other removal endpoints, which were only counted.
