# EDGES
# The channel lies between the SRAM rows, and the free area at full height lies between the
# two halves of each row, where the widest space between banks is.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set channel_south [$core yMin]
set channel_north [$core yMax]
set north_banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set channel_south [expr {max($channel_south, [$box yMax])}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin])}]
    lappend north_banks [list [$box xMin] [$box xMax]]
  }
}
set free_west [$core xMin]
set free_east [$core xMin]
set previous_east [$core xMin]
foreach bank [lsort -integer -index 0 $north_banks] {
  lassign $bank west east
  if {$west - $previous_east > $free_east - $free_west} {
    set free_west $previous_east
    set free_east $west
  }
  set previous_east $east
}
set free_area [format "%.2f-%.2f" [expr {$free_west / $dbu + 5}] [expr {$free_east / $dbu - 5}]]
set channel [format "%.2f-%.2f" [expr {$channel_south / $dbu}] [expr {$channel_north / $dbu}]]

# The clock enters at mid-channel, where its trunk to the tree is shortest.
set channel_middle [expr {($channel_south + $channel_north) / 2.0 / $dbu}]
set clock_span [format "%.2f-%.2f" [expr {$channel_middle - 10}] [expr {$channel_middle + 10}]]

# SIDES
set sides [list \
  left $clock_span {clk} \
  left $channel {rst_n pix_in_* ref_*} \
  right $channel {pix_out_* wb_*} \
  top $free_area {apb_*} \
  bottom $free_area {scan_en test_mode scan_in* scan_out*}]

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
