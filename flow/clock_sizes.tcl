# LEAF DRIVER SIZES
# Every clock gate copy and every buffer below a whole gate gets the smallest size that keeps the
# clock-pin slew of its loads within its bound at the slow corner: TNR_GATE_SLEW ns for a gate,
# TNR_STATIC_SLEW ns for a buffer below a whole gate, whose net spans more and gains more once
# routed. All start at the
# smallest size, and those over the bound move up one size a round.
set block [ord::get_db_block]
set ladders {
  sdlclkp {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  clkbuf {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
}
set drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__sdlclkp_\d+$} $master]} {
    dict set drivers [$inst getName] [list $inst sdlclkp GCLK $::env(TNR_GATE_SLEW)]
  } elseif {[string match static_clkbuf_* [$inst getName]]} {
    dict set drivers [$inst getName] [list $inst clkbuf X $::env(TNR_STATIC_SLEW)]
  }
}

proc tnr_load_slew {inst output} {
  set slew 0.0
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} { return 0.0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# The first pass starts every driver from the smallest size. A later pass, after repair and
# legalization, only upsizes the drivers that these left over the bound.
set size {}
dict for {name entry} $drivers {
  lassign $entry inst ladder output bound
  set cells [dict get $ladders $ladder]
  if {[info exists ::tnr_leaf_sizes_done]} {
    dict set size $name [lsearch -exact $cells [[$inst getMaster] getName]]
  } else {
    $inst swapMaster [[ord::get_db] findMaster [lindex $cells 0]]
    dict set size $name 0
  }
}
set ::tnr_leaf_sizes_done 1
# A larger leaf loads the net above it, so a driver can fall over the bound again after the
# round that upsized the leaves below it. The rounds go on while any driver below its largest
# size is over.
set largest 2
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set over {}
  set grown 0
  dict for {name entry} $drivers {
    lassign $entry inst ladder output bound
    if {[tnr_load_slew $inst $output] <= $bound} continue
    lappend over $name
    if {[dict get $size $name] < $largest} {
      dict incr size $name
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $ladders $ladder] [dict get $size $name]]]
      incr grown
    }
  }
  puts [format "Leaf sizes: round %d, %d of %d drivers over their bound, %d upsized" $round [llength $over] \
    [dict size $drivers] $grown]
  if {!$grown} break
}
# A driver still over the bound at its largest size has too many loads or too long a net: its
# loads are halved by location, and the new copy takes the largest size too.
set halved 0
foreach name $over {
  lassign [dict get $drivers $name] inst ladder output bound
  if {[dict get $size $name] < $largest} continue
  set loads [llength [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]]
  if {$loads < 2} continue
  set inputs [expr {$ladder eq "sdlclkp" ? {CLK GATE SCE} : {A}}]
  incr halved [tnr_split_driver $inst $inputs $output 1e12 [expr {($loads + 1) / 2}] _half]
}
if {$halved} {
  estimate_parasitics -placement
  set over [lmap name $over {
    lassign [dict get $drivers $name] inst ladder output bound
    if {[tnr_load_slew $inst $output] <= $bound} continue
    set name
  }]
  puts "Leaf sizes: $halved drivers halved, [llength $over] still over"
}

set counts {}
dict for {name index} $size {
  lassign [dict get $drivers $name] inst ladder output bound
  dict incr counts [string map {sky130_fd_sc_hd__ {}} [lindex [dict get $ladders $ladder] $index]]
}
set worst {0.0 ""}
dict for {name entry} $drivers {
  lassign $entry inst ladder output bound
  set slew [tnr_load_slew $inst $output]
  if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
}
puts "Leaf sizes: $counts"
puts [format "Leaf sizes: slowest load slew %.3f ns below %s" {*}$worst]
foreach name $over {
  lassign [dict get $drivers $name] inst ladder output bound
  puts [format "Leaf sizes: %s still at %.3f ns" $name [tnr_load_slew $inst $output]]
}
