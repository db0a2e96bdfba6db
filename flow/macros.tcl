# BANKS
# Banks are found by master and ordered by the index in their generate block.
proc tnr_banks {master expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {g_bank\W*(\d+)} [$inst getName] -> index]} {
      utl::error FLW 911 "[$inst getName]: no bank index in the name"
    }
    lappend found [list $index $inst]
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != $expected} {
    utl::error FLW 912 "$master: [llength $found] instances, expected $expected"
  }
  return [lmap pair $found { lindex $pair 1 }]
}

set line [tnr_banks sky130_sram_2kbyte_1rw1r_32x512_8 6]
set mask [tnr_banks sky130_sram_1kbyte_1rw1r_32x256_8 2]

# ROWS
# Port 0 has its data pins on the bottom edge and its address pins low on the west edge, so
# the north row stays R0 and the south row is mirrored (MX) to face both towards the channel.
# The banks of the west half are also mirrored about the y axis (MY and R180), so that their
# address pins face east, into the gap or the free area, and not the core edge.
# Each row is split in two. The mask bank and the first line bank are flush with the west core
# edge and the other two line banks with the east one, which leaves the free core area in the
# middle at full height, where the tables and the detector sit and where the APB and scan pins
# come in. The west inputs then enter the channel directly (runs/floorplan.rst).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round($::env(TNR_MACRO_GAP) * $dbu)}]
set west_count $::env(TNR_ROW_WEST_BANKS)
set gcell [expr {round(6.9 * $dbu)}]
set cover_target [expr {round(0.2 * $dbu)}]
set cover_limit [expr {round(0.6 * $dbu)}]
set overhang_limit [expr {round(1.6 * $dbu)}]
set rows [list \
  R0 [list [lindex $mask 0] {*}[lrange $line 0 2]] \
  MX [list [lindex $mask 1] {*}[lrange $line 3 5]]]

proc tnr_place_bank {inst orient x} {
  upvar core core gcell gcell cover_target cover_target cover_limit cover_limit overhang_limit overhang_limit dbu dbu
  set master [$inst getMaster]
  set height [$master getHeight]
  set north [expr {$orient in {R0 MY}}]
  set y [expr {$north ? [$core yMax] - $height : [$core yMin]}]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
  set box [$inst getBBox]

  # The global router takes a routing cell that a bank covers in part as blocked for vertical
  # wires, and the port-0 pins are reached through the cell at the pin edge. An edge 0.88 um
  # into a cell left a few cells overflowing, so a bank whose pin edge covers more than 0.6 um
  # moves outwards, past the core edge, until it covers 0.2 um. Rows still end at the bank.
  set pin_edge [expr {$north ? [$box yMin] : [$box yMax]}]
  set cover [expr {$north ? $gcell - fmod($pin_edge, $gcell) : fmod($pin_edge, $gcell)}]
  set shift [expr {5 * round(($cover - $cover_target) / 5.0)}]
  if {$cover > $cover_limit && $shift <= $overhang_limit} {
    set dy [expr {$north ? $shift : -$shift}]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y + $dy}]
    set box [$inst getBBox]
  }
  $inst setPlacementStatus FIRM
  puts [format "Macro %s %s at %.3f %.3f, top edge %.3f um above a 6.9 um line, bottom edge %.3f" \
    [$inst getName] $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {fmod([$box yMax] / double($dbu), 6.9)}] [expr {fmod([$box yMin] / double($dbu), 6.9)}]]
}

foreach {orient banks} $rows {
  set x [$core xMin]
  set west_orient [dict get {R0 MY MX R180} $orient]
  foreach inst [lrange $banks 0 [expr {$west_count - 1}]] {
    tnr_place_bank $inst $west_orient $x
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
  }
  set x [$core xMax]
  foreach inst [lreverse [lrange $banks $west_count end]] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    tnr_place_bank $inst $orient $x
    set x [expr {$x - $gap}]
  }
}

# KEEP-OUTS
# Soft blockages over the gaps between SRAMs of a row keep the global placer out, so the gaps
# stay free for the macro wiring and the port-0 drivers that repair places there.
foreach {orient banks} $rows {
  foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] - [$west_box xMax] > $gap} continue
    set blockage [odb::dbBlockage_create $block [$west_box xMax] \
      [expr {max([$west_box yMin], [$east_box yMin])}] [$east_box xMin] \
      [expr {min([$west_box yMax], [$east_box yMax])}]]
    $blockage setSoft
  }
}
