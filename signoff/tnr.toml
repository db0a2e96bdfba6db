include = "signoff/tnr.limits.toml"
design = "design.json"

# In shift the tester drives clk and apb_pclk from one source. In func the SDC does not time them
# together, so they stay unrelated there.
related_clocks = [["clk", "apb_pclk"]]

# A database of another work folder or stage can be judged with -D work=... -D final=...
[vars]
work = "build/tnr"
final = "6_final"

[files]
synth = "$work/results/sky130hd/tnr/base/1_2_yosys.v"
odb = "$work/results/sky130hd/tnr/base/$final.odb"
gds = "$work/results/sky130hd/tnr/base/$final.gds"

# SRAMS
# The LEFs are run-time copies with an antenna gate area on every input pin, because the kit's
# LEFs state none and nets into the macros could break the antenna rule unseen.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and write-mask slew to 0.04 ns, which no sky130hd driver reaches at ss_100C_1v60. Every port-0 input has a buf_4 of its own beside the pin, the flow's run-time Liberty copy holds each port-0 input to the bound of the specification's SRAM input slew instead, and make sram-slew measures that bound on the final layout at every corner and mode"

[[timing.macro_pin]]
name = ["*u_macro/addr1*"]
reason = "the same 0.04 ns address limit on port 1, which is never used. The wrapper ties every port-1 input off, and each has a conb_1 of its own, so the timer holds the pin constant and times no check from it. The slew it shows there is the ramp of a tie net that never switches, so the specification's SRAM input slew holds these pins to being tied, and make sram-slew checks that each one is"

# POWER
# The sustained workload gives the activity. The drop analysis feeds each supply at its block pins,
# the squares where the met5 straps meet the west and east die edges, which is where the chip's
# grid joins the block, so no further sources are listed.
[power]
mode = "func"
workload = "test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tnr_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL carries the scan ports with scan_out tied low, and the flow swaps in scan flip-flops after floorplan and stitches the eight chains after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the APB-domain flip-flops at the head of one scan chain and the core flip-flops behind them, so that the chain meets hold across the two clock trees in shift"

[[allow]]
what = "constant_output"
names = ["wb_tdata[56]", "wb_tdata[57]", "wb_tdata[58]", "wb_tdata[59]", "wb_tdata[60]", "wb_tdata[61]", "wb_tdata[62]", "wb_tdata[63]"]
reason = "bits 63:56 of a write-back beat are 0 by the specification"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "ref_tdata[56]", "ref_tdata[57]", "ref_tdata[58]", "ref_tdata[59]", "ref_tdata[60]", "ref_tdata[61]", "ref_tdata[62]", "ref_tdata[63]"]
reason = "by the specification registers are decoded on apb_paddr[11:2], the bridge starts a transfer on apb_psel whatever apb_penable shows, and bits 63:56 of a reference beat are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in its own domain, and in shift the SDC holds both released"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge*req"]
to = ["*u_req_sync*"]
reason = "the bridge request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile*ack"]
to = ["*u_ack_sync*"]
reason = "the core acknowledge enters the APB domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset*stage2_q"]
to = ["*u_core_rst_sync*"]
reason = "the core reset state enters the APB domain through a two-flop synchronizer, so the bridge can end a transfer while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge*xfer_addr", "u_apb_bridge*xfer_wdata", "u_apb_bridge*xfer_write", "u_regfile*resp_rdata", "u_regfile*resp_error"]
reason = "the transfer registers have no reset and the other domain samples them only after the synchronized request or acknowledge. The bridge loads its registers whenever it starts a transfer, a refused one too, and the core loads its response before it raises the acknowledge. The core reads xfer_addr and xfer_wdata one clk edge after it raises the acknowledge, at the edge where its registered write strobe loads the word, and a core reset can clear the acknowledge before that edge. The registers are then still stable only because the bridge cannot start another transfer within that clk cycle, which holds while apb_pclk is at most twice as fast as clk, the clock limit that the interface note states"
