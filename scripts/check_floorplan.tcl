# TARGETS
set utilization_target 46.0
set utilization_tolerance 1.0
set macro_gap 60.0
set core_margin {18.0 22.0}
set overhang_limit 1.6
set rows {
  north {MY MY R0 R0} {mask 0 line 0 line 1 line 2}
  south {R180 R180 MX MX} {mask 1 line 3 line 4 line 5}
}
set west_banks 2
set free_area_min 600.0
set masters {line sky130_sram_2kbyte_1rw1r_32x512_8 mask sky130_sram_1kbyte_1rw1r_32x256_8}
set sides {
  west {clk rst_n pix_in_* ref_*}
  east {pix_out_* wb_*}
  north {apb_*}
  south {scan_en test_mode scan_in* scan_out*}
}
set signal_layers {met1 met2 met3 met4}
set supply_layers {met1 met4 met5}

# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TNR_PLACED_DB)
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/$::env(TNR_FLOORPLAN_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc verdict {item ok detail} {
  if {$ok} {
    puts "FLOORPLAN PASS $item: $detail"
  } else {
    puts "FLOORPLAN FAIL $item: $detail"
    incr ::failures
  }
}

# UTILIZATION
# Cells, taps and macros over the core, as report_design_area gives it on the floorplan.
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% on %s, target %.0f +- %.0f" $utilization $::env(TNR_FLOORPLAN_DB) $utilization_target $utilization_tolerance]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 2.0) < 0.002 && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "die %.2f x %.2f um, ratio %.4f" [um [$die dx]] [um [$die dy]] $ratio]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set inside 1
foreach margin $margins {
  if {$margin < [lindex $core_margin 0] || $margin > [lindex $core_margin 1]} { set inside 0 }
}
verdict core_margin $inside "west, east, south, north [lmap margin $margins {format %.2f $margin}] um"

# MACROS
set found {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set kind ""
  foreach {name master} $masters {
    if {[[$inst getMaster] getName] eq $master} { set kind $name }
  }
  if {$kind eq "" || ![regexp {g_bank\W*(\d+)} [$inst getName] -> index]} {
    verdict macro/[$inst getName] 0 "not a line or mask bank"
    continue
  }
  dict set found $kind $index $inst
}
verdict macro_count [expr {[dict size [dict get $found line]] == 6 && [dict size [dict get $found mask]] == 2}] \
  "[dict size [dict get $found line]] line banks, [dict size [dict get $found mask]] mask banks"

set boxes {}
foreach {row orients banks} $rows {
  set previous ""
  set position 0
  foreach {kind index} $banks {
    set orient [lindex $orients $position]
    incr position
    set inst [dict get $found $kind $index]
    set box [$inst getBBox]
    set item macro/$kind$index
    lappend boxes $box
    verdict $item/orientation [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], $row row wants $orient"
    verdict $item/status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    verdict $item/grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] \
      [format "lower left %.3f %.3f" [um [$box xMin]] [um [$box yMin]]]
    set overhang [expr {$row eq "north" ? [$box yMax] - [$core yMax] : [$core yMin] - [$box yMin]}]
    set flush [expr {$overhang >= 0 && $overhang <= $overhang_limit * $dbu}]
    verdict $item/flush_$row $flush [format "edge at %.3f, core edge at %.3f" \
      [um [expr {$row eq "north" ? [$box yMax] : [$box yMin]}]] [um [expr {$row eq "north" ? [$core yMax] : [$core yMin]}]]]
    if {$position == 1} {
      verdict $item/west_flush [expr {[$box xMin] == [$core xMin]}] \
        [format "west edge %.3f, core %.3f" [um [$box xMin]] [um [$core xMin]]]
    } elseif {$position == $west_banks + 1} {
      set free [um [expr {[$box xMin] - [$previous xMax]}]]
      verdict $row/free_area [expr {$free >= $free_area_min}] \
        [format "%.3f um between the row halves, at least %.0f" $free $free_area_min]
    } else {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      verdict $item/gap [expr {abs($gap - $macro_gap) < 0.01}] [format "%.3f um to its west neighbour" $gap]
    }
    set previous $box

    # Port 0 must face the channel: data and mask pins on the channel edge, address and
    # control pins there or on the side edge that faces the gap or the free area.
    set channel_edge [expr {$row eq "north" ? [$box yMin] : [$box yMax]}]
    set misplaced {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^(din0|dout0|wmask0|addr0|csb0|web0|clk0)} $pin -> group]} continue
      set pin_box [$iterm getBBox]
      set on_channel [expr {[$pin_box yMin] == $channel_edge || [$pin_box yMax] == $channel_edge}]
      set inner_edge [expr {$position <= $west_banks ? [$box xMax] : [$box xMin]}]
      set on_side [expr {[$pin_box xMin] == $inner_edge || [$pin_box xMax] == $inner_edge}]
      if {!$on_channel && ($group in {din0 dout0 wmask0} || !$on_side)} {
        lappend misplaced $pin
      }
    }
    verdict $item/port0 [expr {![llength $misplaced]}] \
      [expr {[llength $misplaced] ? "away from the channel: [lrange $misplaced 0 4]" : "data pins on the channel edge"}]
  }
  verdict macro/$row/east_flush [expr {[$previous xMax] == [$core xMax]}] \
    [format "east edge %.3f, core %.3f" [um [$previous xMax]] [um [$core xMax]]]
}

