Clock power: census of r16 and tree trials t1 to t21
====================================================

Release 1.0 (r16) drew 119.2 mW at tt_025C_1v80 on the sustained workload,
32.8 mW of it in the clock network (sign-off ``power``). The specification's
goal is 105 mW. These trials rebuild the clock tree for power and judge
each tree at the tree stage, on placement parasitics, before anything is
routed.

Census
------

``make census`` (``scripts/clock_census.tcl``) splits the power of a
database by function. The activity comes from the workload itself:
``scripts/gate_duty.sh`` runs the locked bench's ``workload`` test on the
RTL with a clock-gate model that counts the cycles in which each gate
passes the clock, and every net below a gate toggles at that share of the
``clk`` rate. The free-running trees keep their clock's activity. Data nets
keep OpenSTA's default activity, so the figures for flip-flops, data buffers
and logic are estimates of the method and not of the workload. The SRAM
figure is the typical Liberty alone, without the specification's macro
budget that sign-off adds, so the census total is not sign-off's total.

The duty run found 137 of the 215 gates at 0 (every table and parameter word
of the register file), the APB bridge's gates under 1%, and the datapath
gates at 19 to 87%.

On r16's final database with its hand-off SPEF the census gives 33.4 mW for
the clock network (sign-off: 32.80 mW), and on r16's tree-stage database
33.8 mW, so the tree-stage estimate predicts the routed figure closely:

.. code-block:: text

   # r16, 6_final.odb, tnr_top_tt_025C_1v80.spef, tt_025C_1v80
   function                        cells         mW
   clock buffers above gates         665     13.783
   clock delay cells                 412      7.039
   clock gates                      1507      4.199
   clock buffers below gates        4368      8.367

The per-gate table showed where it went. 1,296 gate copies sat behind gates
that never open and drew 3.06 mW through their clock pins alone, and their
3,511 buffers drew nothing. The 211 copies of the datapath gates had 862
``clkbuf_16`` below them (8.37 mW), three levels for 36 flip-flops in the
worst case. The 402 delay buffers (7.0 mW) balanced the two.

The tree builder's log gave the cause of the buffers below the gates:

.. code-block:: text

   [INFO CTS-0051] Sink buffer is sky130_fd_sc_hd__clkbuf_16.
   [INFO CTS-0010]  Clock net "u_regfile/g_channel\[1\].g_word\[9\].shadow_gclk_9" has 2 sinks.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 2.

Trials
------

Every trial starts from r16's placement (``3_place.odb``, unchanged inputs)
and runs the tree stage at 3 to 5 threads. Clock power is the census at
tt_025C_1v80; the mean, the spread of the ``clk`` flip-flops and the worst
port register are at ss_100C_1v60; the slews are the slowest register and
SRAM clock pins at tt_025C_1v80; WNS is the stage's own report after its
repair.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock mW
     - mean ns
     - spread ns
     - port ns
     - register ps
     - SRAM ps
     - WNS ns
   * - r16
     - release 1.0
     - 33.78
     - 4.849
     - 1.298
     - 0.253
     - 
     - 289
     - 
   * - t1
     - register-file and bridge gates kept whole; three buffer sizes
     - 18.46
     - 4.939
     - 1.306
     - 0.285
     - 
     - 128
     - +0.09
   * - t4
     - t1 with ``clkbuf_8`` sink buffers
     - 17.85
     - 5.135
     - 1.663
     - 0.373
     - 225.8
     - 128
     - -0.19
   * - t5
     - leaf gates of 12 flip-flops in 120 um drive their flip-flops
       directly; the tree builder builds the free-running trees and the
       whole gates' nets only
     - 11.75
     - 4.505
     - 2.095
     - 0.850
     - 546.0
     - 463
     - +0.22
   * - t6
     - t5 with every leaf gate sized to its load
     - 12.23
     - 4.462
     - 2.092
     - 0.817
     - 225.8
     - 467
     - +0.20
   * - t8
     - whole gates drive a root and leaf buffers of their own; leaf gates
       of 8 in 100 um; whole gates moved up the tree to make up the delay
     - 12.55
     - 4.361
     - 1.752
     - 0.610
     - 241.0
     - 335
     - +0.21
   * - t11
     - whole gates on a branch of their own from the root
     - 14.27
     - 3.838
     - 1.465
     - 0.283
     - 195.7
     - 400
     - -0.29
   * - t12
     - t11 with the bridge's gates kept on ``apb_pclk``
     - 15.01
     - 4.028
     - 4.688
     - 0.211
     - 219.0
     - 400
     - +0.20
   * - t15
     - t12 with the ungated branch's delay chain found by its driver
     - 14.66
     - 3.954
     - 2.482
     - 0.224
     - 219.0
     - 400
     - +0.03
   * - t17
     - t15 with ``clkbuf_8`` sink buffers, stray sinks moved to leaves,
       leaf sizes again after repair, an ``apb_pclk`` root buffer
     - 13.14
     - 4.285
     - 2.760
     - 0.479
     - 134.9
     - 623
     - +0.27
   * - t18
     - t17 with ``clkbuf_16`` sink buffers and a buffer at each SRAM clock
       pin
     - 14.65
     - 4.297
     - 2.760
     - 0.408
     - 140.0
     - 53
     - +0.27
   * - t19
     - t18 with the stray sinks moved after the branch is joined to the root
     - 14.77
     - 3.948
     - 2.482
     - 0.267
     - 140.0
     - 53
     - +0.05
   * - t20
     - t19 with the loads of a driver still over the bound at its largest
       size halved
     - 14.87
     - 3.948
     - 2.482
     - 0.268
     - 124.5
     - 53
     - +0.05
   * - t21
     - t20 with bounds of 0.18 ns for gate copies and 0.16 ns for the leaf
       buffers below whole gates
     - 14.71
     - 3.912
     - 1.384
     - 0.332
     - 113.9
     - 53
     - +0.05

