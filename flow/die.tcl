# AREA
# Runs ahead of initialize_floorplan, which then takes DIE_AREA and CORE_AREA from here.
eliminate_dead_logic

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set line_height 0.0
set row_width 0.0
set macros_by_master {}

# Flops become scan flops after initialize_floorplan, so they are counted at the scan cell's size.
# A flop without a scan twin stops the flow, since it could not join a chain.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set line_height [expr {max($line_height, $height)}]
    dict incr macros_by_master [$master getName]
    continue
  }
  set area [expr {$width * $height}]
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> flop]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
      utl::error FLW 901 "[$inst getName]: $name has no scan twin"
    }
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Each row holds one tap every 28 um (tapcell -distance 14 alternates between rows).
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set site_height [expr {[$site getHeight] / double($dbu)}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set tap_share [expr {$tap_area / (28.0 * $site_height)}]

set utilization [expr {$::env(TNR_UTILIZATION) / 100.0}]
set core_target [expr {($macro_area + $cell_area + $scan_area - $tap_share * $macro_area) / ($utilization - $tap_share)}]
puts [format "Floorplan area: macros %.0f um2, cells %.0f um2, scan twins +%.0f um2, core target %.0f um2" \
  $macro_area $cell_area $scan_area $core_target]

# ROWS
# Rows and sites lie on a grid from the die origin, so the core edges are whole rows and sites.
# Global routing cells are 6.9 um (15 met2 pitches), also from the die origin. An SRAM edge with
# port-0 pins routed when it covered about 0.8 um of its routing cell and overflowed at 2.5 um, so
# the south row's top edge and the north row's bottom edge are set 0.5 to 1.6 um into a cell.
# That leaves a row count every few rows, and the north margin may move by 1 um to come nearest
# the utilization.
set gcell 6.9
set margin $::env(TNR_CORE_MARGIN)

set core_y0 ""
foreach step {0 1 -1 2} {
  set y [expr {$site_height * (round($margin / $site_height) + $step)}]
  set cover [expr {fmod($y + $line_height, $gcell)}]
  if {$cover >= 0.5 && $cover <= 1.6} {
    set core_y0 $y
    break
  }
}
if {$core_y0 eq ""} {
  utl::error FLW 902 "no bottom margin near $margin um puts the south SRAM edge on the routing grid"
}

set core_x0 [expr {$site_width * ceil($margin / $site_width)}]
set best ""
set rows_guess [expr {round(sqrt($core_target / 2.0) / $site_height)}]
for {set rows [expr {$rows_guess - 30}]} {$rows <= $rows_guess + 30} {incr rows} {
  set core_y1 [expr {$core_y0 + $rows * $site_height}]
  set cover [expr {$gcell - fmod($core_y1 - $line_height, $gcell)}]
  if {$cover < 0.5 || $cover > 1.6} continue
  for {set top -1.0} {$top <= 1.0} {set top [expr {$top + 0.25}]} {
    set die_height [expr {0.01 * round(100.0 * ($core_y1 + $margin + $top))}]
    set die_width [expr {2.0 * $die_height}]
    set core_x1 [expr {$site_width * floor(($die_width - $margin) / $site_width)}]
    set error [expr {abs(($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $core_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $die_width $die_height $core_x1 $core_y1]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 903 "no row count puts the north SRAM edge on the routing grid"
}
lassign $best error die_width die_height core_x1 core_y1

# FIT
set macro_count 0
foreach {master count} $macros_by_master {
  set width [expr {[[$db findMaster $master] getWidth] / double($dbu)}]
  set row_width [expr {$row_width + $width * $count / 2.0}]
  incr macro_count $count
}
set row_width [expr {$row_width + $::env(TNR_MACRO_GAP) * ($macro_count / 2 - 1)}]
set front_end [expr {$core_x1 - $core_x0 - $row_width}]
if {$front_end < 300} {
  utl::error FLW 904 [format "front end only %.0f um wide beside the SRAM rows" $front_end]
}

set ::env(DIE_AREA) [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}]
set ::env(CORE_AREA) [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.3f $value}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set expected [expr {($macro_area + $cell_area + $scan_area + $tap_share * ($core_area - $macro_area)) / $core_area}]
puts [format "Floorplan: die %.2f x %.2f um, core %s, front end %.0f um wide, expected utilization %.1f%%" \
  $die_width $die_height $::env(CORE_AREA) $front_end [expr {100.0 * $expected}]]
