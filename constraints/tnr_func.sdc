# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off, and every flip-flop takes its reset from the synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The cell Liberty's own limit at every corner. It also stands in for the SRAM pins' 0.04 ns,
# which no sky130hd driver reaches.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical Liberty view only, so they carry a 10% derate at every corner.
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# West edge
set_input_delay {*}$core_clock -max 6.0 [get_ports {rst_n pix_in_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rst_n pix_in_*}]
set ref_inputs [get_ports {ref_tdata* ref_tvalid ref_tlast ref_tuser}]
set_input_delay {*}$core_clock -max 7.3 $ref_inputs
set_input_delay {*}$core_clock -min 0.0 $ref_inputs
set_output_delay {*}$core_clock -max 7.3 [get_ports ref_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ref_tready]

# East edge
set_output_delay {*}$core_clock -max 5.3 [get_ports pix_out_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_out_*]
set wb_outputs [get_ports {wb_tdata* wb_tvalid wb_tlast wb_tuser}]
set_output_delay {*}$core_clock -max 6.7 $wb_outputs
set_output_delay {*}$core_clock -min 0.0 $wb_outputs
set_input_delay {*}$core_clock -max 6.7 [get_ports wb_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports wb_tready]

# North edge
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# South edge
set_input_delay {*}$core_clock -max 6.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core_clock -max 5.3 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# RESETS
# Both resets assert asynchronously and are released through two-stage synchronizers in their own
# domain, so the ports are bounded by a maximum delay instead of a clock edge, and have no hold check.
set reset_ports [get_ports {rst_n apb_presetn}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# clk and apb_pclk are asynchronous, and every path between them belongs to the four-phase handshake.
# The request and acknowledge pass two-flop synchronizers, and the transfer registers (address, write
# data, read data, error) are held stable while they are high. One core period bounds each path, no
# more than one synchronizer stage in either domain, so the data have settled before the synchronized
# request or acknowledge is used.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
