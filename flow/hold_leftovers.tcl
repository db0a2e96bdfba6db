# HOLD LEFTOVERS
# repair_timing -hold can leave a few endpoints unrepaired (RSZ-0064): in the r10 ECO trial func
# hold stood at -0.012 ns on one scan input (SCD) after 120 iterations whose buffers it took back.
# Each register data pin that still misses hold after the repair gets one delay cell in front of
# it, as the only load of a new net, where its setup slack allows the cell's delay (about 0.6 ns at
# the slow corner). A pin whose setup slack is under 1.5 ns, or that is not a register pin, is
# listed and left. In the shift mode the setup slack of the session is not the func one, so the
# leftovers there are listed only (insert 0).
proc tnr_hold_leftovers {label {insert 1}} {
  set cell sky130_fd_sc_hd__dlygate4sd3_1
  set guard 1.5
  # The path ends are read before any change: an insertion invalidates them.
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [$path_end pin]]
    if {![dict exists $misses $name]} { dict set misses $name [$path_end slack] }
  }
  set fixed 0
  set left {}
  dict for {name slack} $misses {
    set pin [get_pins $name]
    set master [get_property [get_cells [get_full_name [$pin instance]]] ref_name]
    set setup [get_property $pin slack_max]
    if {!$insert || ![regexp {__s?df|__s?edf} $master] || $setup eq "" || $setup < $guard} {
      lappend left [format "%s (%s, hold %.3f, setup %s)" $name $master [sta::time_sta_ui $slack] $setup]
      continue
    }
    incr fixed
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name tnr_hold_leftover_${label}_$fixed -net_name tnr_hold_leftover_net_${label}_$fixed
  }
  puts "$label: $fixed delay cells ahead of hold leftovers, [llength $left] left: [lrange $left 0 9]"
}
