# CLOCKS
# The tester drives both clock ports from one 25 MHz source, so the two clocks share a waveform
# and every path between them is timed as a synchronous path.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift selects the scan inputs of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# In test mode every flip-flop takes the reset ports directly, so the tester holds both resets
# released for the whole shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_presetn]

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

# APB clock
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Core clock
set core_inputs [get_ports {rst_n pix_in_* ref_tdata* ref_tvalid ref_tlast ref_tuser wb_tready scan_en test_mode scan_in*}]
set core_outputs [get_ports {ref_tready pix_out_* wb_tdata* wb_tvalid wb_tlast wb_tuser scan_out*}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
