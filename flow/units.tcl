# UNIT REGIONS
# The front end (bridge, register file, unpacker, raster control and detector) fills the core west
# of the SRAM rows, and the blend and output sit in the channel under LINE2 and LINE5, next to the
# east pins. The regions guide global placement only, and legalize.tcl removes them again, because
# the detailed placer would push every later repair and clock buffer out of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [expr {round($::env(TNR_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set west_macro [$core xMax]
set east_column [$core xMin]
set channel_south [$core yMin]
set channel_north [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west_macro [expr {min($west_macro, [$box xMin])}]
  set east_column [expr {max($east_column, [$box xMin])}]
  if {[$box yMin] == [$core yMin]} {
    set channel_south [expr {max($channel_south, [$box yMax])}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin])}]
  }
}

set units [list \
  front_end [list [$core xMin] [$core yMin] [expr {$west_macro - $halo}] [$core yMax]] \
    {u_apb_bridge u_regfile u_ref_unpack u_raster u_motion u_core_reset u_apb_reset} \
  back_end [list $east_column [expr {$channel_south + $halo}] [$core xMax] [expr {$channel_north - $halo}]] \
    {u_blend u_output}]

foreach {name area prefixes} $units {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $block $name]
  $region addGroup $group
  set members 0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /] 0] in $prefixes} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 951 "region $name: no instance of $prefixes"
  }
  puts "Region $name: $members cells"
}
