# MODEL AGAINST FLAT TIMING
# Flat timing of the hand-off netlist at one corner with its SPEF, at a few ports of each
# interface: VIEWS_COMPARE_CORNER, ss_100C_1v60 unless set. scripts/views_compare.py sets the
# Liberty model of the same corner beside it. A record, not a check.
set corner ss_100C_1v60
if {[info exists ::env(VIEWS_COMPARE_CORNER)] && $::env(VIEWS_COMPARE_CORNER) ne ""} {
  set corner $::env(VIEWS_COMPARE_CORNER)
}
foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_verilog $::env(VIEWS_DIR)/tnr_top.v
link_design tnr_top
read_spef $::env(VIEWS_DIR)/tnr_top_$corner.spef
# VIEWS_COMPARE_BARE=1 times under the conditions that the models are written under: the SDC
# without its driving cells, no derate and no clock uncertainty.
if {[info exists ::env(VIEWS_COMPARE_BARE)] && $::env(VIEWS_COMPARE_BARE) eq "1"} {
  set channel [open $::env(VIEWS_DIR)/tnr_top_func.sdc]
  set constraints [read $channel]
  close $channel
  set drivers [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
  if {$drivers == 0} {
    error "VIEWS-COMPARE FAIL no set_driving_cell in $::env(VIEWS_DIR)/tnr_top_func.sdc"
  }
  set bare_sdc [file tempfile bare_path .sdc]
  puts -nonewline $bare_sdc $constraints
  close $bare_sdc
  read_sdc $bare_path
  file delete $bare_path
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach cell [get_lib_cells -quiet */sky130_sram_*] {
    set_timing_derate -early -cell_delay 1.0 $cell
    set_timing_derate -late -cell_delay 1.0 $cell
  }
  set_clock_uncertainty 0 [all_clocks]
  puts "BARE $drivers driving cells removed, derates 1.0, no clock uncertainty"
} else {
  read_sdc $::env(VIEWS_DIR)/tnr_top_func.sdc
}
report_parasitic_annotation
foreach name {pix_in_valid pix_in_data[0] pix_in_data[39] ref_tvalid ref_tdata[0] wb_tready apb_psel apb_pwdata[0] ref_tready pix_out_valid pix_out_data[0] wb_tvalid wb_tdata[0] apb_pready apb_prdata[0]} {
  set port [get_ports $name]
  set dir [get_property $port direction]
  foreach delay {max min} {
    if {$dir eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $ends] == 0} { puts "FLAT $name $dir $delay none"; continue }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    puts "FLAT $name $dir $delay slack [format %.3f [get_property $end slack]] port_arrival [format %.3f [get_property $first arrival]] end_arrival [format %.3f [get_property $last arrival]] endpoint [get_full_name [get_property $end endpoint]] start [get_full_name [get_property $end startpoint]]"
  }
}
