# PORT BUFFERS
# The placer pulls each port buffer towards its logic, which left the wire from the pin to the
# buffer over a millimetre long on some west inputs (6.2 ns of slew at the slow corner, run r7).
# Every buffer on a port is moved beside its pin, just inside the core, before repair, so that
# the long wire is driven by the buffer and repair can split it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(2 * $dbu)}]

# Inputs that buffer_ports leaves unbuffered, the clocks apart, get a buffer here. Unread inputs
# get none: in r8 their buffers' nets stayed unrouted and broke the SPEF of the power step.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  if {$name in {clk apb_pclk}} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [regexp {__buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name port_buffer_$name
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "Port buffers moved beside their pins: $moved"

global_connect
