foreach name {RESET_REMOVAL_NETLIST RESET_REMOVAL_SPEF RESET_REMOVAL_SDC RESET_REMOVAL_CORNER KIT_DIR PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "RESET-REMOVAL FAIL $name is not set"
  }
}
set corner $::env(RESET_REMOVAL_CORNER)
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
  $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $::env(KIT_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
set spef $::env(RESET_REMOVAL_SPEF)
foreach input [concat $libs [list $::env(RESET_REMOVAL_NETLIST) $spef $::env(RESET_REMOVAL_SDC)]] {
  if {![file exists $input] || [file size $input] == 0} {
    error "RESET-REMOVAL FAIL missing input $input"
  }
}

# DESIGN
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(RESET_REMOVAL_NETLIST)
link_design tnr_top
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(RESET_REMOVAL_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals to pick its port reference pins, after which the timer keeps
# the reduced nets it built then, so the SPEF is read again here, as the sign-off does.
read_spef $spef

set_cmd_units -time ns -capacitance fF

# TERMS
# One line for the worst path of each group: launch and capture clock arrival, data path from the
# launch clock pin (from zero at a port), the library's removal or recovery time as it enters the
# required time, and the rest of that time (uncertainty less pessimism removal, and the period).
proc terms {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    lappend found [list [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] [$end check_role] \
      [expr {[$end slack] * 1e9}] [expr {[$end data_arrival_time] * 1e9}] [expr {[$end data_required_time] * 1e9}] \
      [expr {[$end target_clk_delay] * 1e9}] [expr {[$end margin] * 1e9}]]
  }

  # Arrivals are read once the path ends are done with, because a new search frees them.
  foreach path $found {
    lassign $path start end role slack arrival required capture margin
    if {$role ni {removal recovery hold}} continue
    set launch 0.0
    set start_pin [get_pins -quiet $start]
    if {$start_pin ne ""} {
      set launch [get_property [get_pins [get_full_name [get_cells -of_objects $start_pin]]/CLK] arrival_${side}_rise]
    }
    set library [expr {$side eq "min" ? $margin : -$margin}]
    puts [format "TERMS %s %-9s slack %7.4f launch %7.4f data %7.4f capture %7.4f library %7.4f rest %7.4f  %s -> %s" \
      $::env(RESET_REMOVAL_CORNER) $role $slack $launch [expr {$arrival - $launch}] $capture $library \
      [expr {$required - $capture - $library}] $start $end]
  }
}

# Each synchronizer's second stage and the net that its test-mode mux drives into the reset tree.
set trees {
  u_core_reset/stage2_q$_DFF_PN0_ core_rst_n
  u_apb_reset/stage2_q$_DFF_PN0_ apb_rst_n
}
foreach {flop net} $trees {
  if {[get_cells -quiet $flop] eq "" || [get_nets -quiet $net] eq ""} {
    error "RESET-REMOVAL FAIL $flop or $net not found"
  }
  terms min -from [get_cells $flop] -through [get_nets $net]
  terms max -from [get_cells $flop] -through [get_nets $net]
}
terms max -from [get_ports {rst_n apb_presetn}] -to [get_pins {u_core_reset/*/RESET_B u_apb_reset/*/RESET_B}]

# PATHS
foreach {flop net} $trees {
  report_checks -path_delay min_max -from [get_cells $flop] -through [get_nets $net] -group_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4
}
