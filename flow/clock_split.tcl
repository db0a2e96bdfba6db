# CLOCK DRIVER SPLIT
# Sinks are grouped by location, and each group past the first gets a copy of its driver.
# A macro's clock pin is taken where the pin lies, not at the centre of the macro.
proc tnr_centre {iterm} {
  if {[[$iterm getInst] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups are halved across the longer side of their bounding box, at the median, until each
# fits the span and holds at most the given number of sinks.
proc tnr_split_sinks {sinks span {most 0}} {
  set xs [lmap sink $sinks { lindex [tnr_centre $sink] 0 }]
  set ys [lmap sink $sinks { lindex [tnr_centre $sink] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ($width + $height <= $span && ($most == 0 || [llength $sinks] <= $most))} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap sink $sinks { list [lindex [tnr_centre $sink] $axis] [$sink getId] $sink }]
  set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tnr_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $most] \
    [tnr_split_sinks [lrange $sorted $half end] $span $most]]
}

proc tnr_place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [tnr_centre $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set master [$inst getMaster]
  set count [llength $sinks]
  $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc tnr_split_driver {driver inputs output span {most 0} {suffix ""}} {
  set block [ord::get_db_block]
  set name [$driver getName]
  set clock_net [[$driver findITerm $output] getNet]
  if {$clock_net eq "NULL"} { return 0 }
  set sinks [lmap iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {![llength $sinks]} { return 0 }
  set groups [tnr_split_sinks $sinks $span $most]
  tnr_place_at_centre $driver [lindex $groups 0]

  set index 1
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$driver getMaster] "${name}${suffix}_$index"]
    foreach pin $inputs {
      [$copy findITerm $pin] connect [[$driver findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$clock_net getName]${suffix}_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm $output] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    tnr_place_at_centre $copy $group
    incr index
  }
  return [expr {[llength $groups] - 1}]
}

