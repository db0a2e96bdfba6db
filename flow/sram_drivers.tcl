# SRAM INPUT DRIVERS
# Every port-0 input of a bank gets its own buffer beside the pin. The address and mask pins
# then see a short wire from a strong stage (r7 had 2.56 ns of slew at tt on bank 5), and the
# met4 run into each pin is short, which is where all 18 antenna misses of r7 ended.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(($::env(TNR_MACRO_HALO) + 0.5) * $dbu)}]
set driver_cell sky130_fd_sc_hd__buf_4
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set core [$block getCoreArea]
set inserted 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set sta_pins {}
  foreach sta_pin [get_pins -of_objects [get_cells [$inst getName]]] {
    dict set sta_pins [get_name $sta_pin] $sta_pin
  }
  set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|din0|wmask0|csb0|web0)} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    # Beside the pin: below a north bank's bottom edge, above a south bank's top edge, or
    # beside the west or east edge for the address and control pins there.
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] <= [$box xMin]} {
      set x [expr {[$box xMin] - $halo - [$driver_master getWidth]}]
    } elseif {[$pin_box xMax] >= [$box xMax]} {
      set x [expr {[$box xMax] + $halo}]
    } elseif {$north} {
      set y [expr {[$box yMin] - $halo - [$driver_master getHeight]}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$driver_master getWidth])}]

    set sta_pin [dict get $sta_pins $pin]
    insert_buffer -buffer_cell $driver_cell -load_pins $sta_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sram_driver
    incr inserted
  }
}
puts "SRAM input drivers inserted: $inserted"
