export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# DETAILED ROUTING
# Each antenna round of the stock stage runs the detailed router again over every region that its
# diodes touch. In r11 (8 threads) the first pass reached 0 violations in about 80 minutes; antenna
# round 1 (172 nets, 301 diodes) started again at 24,977 violations, was down to two shorts at its
# 22nd iteration and stood at one or two up to its 64th, about two hours in all; round 2 (40 nets,
# 75 diodes) started again at 7,336. The stage therefore routes once, for at most 24 iterations,
# with no antenna round. The ECO stage repairs antennas in rounds that route only the nets they
# change, and gives the nets of any violation left a new route (flow/eco.tcl).
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The stock repair at global route stopped twice in its own legalization of wire buffers
# (DPL-0036, wire buffers over the SRAMs). flow/grt_repair.tcl runs the same repairs in the
# post-route hook instead, and moves such cells off the SRAMs before legalizing.
export SKIP_INCREMENTAL_REPAIR = 1
# The stock antenna round after global route left the router and the parasitics estimator out of
# step, so that repair_design in the hook stopped with EST-0104. The hook repairs antennas itself,
# after its timing repair.
export SKIP_ANTENNA_REPAIR = 1

# SLEW AND CAPACITANCE AT GLOBAL ROUTE
# The repair at global route (flow/grt_repair.tcl) times the long nets on the global router's
# estimate, which came out low against the extracted layout. In r12 the worst net of the
# test-enable trees (115 clock-gate SCE pins) had 0.50 pF of wire and 1.449 ns of slew on the
# stage's estimate, and 0.63 pF and 2.095 ns once routed and extracted; r12n's sign-off found
# 1,987 slew pins over 1.5 ns, left to the ECO, whose repairs rerouted 208 nets over 200 um
# and took its detailed route over two and a half hours. Trial g5 (r12's tree) repairs with a 40%
# slew and a 30% capacitance margin: 430 nets found, 382 cells resized and 176 buffers, then 1
# slew pin over on the stage's estimate (849 in r12), setup -0.43 ns and hold +0.04 ns as in r12,
# TNS -3.73 to -3.33 ns, no overflow; g5 routed to 1 marker and 158 antenna nets, not yet through
# the ECO (runs/r12_closure.rst).
export TNR_GRT_SLEW_MARGIN = 40
export TNR_GRT_CAP_MARGIN = 30

# LAST ECO STEP (flow/eco_last.tcl)
# A net over its slew or capacitance limit that carries diodes gets a repeater every 400 um from its
# driver towards its loads, in place of its diodes. r14's net288 ran 1,376 um from the scan_in[0]
# input buffer to the head of chain 0 and collected 71 diodes. At 400 um no segment needed a diode
# (trial e4). With buf_4 repeaters the three stages took 0.45, 0.61 and 0.67 ns at ss_100C_1v60 on
# 61 to 105 fF, and the path from scan_in[0] into the apb_pclk flop at the chain's head, which the
# func SDC bounds at 13.333 ns from the port's 6.0 ns input delay, missed by 0.112 ns (e4 sign-off).
# On e4's routed database and its ss SPEF, the same three repeaters as buf_8, buf_12 and buf_16
# gave that path +0.382, +0.445 and +0.429 ns (OpenSTA, runs/r15_closure.rst): buf_12.
export TNR_ECO_LAST_BUFFER = sky130_fd_sc_hd__buf_12
export TNR_ECO_LAST_SPAN = 400