# KEEP-OUTS
# Every 60 um gap between banks carries a soft blockage. The free area between the row halves
# carries none.
foreach {row orients banks} $rows {
  set previous ""
  set position 0
  foreach {kind index} $banks {
    incr position
    set box [[dict get $found $kind $index] getBBox]
    if {$previous ne "" && $position != $west_banks + 1} {
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= [$previous xMax] && [$area xMax] >= [$box xMin]
            && [$area yMin] <= max([$previous yMin], [$box yMin]) && [$area yMax] >= min([$previous yMax], [$box yMax])} {
          set covered 1
        }
      }
      verdict keepout/$row/$kind$index $covered "soft blockage over the gap west of it"
    }
    set previous $box
  }
}

# Rows must stop short of every macro by the halo, so that no cell can be legalized into it.
set halo [expr {round($::env(TNR_MACRO_HALO) * $dbu)}]
set intruders {}
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach box $boxes {
    if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo
        && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
      lappend intruders [$row getName]
    }
  }
}
verdict keepout/halo [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "rows within the halo: [lrange $intruders 0 3]" : "no row within $::env(TNR_MACRO_HALO) um of a macro"}]

# PINS
# The APB and scan pins lie over the free area between the row halves, and the west and east
# pins along the channel.
set north_boxes {}
set channel_south [$core yMin]
set channel_north [$core yMax]
foreach box $boxes {
  if {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]} { lappend north_boxes $box }
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set channel_south [expr {max($channel_south, [$box yMax])}]
  } else {
    set channel_north [expr {min($channel_north, [$box yMin])}]
  }
}

set north_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $north_boxes]
set free_west [[lindex $north_boxes [expr {$west_banks - 1}]] xMax]
set free_east [[lindex $north_boxes $west_banks] xMin]

set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} { set side $edge }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    lappend misplaced "$name (no side or [llength $pins] pins)"
    continue
  }
  set pin [lindex $pins 0]
  if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $side {
    west { set ok [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $channel_south && [$box yMax] <= $channel_north}] }
    east { set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $channel_south && [$box yMax] <= $channel_north}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $free_west && [$box xMax] <= $free_east}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $free_west && [$box xMax] <= $free_east}] }
  }
  if {!$ok || $layer ni $signal_layers} {
    lappend misplaced "$name on $layer at [format {%.2f %.2f} [um [$box xMin]] [um [$box yMin]]], wants $side"
  }
  incr counted
}
verdict pins [expr {$counted > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 3]" : "$counted ports on their sides"}]

foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set good 0
  set bad 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5" && ([$box xMin] == [$die xMin] || [$box xMax] == [$die xMax])} {
          incr good
        } else {
          incr bad
        }
      }
    }
  }
  verdict supply_pins/$name [expr {$good > 0 && $bad == 0}] "$good on met5 at the west and east edges, $bad elsewhere"
}

# LAYERS
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) $::env(MIN_CLK_ROUTING_LAYER) \
  $::env(IO_PLACER_H) $::env(IO_PLACER_V)]
