# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clocks are asynchronous. The reference netlist is not laid out, so its crossings are
# only reported, never closed, and they are cut here to keep the core paths in view.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks apb_pclk]

# PORTS
set_input_delay -clock clk 6.0 [get_ports {pix_in_*}]
set_input_delay -clock clk 7.3 [get_ports {ref_tdata* ref_tvalid ref_tlast ref_tuser}]
set_output_delay -clock clk 7.3 [get_ports ref_tready]
set_output_delay -clock clk 5.3 [get_ports {pix_out_*}]
set_output_delay -clock clk 6.7 [get_ports {wb_tdata* wb_tvalid wb_tlast wb_tuser}]
set_input_delay -clock clk 6.7 [get_ports wb_tready]
set_input_delay -clock apb_pclk 8.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay -clock apb_pclk 8.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
