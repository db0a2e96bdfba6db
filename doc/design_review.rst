Design review
=============

The plan was reviewed against the requirements before any design work, and a
second reading of the plan added three more cases (R12 to R14). The first
routed pass (r7) showed five faults of the design itself (R15 to R19), whose
fixes are now in the specification and the flow, the closing pass r8 two more
(R20 and R21), the trial r10 and its ECO trial four more (R22 to R25), the ECO
trial r10f two more (R26 and R27), r12 one more (R28), and g5s and r14 one more
(R29), whose fix the trials e2 to e5 tried and the run r16 confirmed, and a
reading of r16's hand-off views one more (R30). For release 1.1 the census of
r16's power added R31, the tree-stage trials R32 and R39, and a review of the
new clock-structure section against the requirements R33 to R38, and a
reading of r16's routing and ECO databases R40 and R41, and the first clean
runs of the new tree R42, and a reading of release 1.1's views R43. The
first layout of release 1.3 (r25) added R44.
The RTL change of R15 had a separate review against the specification, which
found only that the specification's test section did not state the ungated
output registers; it now does. Each row gives the failing case, the fix that is
now in the specification, and the test or run that covers it. The status column
says whether that test or run has been carried out on the current design, and
with what result. "Passed" means that the named bench runs pass on the RTL at
the commit that the README's figures come from.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 26 20 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - The plan interpolated 1/sigma, but sigma is what the tables hold.
       Because 1/x is convex, sigma 4 and 8 at the ends of a segment with
       \|d\| = 48 at mid-segment give 9.00 instead of 8.00, and the 4-bit
       level differs.
     - The tables hold sigma, the detector interpolates sigma and forms the
       exact quotient by restoring division, scaled and saturated to 4 bits.
     - model unit test of the quotient against exact division over every
       level and segment; bench runs ``workload`` and ``tables`` with random
       and extreme tables
     - passed: model unit tests and both bench runs
   * - R2
     - serious
     - The port-1 pins of the macros lie on their outer edges, which were
       flush with the core boundary, so their tie nets could not be routed
       and ``csb1`` and ``clk1`` could float.
     - The core sits 20 um inside the die. Port 1 is tied by tie cells and
       its nets route in the margin.
     - floorplan check script; routing and structure checks on the routed
       layout
     - passed: floorplan check, and sign-off ``routing``, ``structure`` and
       ``macros`` on the routed r7 layout
   * - R3
     - serious
     - A constant line period was assumed, but 1080p60 gives 1111.1 cycles a
       line, so every frame would have taken the error path.
     - Output row r-1 is timed from the arrival of row r, so the latency is
       one line plus K whatever T is. Only the last row uses the measured
       period.
     - bench runs ``workload`` (1111 and 1112 alternating) and ``raster``,
       latency checked on every pair
     - passed
   * - R4
     - minor
     - The line-delay word has no bit to mark a missing reference one line
       later, at the blend.
     - The unpacker substitutes the current pair with count and confidence
       0, so the pair passes exactly, its motion is 0 and its state restarts.
     - bench run ``reference`` (DMA underflow)
     - passed
   * - R5
     - serious
     - Blind beat counting with realignment only at ``tuser`` shifts every
       later pair onto the wrong reference after a width change or two
       dropped beats, with no flag.
     - Every pair is matched by position and markers, a mismatch counts as
       missing, and the stream realigns at the next line end or frame start.
     - bench run ``reference`` (size change, short and long reference lines,
       beats dropped at a line end and a frame end)
     - passed
   * - R6
     - serious
     - A reset of one domain cleared registers that the other domain was
       sampling, so a read could return 0 without error, or a write could
       land with a part-cleared address.
     - The registers that cross with a request or acknowledge have no reset
       and load only at transfer start.
     - bench runs ``core_reset``, ``apb_reset`` and ``both_resets`` (each
       reset in each cycle of a write and a read)
     - passed
   * - R7
     - minor
     - A setup phase in the first APB cycle after reset falls inside the
       bridge's reset release, and a bridge that waits for ``psel`` without
       ``penable`` never answers.
     - The bridge starts on ``psel`` whenever idle, whatever ``penable``
       shows.
     - bench runs ``apb_reset`` and ``both_resets`` (access in the first
       cycle after each reset)
     - passed
   * - R8
     - minor
     - With one line period of vertical blanking and short lines, the
       frame-start copy reaches the gain stage before the last flush pairs.
     - The next ``sof`` must come at least one line period plus 18 cycles
       after ``eof``. An earlier one is ignored with the raster flag set.
     - bench run ``raster`` (minimum blanking and one cycle below)
     - passed
   * - R9
     - minor
     - A one-line frame leaves the line period unmeasured.
     - H of at least 2 is a raster rule, and a one-line frame is aborted
       with the raster flag set.
     - bench run ``raster`` (one-line frame)
     - passed
   * - R10
     - serious
     - The SRAM address and write-mask pins carry a 0.04 ns slew limit that
       no sky130hd cell meets, so repair stops (RSZ-0090).
     - The flow uses a run-time Liberty copy without the limit, and the pins
       are listed under ``[[timing.macro_pin]]``. OpenSTA takes no
       ``set_max_transition`` on a pin (STA-0100), and sign-off holds listed
       pins to a limit set on the design, which the SDC does not set yet.
     - sign-off electrical check at every corner; measured slew in the
       run record; r16 (release run) sign-off ``electrical``
     - r16: ``electrical`` passes at every corner, with these pins
       listed under ``[[timing.macro_pin]]`` and held to the design's
       1.5 ns: passed
   * - R11
     - minor
     - Taps were left out of the utilization arithmetic.
     - The core is sized with taps, about 5.75 mm2.
     - floorplan check script (cells, taps and macros over the core)
     - passed: 45.8% at floorplan
   * - R12
     - serious
     - The first reference beat of a frame arrives one cycle after ``sof``.
       Kept, it blocks the FIFO for the whole frame, and every later frame is
       filtered against the reference one frame behind.
     - Beats are matched by frame, line and column, so a late ``tuser`` beat
       is behind the pairs already passed and is discarded. Only the late
       pairs lose their reference.
     - bench run ``reference`` (late ``tuser`` beat, short reference frame,
       core reset in mid-frame)
     - passed
   * - R13
     - serious
     - A write-back stall overflows the 4-beat FIFO, about two beats are
       lost, and the frame store writes every later beat of the line two
       places early, so the next frame is filtered against shifted pixels.
     - Exactly one write-back beat per output pair. A lost beat, and every
       later one while fillers are pending, is sent as a filler with count 0
       and its own ``tuser`` and ``tlast``. Fillers drain in the blanking.
     - bench run ``writeback`` (overflow in a line, through a line end, at
       a frame start and through the vertical blanking)
     - passed
   * - R14
     - serious
     - An asynchronous core reset near the edge that loads a table word or
       the frame-start copy lets some clock gates pass a pulse and others
       not, so a table can mix old and new bits although tables survive
       reset.
     - Each table-load strobe is one flip-flop without asynchronous clear.
       Core reset blocks new strobes only through a synchronizer, so a strobe
       that has been registered always loads whole.
     - bench runs ``core_reset`` and ``both_resets`` (reset in each cycle of
       a table write, table read back whole)
     - passed in RTL simulation; the clock-gate glitch itself cannot be
       simulated, so the fix rests on the structure in
       ``rtl/tnr_regfile.sv``
   * - R15
     - serious
     - ``wb_tready``, with a 6.7 ns input budget, drove the enables of the
       output FIFO's clock gates, whose clock pins arrive about 1.7 ns ahead
       of the flip-flops that the budget counts from: -2.215 ns at
       ss_100C_1v60 in r7.
     - The FIFO entries are written from internal state into a spare fourth
       place, and the state that depends on ``wb_tready`` has no clock gate,
       so the port reaches only D inputs. Stream and latency are unchanged.
     - bench, mutants and ``make compare-kits`` on the new RTL; a
       cycle-by-cycle comparison of the old and new unit over about two
       million cycles; sign-off ``slack`` of r8 and r9n; r16 (release
       run) sign-off ``slack``
     - r16: setup passes at every corner (+0.237 ns at ss_100C_1v60):
       passed
   * - R16
     - serious
     - The flip-flops of one clock gate spread over the channel (825 um of
       half-perimeter at the median), so the leaf nets below a gate ran up to
       1.8 mm with 1.54 ns of clock slew at tt_025C_1v80.
     - Each gate is copied for every group of its flip-flops within 250 um,
       and placed at their centre, before the tree is built.
     - sign-off ``clocks`` of r8 and r9n, ``make clock-report``; r16
       (release run) sign-off ``clocks``
     - r16: clock-pin slew at most 114.0 ps at tt_025C_1v80 (150 ps
       allowed): passed
   * - R17
     - serious
     - In ``shift`` one source drives both clocks, and the ``apb_pclk`` tree
       reached its flip-flops 3.6 ns before the ``clk`` tree: 2,083 hold
       misses down to -3.123 ns.
     - Delay cells at the ``apb_pclk`` pin bring its mean arrival to within
       half a cell of the ``clk`` mean.
     - sign-off ``slack`` in ``shift`` of r8 and r9n; r16 (release run)
       sign-off ``slack`` in ``shift``
     - r16: shift setup and hold pass at every corner, hold +0.029 ns
       at worst: passed
   * - R18
     - serious
     - The SDC set no design-wide transition limit, so sign-off held the
       SRAM address pins to their own 0.04 ns, and the ECO left long nets into
       them (2.56 ns at tt_025C_1v80). The same long met4 runs broke the
       antenna rule on 18 nets.
     - 1.5 ns on the design in both modes, and a ``buf_4`` beside every
       port-0 input of a bank.
     - sign-off ``electrical`` and ``antenna`` of r8 and r9n; r16
       (release run) sign-off ``electrical`` and ``antenna``
     - r16: no slew or capacitance miss at any corner, 0 antenna nets:
       passed
   * - R19
     - minor
     - The free core area was a strip at the west edge, which every west
       input and the clock trunk crossed while it stayed empty (6.155 ns of
       slew on one input net in r7).
     - The rows are split into west and east halves with the free area
       between them; port buffers stand beside their pins.
     - ``make check-floorplan``, sign-off ``electrical`` of r9n; r16
       (release run) ``make check-floorplan``
     - r16: ``make check-floorplan`` passes, and no input port net
       misses its slew limit: passed
   * - R20
     - serious
     - After the tree the placement said setup +0.04 ns, but the global
       router took 49 single-load nets round the congested east end of the
       free area at up to ten times their half-perimeter (one net 229 um
       apart got 2,284 um of guides on met1 and met2), so setup fell to
       -4.04 ns at global route and -6.38 ns once routed (r8). The ECO then
       had to buffer and reroute 868 nets, and its detailed route did not
       converge in the session.
     - Repair on the global route's own parasitics before detailed routing
       (``flow/grt_repair.tcl``): slew and capacitance, then setup and hold
       at every corner and shift hold. The stock antenna round after global
       route is off, since it left the estimator out of step (EST-0104); the
       hook repairs antennas after its timing repair.
     - global route and ECO of r9, sign-off ``slack`` of r9n; r16
       (release run) sign-off ``slack``
     - r16: setup +0.237 ns at ss_100C_1v60: passed
   * - R21
     - serious
     - The tree builder balanced the 1,504 gate copies coarsely, so port
       registers of the unpacker FIFO came 1.013 ns early and some output
       registers late, against 0.5 ns (sign-off ``clocks`` of r8n).
     - After the tree, each group of port registers on one clock net more
       than 0.25 ns from the mean gets a copy of one cell of its clock path
       fed from higher in the tree (late), or a delay cell (early), chosen
       by measurement (``flow/clock_ports.tcl``); no group leaves its clock
       gate.
     - sign-off ``clocks`` of r9n; trials p6 to p8 at the tree stage;
       r16 (release run) sign-off ``clocks``
     - r16: every port register within 0.296 ns of the mean at every
       corner (0.5 ns allowed), clock-pin slew 114.0 ps: passed
   * - R22
     - serious
     - With the global router's layer adjustments at 0.45, 0.35, 0.1 and
       0.1 the gcells under the south-west corner of the LINE1 bank
       overflowed, and the router's overflow iterations sent 114 nets that
       crossed that corner round the register-file cluster, up to 2.9 mm of
       guides for 0.4 mm apart. The detailed router followed the guides, so
       those nets were the worst slew and setup paths of r10 (3,093 slew
       pins, setup -3.636 ns), and the clock root net was among them.
     - Adjustments of 0.3, 0.2, 0 and 0 (``flow/pre_global_route.tcl``).
     - trials g4, a1, a2 and r1 at global route
       (``runs/r11_closure.rst``), global route of r11; r16 (release
       run) sign-off ``slack``
     - r11: at the first global route setup -0.627 ns and TNS -4.2 ns
       against -5.820 ns and -53.4 ns in r10; r16: sign-off setup
       +0.237 ns at ss_100C_1v60: passed
   * - R23
     - serious
     - The flow repaired shift hold with ``scan_en`` and ``test_mode`` high
       in the func SDC, where the paths between ``apb_pclk`` and ``clk``
       are false for hold, so it never saw the shift hold misses (r10:
       -0.157 ns in the flow's view, -0.748 ns at sign-off).
     - The ECO repairs shift hold with those two exceptions taken off, and
       sets them again after it.
     - ECO trial on the r10 database and its partial sign-off (r10e);
       r16 (release run) sign-off ``slack`` in ``shift``
     - r16: shift hold passes at every corner, +0.029 ns at worst:
       passed
   * - R24
     - serious
     - Port registers balanced at the tree stage on placement parasitics
       drift once routed: in r10, 41 of 443 were 0.5 to 0.84 ns early.
     - ``flow/port_clock_eco.tcl`` in the ECO gives each group of port
       registers more than 0.25 ns early a delay cell, or a delay cell ahead
       of a clock buffer, sized on the extracted parasitics; the scan
       chains' end registers count too.
     - ECO trial on the r10 database and its partial sign-off (r10e);
       r16 (release run) sign-off ``clocks``
     - r16: port registers within 0.296 ns of the mean at every corner:
       passed
   * - R25
     - serious
     - The ECO timed every net that a repair changed without wires (no
       estimator source, ``EST-0027``), set no dont-use list (its hold
       repair placed ``probe_p_8`` and global routing stopped with
       ``GRT-0029``), left func hold leftovers (``RSZ-0064``), and ran one
       antenna round (11 nets over the rule at sign-off of r10e).
     - The ECO sets the placement estimator before reading the extracted
       SPEF and the platform's dont-use list, puts a delay cell ahead of
       each hold leftover with setup slack to spare
       (``flow/hold_leftovers.tcl``), and repeats antenna rounds until none
       adds a diode; its detailed route is bounded, and nets in violations
       get a new route.
     - ECO trial on the r10 database and its partial sign-off (r10e);
       r16 (release run) sign-off
     - r16: the ECO's repairs end with setup and hold met, no slew or
       capacitance miss, no antenna net and clean routing at sign-off:
       passed
   * - R26
     - serious
     - The ECO loaded the global-route stage's SDC, whose port budgets count
       from the register that stage chose as nearest the mean clock
       arrival. Sign-off chooses again on the routed layout: in r10f its
       register arrived 0.129 ns earlier, so ``scan_in[6]`` into
       ``u_core_reset/stage2_q`` passed hold at +0.01 ns in the ECO and
       missed by 0.123 ns at sign-off, at every corner.
     - The ECO loads the database with an empty SDC and sources the project
       SDC after the extracted SPEF (a60a523).
     - ECO trial r10f and its partial sign-off; the ECO session on the
       r10 database after the fix; r12; r16 (release run) sign-off
       ``slack`` and ``clocks``
     - r16: hold passes at every corner in both modes (+0.029 ns at
       worst), port registers within 0.296 ns of the mean: passed
   * - R27
     - serious
     - The ECO balances the port registers against the mean clock arrival
       and then routes; its detailed router rips up neighbours and can
       route a clock trunk net again. In r10f ``clknet_0_clk`` was routed
       anew (met4 before, met1 to met3 after), its slew fell from 0.662 to
       0.324 ns, and the mean arrival at ss fell from 4.989 to 4.609 ns, so
       registers balanced to the old mean ended late (``stage2_q`` 0.430 ns).
     - The last ECO step, which reads the ECO's database with its own
       extraction, measures the port registers again and gives each group
       that has come out early a delay cell (``flow/eco_last.tcl``). Holding
       the clock nets as special nets in the ECO's routes was tried and
       rejected: the route started from 5,185 violations in place of 105 and
       the router stopped with ``DRT-0300`` (trials h1 and h1b,
       ``runs/h1_clock_nets.rst``).
     - r10f sign-off ``clocks`` (passed); r14 and g5s sign-off
       ``clocks``; r16 (release run) sign-off ``clocks``
     - passed: on r16's ECO database the step finds 444 port registers
       within 0.311 ns of the mean and no early group, and writes r16's
       ``5_route.odb`` byte for byte (trials m1 and e6). In e8 and r22 it found
       2 early groups (3 registers) after the ECO, delayed them, and
       sign-off found every port register within 0.368 ns of the mean. A
       late group is still only reported (1 register in e8)
   * - R28
     - serious
     - The global-route stage repaired slew and capacitance on the global
       router's estimate, which is low for long nets: the worst net of the
       test-enable trees had 0.50 pF of wire and 1.449 ns of slew there and
       0.63 pF and 2.095 ns once extracted. r12n had 1,987 slew pins over
       1.5 ns, and the ECO's repair of them rerouted about 100 mm of long
       multi-pin nets, so that its detailed route had not converged after
       2 h 45 min.
     - The stage's ``repair_design`` runs with a 40% slew and a 30%
       capacitance margin (``flow/route.mk``).
     - trial g5 at global route from r12's tree
       (``runs/r12_closure.rst``); r16 (release run) sign-off
       ``electrical``
     - r16: no slew or capacitance miss at sign-off; the ECO found 19
       slew and 1 capacitance misses and finished in 2 h 56 min: passed
   * - R29
     - serious
     - The antenna repairs fix long nets with diodes alone. In g5s the
       1.37 mm net from the ``scan_in[0]`` input buffer to the head of scan
       chain 0 carried 71 diodes (55 from the global-route stage, 16 from
       the ECO's rounds), whose load gave 73 slew pins up to 1.552 ns and a
       capacitance miss on the buffer; and one placement buffer's net that
       already had 6 diodes was over the rule again after the third round
       (``GRT-0243``, the repair could not take a net with diodes).
     - A last ECO step (``flow/eco_last.tcl``) reads the ECO's database with
       its own extraction, takes the diodes off a net over its slew or
       capacitance limit and buffers it every 400 um along its length
       (``buf_12``), and gives a net still over the antenna rule that
       already has diodes one more diode beside each gate over the rule,
       keeping its wires; then it routes the changed nets and runs diode
       rounds. Where the detailed router stops
       on a pin without access point (``DRT-1231``, which it also does on
       that database with no change), the step runs again from the start
       with that pin's net rerouted.
     - r14 and g5s sign-off ``antenna`` and ``electrical``; trials e1
       to e5 and run r15 (``runs/r15_closure.rst``); r16 (release run)
       sign-off ``antenna`` and ``electrical``
     - r16: 0 antenna nets and no slew or capacitance miss at sign-off;
       the last ECO step buffered ``net288`` and added a diode on
       ``net5668``: passed
   * - R30
     - moderate
     - The hand-off timing models were written with the SDC's ``buf_4``
       driving cell on every data input. ``write_timing_model`` counts that
       driver into each input's setup and hold arcs, and the top counts its
       own driver again, so r16's models gave the inputs up to 44 ps too
       much hold margin at ff_n40C_1v95 (123 ps at ss_100C_1v60).
     - ``scripts/views_corner.tcl`` writes each model from a copy of the
       SDC without its ``set_driving_cell`` line (399a127), so every port
       is driven ideally; the session fails if that line is missing or
       another one stands beside it.
     - models of r16's database with and without the driver compared
       input by input, the views of 399a127 on r16's database (v17) read
       back and set against flat timing, bare and as constrained, and the
       check's two bad inputs (``runs/views.rst``)
     - v17: the new models differ from release 1.0's in the input
       constraints alone, the read-back passes 30 checks, and timed bare the
       flat netlist agrees with them within 1 ps at every compared input:
       passed. e8's ``make views`` on the release 1.1 database passed its 30
       checks, and so did the clean release run r22. Release 1.0 (72765f7) itself still writes the old models
   * - R31
     - serious
     - The clock network drew 32.8 mW of r16's 119.2 mW, against the
       specification's 105 mW goal. The tree builder took ``clkbuf_16`` for
       every buffer and built at least two levels below every gate copy,
       however few its flip-flops (5,062 ``clkbuf_16`` for 7,447
       flip-flops), the 250 um gate split made 1,507 copies, 1,296 of them
       behind gates that are off in nearly every cycle, and 402 delay
       buffers balanced the branches.
     - The clock structure of the specification: static gates kept whole
       with two buffer levels below them on a branch of their own, leaf gate
       copies of at most 8 flip-flops that drive them directly, every leaf
       driver sized to its load, the tree builder confined to the
       free-running trees, and no delay buffers for balancing.
     - ``make census`` on r16 and on the tree-stage trials t1 to t18
       (``runs/p1_clock_power.rst``); sign-off ``power`` and the goal
       ``power_mw``
     - passed: 33.8 mW in r16 and 14.7 mW in t18 on placement parasitics;
       at sign-off 13.93 mW of 100.30 mW in e8 and r22, against 32.80 of
       119.18 mW in r16, and the goal met
   * - R32
     - serious
     - Trial t11 put the APB bridge's gates, which belong to ``apb_pclk``,
       on the static branch of ``clk``, because the flow chose the static
       gates by hierarchy. The bridge's registers were then clocked by
       ``clk``, and the trial's timing showed ``apb_psel`` into a gate
       enable timed against ``clk``.
     - Only gates whose clock pin is on the ``clk`` port net join the
       static branch. The specification gives each gate family its clock
       and branch in a table.
     - trials t12 to t18 (the bridge's gates on ``apb_pclk``); sign-off
       ``crossings`` and ``slack``
     - passed: fixed from t12 on; sign-off ``crossings`` and ``slack`` pass
       in e8 and r22
   * - R33
     - serious
     - Review of the clock-structure section: the slew bound (0.19 ns at
       ss_100C_1v60 on placement) binds only the loads of leaf drivers. An
       8-flop copy at the bound gains load once routed, and nothing bounds
       the static root nets, the gate outputs or the SRAM clock pins. In t17
       a static root gave 714 ps at ss at its leaf buffers' inputs, and an
       SRAM clock pin 942 ps.
     - Every leaf driver is sized again after the tree stage's repairs,
       which had upsized flip-flops below 177 drivers in t17. SRAM clock
       pins get a buffer of their own beside the pin. ``make census``
       reports the slowest slew at register clock pins, SRAM clock pins and
       clock buffer and gate inputs. The static root nets carry no register
       clock pin and stay under the 1.5 ns design limit; they are listed.
     - ``make census`` on t17 and t18; sign-off ``clocks`` and
       ``electrical`` on the routed layout
     - passed: sign-off ``clocks`` (126.4 ps at worst at tt) and
       ``electrical`` pass in e8 and r22. The upper nets of the ungated branch
       reach 0.931 ns at ss (``clkbuf_2_3_0_clk_regs``), under the 1.5 ns
       design limit, and are listed in the README
   * - R34
     - serious
     - Review: nothing balanced the static flip-flops, two buffers below
       their gates, against the leaf flip-flops, and most flip-flops are
       static, so they would set the mean that the port budgets count from.
       In t8, without the branch, the static flip-flops came 0.95 ns after
       the others at ss and the port registers 0.61 ns from the mean.
     - The static branch from the root net; the tree stage reports both
       means (``make census``).
     - trials t8 to t18 (``runs/p1_clock_power.rst``)
     - passed: port registers within 0.368 ns of the mean at sign-off in
       e8 and r22
   * - R35
     - moderate
     - Review: the gated flip-flops sit one gate delay below the ungated
       ones, and with no delay buffers the tree builder cannot absorb it.
     - The ungated branch's delay chain is shortened to the length that
       brings the port registers nearest the mean, and the port registers
       are placed on the tree after it.
     - trials t15 to t18; sign-off ``clocks`` and ``slack``
     - passed: sign-off ``clocks`` and ``slack`` pass in e8 and r22
   * - R36
     - moderate
     - Review: the reference mean of the port budgets and of the port
       register moves was not defined.
     - The specification defines it as the mean rising edge at every
       ``clk`` register clock pin at the corner in question, as the SDC's
       ``at_mean_arrival`` takes it, and the moves take it again after each
       move.
     - sign-off ``clocks`` and ``sdc``
     - passed: sign-off ``clocks`` and ``sdc`` pass in e8 and r22
   * - R37
     - serious
     - Review: in ``shift`` the hold between the ``clk`` and ``apb_pclk``
       trees rests on their mean arrivals.
     - Unchanged from release 1.0: the APB flip-flops head one chain
       behind a lockup latch, and the tree stage and the ECO repair hold in
       ``shift`` at every corner.
     - sign-off ``slack`` (shift, every corner)
     - passed: shift hold +0.214 ns at ss, +0.102 ns at tt and +0.040 ns
       at ff in e8 and r22
   * - R38
     - minor
     - Review: a late port group behind a static gate could only move one
       buffer up, and the section named no test enable.
     - No port register lies behind a static gate (t8 to t18 list none),
       and the ECO balances port registers again on extracted parasitics.
       The section names ``scan_en`` as the test enable.
     - trials t8 to t18
     - passed on placement parasitics
   * - R39
     - moderate
     - The tree builder balances the ungated branch against the gated ones
       with a chain of delay buffers whatever ``-delay_buffer_derate``
       says: t15 (0, also set by ``cts::set_delay_buffer_derate``) and t16
       (1) inserted the same 12 delay buffers. The option's Tcl reads
       ``info exists info exists keys(-delay_buffer_derate)``, which we did
       not trace further. In t12 the flow's chain search looked for the
       root buffer by the tree builder's instance number and found the
       wrong chain, which left the ungated flip-flops up to 3.6 ns late.
     - The ungated branch's chain is shortened after the tree is built,
       found by its driver and clock rather than by the tree builder's
       instance number, which t12 showed to vary.
     - trials t12, t15, t16, t17
     - passed on placement parasitics: 9 of 10 buffers removed in t17
   * - R40
     - moderate
     - The routing stage left 158 antenna nets to the ECO (r16), whose
       antenna rounds took most of its 2 h 56 min, although the global-route
       repair runs with a 30% margin. On a global route the checker joins a
       gate's wire to its driver's diffusion, which lifts the side-area
       limit from 400 to about 2,800, and the detailed router often reaches
       the driver through a jog on the next layer up, where the limit is
       400 again: 164 of the 209 violations had passed at global route that
       way.
     - Every gate whose wire on one layer is over 280 (70% of 400) at
       global route gets a diode beside it unless one of its net's diodes
       is within 10 um, and the stock repair runs once more
       (``flow/post_global_route.tcl``, a65ad96, taken out again in
       37cbd5b).
     - trial n1 on r16's tree (``runs/n1_grt_antennas.rst``); trial n2 on
       r18's tree
     - withdrawn: n1 left 58 antenna nets after detailed routing against 158,
       with 10 router violations against 1, and n2 on r18's tree 54 against
       128. The clean runs r20a (with the diodes) and r20b (without) then
       went through the ECO on the same tree. r20a entered the ECO with 49
       antenna nets and 156 slew misses, r20b with 131 and 46, and the ECO
       took 23 min of routing and antenna rounds in r20a (after a first try
       that stopped on ``DRT-1231``) against 24 min in r20b. The diodes
       bought no time, so 37cbd5b takes them out again
       (``runs/r20_release.rst``)
   * - R41
     - serious
     - The detailed router of the last ECO step stopped in its first
       iteration on a pin of a net that the step had not touched
       (``DRT-1231`` on ``u_output/pix_out_data[17]$_DFF_PN0_/RESET_B``).
       The ECO's reroute had ended a wire of that net exactly on a worker
       edge that crosses the pin's met1 strap, and the router in a new
       session finds no access point for the pin.
     - The cause lies in the router. The last ECO step keeps its work-round
       of rerouting the named net and running again, and the ECO stage now
       has the same work-round (32af7ed): r18's ECO stopped on the same pin
       in its first detailed route, and its make wrote no final database.
     - trials d1 and d2 on r16's ECO database
       (``runs/d1_access_point.rst``); r18; trial e7, the head's ECO stage
       on r18's routed database
     - passed with the work-round: d1 stops as r16 did, and d2, with that
       one wire end moved, routes through with no violation. e7 stopped
       once and ran through on its second try, and so did r20a's ECO stage
       (``u_ref_unpack/s1_cur[34]$_DFF_PN0_/RESET_B``). The cause in the
       router is not mended here
   * - R42
     - serious
     - The last ECO step stopped with ``EST-0104`` (inconsistent parasitics
       state) at its first ``insert_buffer`` in r20a and r20b, the first
       runs in which it found port registers early after the ECO (2 groups
       of 3 and 2 registers). Make then wrote no ``5_route.odb``, so neither
       run reached sign-off. The step removed the fillers before it inserted
       the delay cells. The ECO stage makes the same calls in the same order
       without the error, and the estimator's source is not on this machine,
       so the cause inside the tool was not read further.
     - The last ECO step inserts the delay cells ahead of ``remove_fillers``
       (ba01896).
     - trials dbg1 to dbg3 on r20b's ECO database; e8, the last ECO step of
       ba01896 on that database through the final stage and sign-off; r21
       and r22, clean runs (``runs/r20_release.rst``)
     - passed: dbg1 and dbg2 stopped as r20a and r20b did, and dbg3 took
       both delay cells. e8, r21 and r22 ran the step to its end, and r22's
       sign-off passed
   * - R43
     - minor
     - The comparison of the hand-off timing models with flat timing read
       each output's clock-to-output table at the SDC's 0.020 pF, and found
       the flat outputs 6 to 23 ps later than the models on r16's views
       (v17), with no cause. An integrator's timer loads the model's output
       pin with the pin's own capacitance as well, so the comparison did
       not show what a top would see, and a fast model with the slow
       corner's delays would have been judged only by its table.
     - ``scripts/views_model_timing.tcl`` times each corner's model as a cell
       in OpenSTA with propagated clocks, and ``scripts/views_compare.py``
       sets its figures beside flat timing; ``scripts/views_compare.tcl``
       takes the corner.
     - v22, on r22's views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
       and on v17's at ss_100C_1v60 (``runs/v22_release_reads.rst``)
     - passed: timed bare, flat timing and each model agree within 1 ps on
       all 30 figures at every corner, and the ff model gives
       ``pix_out_data[0]`` 1.788 ns against 5.114 at ss
   * - R44
     - serious
     - r25's sign-off failed ``electrical`` on one SRAM output:
       ``u_mask/g_bank[1].u_sram/u_macro/dout0[3]`` carried 38.35 fF at
       ss_100C_1v60 against the macro's 27.56 fF. The router gave its net
       290 um of wire to a load 93 um away. The resizer estimates such a net
       from its Steiner tree, so no repair saw the miss, and the last ECO
       step buffered only nets with diodes and skipped a violator whose name
       carries escapes.
     - The last ECO step puts a ``buf_4`` on a macro output pin over its
       limit, the buffer takes the pin's loads, and the step looks each net
       up by its database name and stops on one it cannot find (3c0249a).
     - r25e, the last ECO step of 3c0249a on r25's ECO database through the
       final stage and sign-off (``runs/r25_release.rst``)
     - passed: the pin carries under 5 fF, and r25e's sign-off passed
       ``electrical`` at every corner in both modes