set outside {}
foreach layer $settings {
  if {$layer ni $signal_layers} { lappend outside $layer }
}
verdict layers/settings [expr {$::env(MAX_ROUTING_LAYER) eq "met4" && ![llength $outside]}] \
  "routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clock from $::env(MIN_CLK_ROUTING_LAYER), pins $::env(IO_PLACER_H) $::env(IO_PLACER_V)"
set wrong {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL" && [[$box getTechLayer] getName] ni $supply_layers} {
          lappend wrong "[$net getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  } elseif {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    lappend wrong "signal [$net getName] is wired before routing"
  }
}
set wrong [lsort -unique $wrong]
verdict layers/wires [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [lrange $wrong 0 4] : "supply straps on $supply_layers only"}]

# SCAN
# Every flip-flop is a scan flop, and every clock gate has its test enable on scan_en.
set plain {}
set scan 0
set gates 0
set loose {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(e?df|dlclkp)} $name]} {
    lappend plain "[$inst getName] ($name)"
  } elseif {[regexp {^sky130_fd_sc_hd__s(e?df)} $name]} {
    incr scan
  } elseif {[regexp {^sky130_fd_sc_hd__sdlclkp} $name]} {
    incr gates
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__(bufbuf|buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} { lappend loose [$inst getName] }
  }
}
verdict scan/flops [expr {$scan > 0 && ![llength $plain]}] \
  [expr {[llength $plain] ? "[llength $plain] plain: [lrange $plain 0 3]" : "$scan scan flops, none plain"}]
verdict scan/clock_gates [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "[llength $loose] without scan_en: [lrange $loose 0 3]" : "$gates gates on scan_en"}]

# CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SCD pins, with buffers allowed between
# stages. The APB flops head chain 0 and hand over to the core flops through a lockup latch.
# Every stage is traced back from its scan input to the stage that drives it.
proc is_buffer {inst} {
  return [regexp {__(bufbuf|buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]
}

proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set next {}
set stages {}
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(e?df)} $master]} {
    set input SCD
    set kind [clock_port [[$inst findITerm CLK] getNet]]
    if {[source_of [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      lappend problems "[$inst getName] has SCE off scan_en"
    }
  } elseif {[regexp {__dlxtn_} $master]} {
    set input D
    set kind latch
  } else {
    continue
  }
  set name [$inst getName]
  set previous [source_of [[$inst findITerm $input] getNet]]
  if {[dict exists $next $previous]} {
    lappend problems "$previous drives the scan input of two stages"
  }
  dict set next $previous $name
  dict set stages $name $kind
}

set lengths {}
set visited {}
for {set chain 0} {$chain < 8} {incr chain} {
  set stage "scan_in\[$chain\]"
  set sequence {}
  set last ""
  while {[dict exists $next $stage] && ![dict exists $visited [dict get $next $stage]]} {
    set stage [dict get $next $stage]
    dict set visited $stage $chain
    lappend sequence [dict get $stages $stage]
    if {[dict get $stages $stage] ne "latch"} { set last $stage }
  }
  set length [llength [lsearch -all -not -exact $sequence latch]]
  lappend lengths $length
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [source_of [$bterm getNet]] ne $stage} {
    lappend problems "chain $chain does not end at scan_out\[$chain\] after $length flops"
  }
  if {[regexp {stage1_q} $last]} {
    lappend problems "chain $chain ends on the synchronizer stage $last"
  }
  set pattern {}
  foreach kind $sequence {
    if {[lindex $pattern end] ne $kind} { lappend pattern $kind }
  }
  if {$chain == 0 && "apb_pclk" in $sequence && $pattern ne "apb_pclk latch clk"} {
    lappend problems "chain 0 runs $pattern, wants apb_pclk latch clk"
  }
  if {$chain != 0 && $pattern ne "clk"} {
    lappend problems "chain $chain runs $pattern"
  }
}
set unchained [expr {[dict size $stages] - [dict size $visited]}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan/chains [expr {![llength $problems] && $unchained == 0 && $spread <= 1}] \
  [expr {[llength $problems] || $unchained ? "[lrange $problems 0 3], $unchained stages in no chain" : "lengths $lengths"}]

# VERDICT
if {$failures} {
  error "check_floorplan: $failures failures"
}
puts "FLOORPLAN PASS all"