What each step showed:

- t1: keeping the register file's 137 gates whole took the copies from
  1,507 to 360 and the clock power from 33.8 to 18.5 mW. The datapath gates
  still had three levels of ``clkbuf_16`` below them (8.6 mW).
- t3 and t4: a smaller sink buffer changed only the free-running tree's
  leaves. Below the gates the tree builder still put ``clkbuf_16`` on every
  gated net's own root. t4 also left a register on a branch net
  (``u_line_delay/g_bank[1].u_sram/read_q``, 225.8 ps).
- t5 and t6: with no tree below the datapath gates the network fell to
  11.7 mW. Unsized, a ``sdlclkp_1`` on 12 flip-flops gave 546 ps. Sizing
  brought most copies within the bound, but 72 stayed over at
  ``sdlclkp_4``, so the groups went down to 8 flip-flops in 100 um. The
  register-file flip-flops came 1.05 ns after the datapath ones at ss,
  through the tree builder's deep trees below their gates, and most
  flip-flops are theirs, so the port registers sat 0.82 ns early.
- t7 to t9: the whole gates got their own buffers. With one level the gate
  could not drive the spread-out leaves (1.4 ns). With a root and leaves the
  delay below the gate was still 0.95 ns longer than below a leaf gate, and
  moving the whole gates up their own tree loaded it: the other flip-flops
  moved from 3.78 to 4.08 ns.
- t10 and t11: a branch of its own from the root reached the whole gates
  0.97 ns before the leaf gates, so the two families met (4.009 and
  3.857 ns). t11 also put the APB bridge's gates on that branch of ``clk``,
  which the timing showed at once (``apb_psel`` into a gate enable against
  ``clk``, review R32).
- t12 and t15: in t12 the chain search of ``flow/clock_ungated.tcl`` took the
  wrong chain and left the ungated flip-flops up to 3.6 ns late. Found by its
  driver and clock, the chain went from 9 buffers to 1 and the port
  registers came within 0.224 ns.
- t15 and t16: ``-delay_buffer_derate`` at 0 and 1 gave the same 12 delay
  buffers (review R39).
- t17 and t18: a last sizing round after the stage's repair upsized 167
  drivers whose flip-flops the repair had upsized, and the slowest register
  clock pin fell from 219 to 135 to 140 ps at tt. The SRAM clock buffers
  took the SRAM pins from 623 to 53 ps. Both trials also moved the stray
  sinks before the static branch was joined to the root, so that four
  flip-flops landed on the branch's root net and slowed the branch by
  0.6 ns, which set the port registers 0.41 ns from the mean.

- t19: with the stray sinks moved after the branch is joined to the root,
  the branch reached the static gates early again and the port registers
  came within 0.267 ns at ss. Twelve leaf gates stayed over the bound at
  ``sdlclkp_4`` (0.226 ns at ss, 140 ps at tt).
- t20: halving the loads of those twelve left no driver over the bound, and
  the slowest register clock pin came to 124.5 ps at tt.

- t21: r18's routed layout (``r18_first_route.rst``) had two register
  clock pins at 151.19 ps at tt, below whole gates, so the leaf buffers there
  got a bound of 0.16 ns and the gate copies one of 0.18 ns. Thirty drivers
  were halved, the slowest register clock pin came to 113.9 ps at tt, and
  the port registers to 0.332 ns from the mean at ss (0.185 ns at tt), where
  sign-off allows 0.5 ns and the ECO balances them again.

The tree of commit f12afd1 is t21. Against r16 on the same estimate the
network draws 14.7 mW instead of 33.8 mW. The four figures of t20, on
placement parasitics:

.. code-block:: text

   # t20, 4_cts.odb, placement estimate, ss_100C_1v60
   clk registers 7368, mean arrival 3.948 ns, spread 2.482 ns
   earliest 2.916 ns at u_regfile/active_enable$_DFF_PN0_/CLK, latest 5.398 ns at u_blend/valid_s10$_DFF_PN0_/CLK
   clk port registers 430, furthest 0.268 ns from the mean at u_ref_unpack/entry[151]$_DFF_P_/CLK
   # t20, tt_025C_1v80
   slowest register clock-pin slew 124.5 ps at u_raster/ctl_s9[13]$_DFF_PN0_/CLK
   slowest SRAM clock-pin slew 53.4 ps at u_line_delay/g_bank[3].u_sram/u_macro/clk0

The spread is set by one ungated register of the blend (``valid_s10``) at
the far end of the ungated branch, 1.45 ns after the mean at ss. It is no
port register, and the stage's repair met setup on it; why its leaf is that
late was not read. The slowest input slew in the tree is 1.05 ns at ss,
at a leaf copy of the ungated branch that ``flow/clock_leaves.tcl`` placed
far out on its branch net. It lies within the 1.5 ns design limit and drives
registers within the bound, and it is listed. The static root nets reach
0.7 ns at ss at their leaf buffers' inputs (review R33).

Still unchecked in all of these: routing. The tree-stage bound on slew
(0.19 ns at ss) has held at 150 ps at tt once routed in earlier runs, but
the new leaf nets have not been routed.
