# EDGES
# The front end spans the core west of the SRAM rows, and the channel lies between the rows.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set front_end_east [$core xMax]
set channel_south [$core yMin]
set channel_north [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set front_end_east [expr {min($front_end_east, [$box xMin])}]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set channel_south [expr {max($channel_south, [$box yMax])}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin])}]
  }
}
set front_end [format "%.2f-%.2f" [expr {[$core xMin] / $dbu}] [expr {$front_end_east / $dbu}]]
set channel [format "%.2f-%.2f" [expr {$channel_south / $dbu}] [expr {$channel_north / $dbu}]]

# SIDES
set sides [list \
  left * {clk rst_n pix_in_* ref_*} \
  right $channel {pix_out_* wb_*} \
  top $front_end {apb_*} \
  bottom $front_end {scan_en test_mode scan_in* scan_out*}]

set placed {}
foreach {side span patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 931 "no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $side:$span
  lappend placed {*}$names
  puts "Pins on the $side edge ($span um): [llength $names]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 932 "port [$bterm getName] has no edge"
  }
}
