# MODEL TIMED AS A CELL
# Times one Liberty model of the hand-off views in OpenSTA as an integrating level would: a
# wrapper netlist with one instance of tnr_top, propagated clocks ideal up to the model's clock
# pins, every
# input driven ideally with no input delay, and the hand-off SDC's 0.020 pF on each output.
# The lines it prints set the model's own figures beside the flat ones of views_compare.tcl
# (scripts/views_compare.py). A record, not a check.
#   VIEWS_DIR      the hand-off views
#   VIEWS_CORNER   ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95
foreach name {VIEWS_DIR VIEWS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "MODEL-TIMING FAIL $name is not set"
  }
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set model $views/tnr_top_$corner.lib
foreach input [list $model $views/tnr_top.v] {
  if {![file exists $input] || [file size $input] == 0} {
    error "MODEL-TIMING FAIL missing input $input"
  }
}

# WRAPPER
# The ports and their widths come from the hand-off netlist's module header.
# Only the lines up to the first wire or cell are read.
set channel [open $views/tnr_top.v]
set header ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|sky130_|endmodule)} $line]} break
  append header $line \n
}
close $channel
if {![regexp {module tnr_top\s*\(([^;]*)\);(.*)$} $header -> names declarations]} {
  error "MODEL-TIMING FAIL no module header of tnr_top in $views/tnr_top.v"
}
set ports {}
foreach name [split $names ,] {
  set name [string trim $name]
  if {$name ne ""} { lappend ports $name }
}
set body ""
set found 0
foreach line [split $declarations \n] {
  if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> dir range name]} {
    append body "  $dir $range $name;\n"
    incr found
  }
}
if {$found != [llength $ports] || $found == 0} {
  error "MODEL-TIMING FAIL read $found port declarations for [llength $ports] ports of tnr_top"
}
set connections {}
foreach name $ports {
  lappend connections ".$name\($name\)"
}
set wrapper [file tempfile wrapper_path .v]
puts $wrapper "module tnr_wrap ([join $ports {, }]);"
puts -nonewline $wrapper $body
puts $wrapper "  tnr_top u_tnr ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $model
read_verilog $wrapper_path
file delete $wrapper_path
link_design tnr_wrap

# CONSTRAINTS
# The periods of the hand-off SDC; the test ports held as in func mode.
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
# Propagated, as at a top after its tree: OpenSTA then counts the model's clock-tree-path arcs
# as the latency to its registers. With ideal clocks it takes that latency out of the
# clock-to-output arcs (1.039 ns for pix_out_data[0] at ss_100C_1v60, against 5.114 in the
# table at the same load).
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 0.020 [all_outputs]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {scan_en test_mode} || [string match scan_in* $name]} continue
  set_input_delay 0 -clock [expr {[string match apb_* $name] ? "apb_pclk" : "clk"}] $port
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match scan_out* $name]} continue
  set_output_delay 0 -clock [expr {[string match apb_* $name] ? "apb_pclk" : "clk"}] $port
}

# FIGURES
# Inputs: the setup requirement is the period less the slack, and the hold requirement the
# negated hold slack. Outputs: the arrival at the port is the clock-to-output arc at the load
# that OpenSTA gives the model's pin.
foreach name {pix_in_valid pix_in_data[0] pix_in_data[39] ref_tvalid ref_tdata[0] wb_tready apb_psel apb_pwdata[0] ref_tready pix_out_valid pix_out_data[0] wb_tvalid wb_tdata[0] apb_pready apb_prdata[0]} {
  set port [get_ports $name]
  set dir [get_property $port direction]
  set period [expr {[string match apb_* $name] ? 20.0 : 13.333}]
  foreach delay {max min} {
    if {$dir eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $ends] == 0} {
      error "MODEL-TIMING FAIL no $delay path at $name in $model"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {$dir eq "input" && $delay eq "max"} {
      set figure [expr {$period - $slack}]
    } elseif {$dir eq "input"} {
      set figure [expr {-$slack}]
    } else {
      set figure [get_property [lindex [get_property $end points] end] arrival]
    }
    puts "MODEL $name $dir $delay [format %.3f $figure]"
  }
}
# The load that OpenSTA gives one output pin of the model.
report_checks -to [get_ports {pix_out_data[0]}] -path_delay max -fields {cap slew} -digits 4
report_net -digits 4 {pix_out_data[0]}
puts "MODEL-TIMING DONE $corner"
