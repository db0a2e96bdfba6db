# LOAD
foreach name {TNR_CENSUS_DB TNR_CENSUS_CORNER TNR_CENSUS_LIBS TNR_CENSUS_DUTY TNR_SDC TNR_CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "CLOCK-CENSUS FAIL $name is not set"
  }
}
set spef [expr {[info exists ::env(TNR_CENSUS_SPEF)] ? $::env(TNR_CENSUS_SPEF) : ""}]
set corner $::env(TNR_CENSUS_CORNER)
set out $::env(TNR_CENSUS_OUT)
foreach input [concat $::env(TNR_CENSUS_DB) $spef $::env(TNR_CENSUS_DUTY) $::env(TNR_SDC) $::env(TNR_CENSUS_LIBS)] {
  if {![file exists $input] || [file size $input] == 0} {
    error "CLOCK-CENSUS FAIL missing or empty input $input"
  }
}
foreach lib $::env(TNR_CENSUS_LIBS) {
  read_liberty $lib
}
read_db $::env(TNR_CENSUS_DB)
set block [ord::get_db_block]

# PARASITICS
# Extracted parasitics where the database is routed, else the placement estimate of the platform's
# layer values, as the flow's own stages time it.
if {$spef ne ""} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
source $::env(TNR_SDC)

# GATE DUTY
# Share of the workload's clk cycles that each clock gate passes (scripts/gate_duty.sh). Every
# copy of a gate shares its enable, so it takes the duty of the gate it was copied from.
set duty {}
set file [open $::env(TNR_CENSUS_DUTY)]
while {[gets $file line] >= 0} {
  if {![regexp {^GATE (\S+) (\d+) (\d+)$} $line -> gate passed cycles]} {
    error "CLOCK-CENSUS FAIL unparsed duty line: $line"
  }
  dict set duty $gate [expr {double($passed) / $cycles}]
}
close $file

# A copy keeps the name of its gate with a number added, or, where the tree stage copied a gate
# for a port register, the enable of its gate.
proc gate_key {name} {
  regsub {_\d+$} [string map {\\ {} / .} $name] {} key
  return $key
}
set share_of {}
set by_enable {}
set unmatched {}
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} continue
  set key [gate_key [$inst getName]]
  set enable [[$inst findITerm GATE] getNet]
  if {[dict exists $duty $key]} {
    dict set share_of [$inst getName] [dict get $duty $key]
    if {$enable ne "NULL"} { dict set by_enable [$enable getName] [dict get $duty $key] }
  } else {
    lappend unmatched $inst
  }
}
set missing {}
foreach inst $unmatched {
  set enable [[$inst findITerm GATE] getNet]
  if {$enable ne "NULL" && [dict exists $by_enable [$enable getName]]} {
    dict set share_of [$inst getName] [dict get $by_enable [$enable getName]]
  } else {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  error "CLOCK-CENSUS FAIL [llength $missing] clock gates have no duty, such as [lindex $missing 0]"
}

# CLOCK NETWORK
# Each clock is followed from its port through buffers, inverters, delay cells and clock gates to
# the clock pins of flops, latches and SRAMs. Every cell on the way gets its tree level, counted
# from the port, and the clock gate above it.
proc master_of {inst} { return [[$inst getMaster] getName] }
proc short {master} { return [string map {sky130_fd_sc_hd__ {}} $master] }
proc is_gate {master} { return [regexp {__s?dlclkp_\d+$} $master] }
proc is_tree_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufinv|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]
}

set level {}
set above {}
set sinks {}
set other_loads {}
foreach port {clk apb_pclk} {
  set bterm [$block findBTerm $port]
  set front [list [list [$bterm getNet] 0 ""]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net depth gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[is_gate $master] && $pin eq "CLK"} {
          dict set level [$inst getName] [expr {$depth + 1}]
          dict set above [$inst getName] $gate
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} { lappend next [list $output [expr {$depth + 1}] [$inst getName]] }
        } elseif {[is_tree_cell $master]} {
          dict set level [$inst getName] [expr {$depth + 1}]
          dict set above [$inst getName] $gate
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [list [$other getNet] [expr {$depth + 1}] $gate]
            }
          }
        } elseif {[$inst isBlock] || [regexp {__(s?df|s?edf|dl)} $master]} {
          dict set sinks "[$inst getName]/$pin" [list $iterm $port $gate]
        } elseif {![regexp {__diode_} $master]} {
          dict lappend other_loads $master "[$inst getName]/$pin"
        }
      }
    }
    set front $next
  }
}

# ACTIVITY
# Nets below a clock gate toggle in the share of cycles that the gate passes. The rest of each
# tree keeps the activity of its clock, and data nets keep the default activity, so the figures
# for data logic are estimates of the method, not of the workload.
set gated_pins 0
dict for {name gate} $above {
  if {$gate eq ""} continue
  set share [dict get $share_of $gate]
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]]
    set_power_activity -pins $pin -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}] -clock [get_clocks clk]
    incr gated_pins
  }
}
dict for {name gate} $level {
  set inst [$block findInst $name]
  if {![is_gate [master_of $inst]]} continue
  set share [dict get $share_of $name]
  set pin [get_pins [string map {\\ {}} $name]/GCLK]
  set_power_activity -pins $pin -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}] -clock [get_clocks clk]
}
dict for {name entry} $sinks {
  lassign $entry iterm port gate
  if {$gate eq ""} continue
  set share [dict get $share_of $gate]
  set pin [get_pins [string map {\\ {}} $name]]
  set_power_activity -pins $pin -activity [expr {2.0 * $share}] -duty [expr {0.5 * $share}] -clock [get_clocks clk]
  incr gated_pins
}

proc getdef {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

# FUNCTION OF EACH CELL
proc function_of {inst} {
  global level above
  set name [$inst getName]
  set master [master_of $inst]
  if {[$inst isBlock]} { return "SRAM macros" }
  if {[dict exists $level $name]} {
    if {[is_gate $master]} { return "clock gates" }
    if {[regexp {^(delaybuf_|apb_pclk_delay|apb_pclk_trim)} $name] || [regexp {dly} $master]} { return "clock delay cells" }
    if {[dict get $above $name] ne ""} { return "clock buffers below gates" }
    return "clock buffers above gates"
  }
  if {[regexp {__(s?df|s?edf|dlx|dlrtp)} $master]} { return "flops and latches" }
  if {[regexp {__diode_} $master]} { return "antenna diodes" }
  if {[regexp {__(tapvpwrvgnd|fill|decap|tap)} $master]} { return "taps and fill" }
  if {[regexp {__(dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_} $master]} { return "hold delay cells" }
  if {[regexp {__(buf|bufinv|clkbuf)_\d+$} $master]} { return "data buffers" }
  return "logic"
}

set scene [sta::cmd_scene]
set groups {}
set sizes {}
set levels {}
set gate_rows {}
foreach inst [$block getInsts] {
  set function [function_of $inst]
  if {$function eq "taps and fill"} continue
  set sta_inst [get_cells [string map {\\ {}} [$inst getName]]]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  dict incr groups "$function count"
  dict set groups "$function mw" [expr {[getdef $groups "$function mw" 0.0] + $total * 1e3}]
  if {[string match "clock buffers*" $function] || $function eq "clock delay cells"} {
    set key "$function [short [master_of $inst]]"
    dict incr sizes "$key count"
    dict set sizes "$key mw" [expr {[getdef $sizes "$key mw" 0.0] + $total * 1e3}]
  }
  if {[dict exists $level [$inst getName]]} {
    set key "[dict get $level [$inst getName]] [expr {[dict get $above [$inst getName]] eq "" ? "above" : "below"}]"
    dict incr levels "$key count"
    dict set levels "$key mw" [expr {[getdef $levels "$key mw" 0.0] + $total * 1e3}]
  }
}

# GATE COPIES
# For each copy: its duty, the flops behind it, the buffers between, the power of the copy with
# those buffers, and the mean clock arrival at its flops.
set gate_sinks {}
dict for {name entry} $sinks {
  lassign $entry iterm port gate
  if {$gate ne ""} { dict lappend gate_sinks $gate [get_pins [string map {\\ {}} $name]] }
}
set gate_buffers {}
dict for {name gate} $above {
  if {$gate ne ""} { dict lappend gate_buffers $gate $name }
}
set arrival_property [expr {[string match ff_* $corner] ? "arrival_min_rise" : "arrival_max_rise"}]
set table [open $out.gates.tsv w]
puts $table "# Generated by scripts/clock_census.tcl from [file tail $::env(TNR_CENSUS_DB)], $parasitics, $corner"
puts $table "gate\tcell\tduty\tflops\tbuffers\tgate_uw\tbuffers_uw\tclk_in_ns\tflops_mean_ns\tflops_spread_ns"
dict for {name depth} $level {
  set inst [$block findInst $name]
  if {![is_gate [master_of $inst]]} continue
  set sta_name [string map {\\ {}} $name]
  set gate_power [expr {[lindex [sta::instance_power [get_cells $sta_name] $scene] 3] * 1e6}]
  set buffer_power 0.0
  set buffers [getdef $gate_buffers $name {}]
  foreach buffer $buffers {
    set buffer_power [expr {$buffer_power + [lindex [sta::instance_power [get_cells [string map {\\ {}} $buffer]] $scene] 3] * 1e6}]
  }
  set arrivals {}
  foreach pin [getdef $gate_sinks $name {}] {
    set arrival [get_property $pin $arrival_property]
    if {$arrival ne "" && abs($arrival) < 1e9} { lappend arrivals $arrival }
  }
  set clk_in [get_property [get_pins $sta_name/CLK] $arrival_property]
  if {[llength $arrivals]} {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  } else {
    set mean ""
    set spread ""
  }
  puts $table [join [list $sta_name [short [master_of $inst]] [format %.4f [dict get $share_of $name]] \
    [llength $arrivals] [llength $buffers] [format %.2f $gate_power] [format %.2f $buffer_power] \
    [format %.3f $clk_in] [expr {$mean eq "" ? "-" : [format %.3f $mean]}] \
    [expr {$spread eq "" ? "-" : [format %.3f $spread]}]] \t]
}
close $table

# CLOCK FIGURES
# Mean and spread of the rising edge at the clk register pins, and the slowest clock-pin slew at
# flops, latches and SRAMs.
set arrivals {}
set worst_slew {register 0.0 SRAM 0.0}
set worst_slew_pin {register "" SRAM ""}
dict for {name entry} $sinks {
  lassign $entry iterm port gate
  set pin [get_pins [string map {\\ {}} $name]]
  set kind [expr {[[$iterm getInst] isBlock] ? "SRAM" : "register"}]
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > [dict get $worst_slew $kind]} {
    dict set worst_slew $kind $slew
    dict set worst_slew_pin $kind $name
  }
  if {$port ne "clk"} continue
  set arrival [get_property $pin $arrival_property]
  if {$arrival ne "" && abs($arrival) < 1e9} {
    lappend arrivals $arrival
    if {![info exists earliest] || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
    if {![info exists latest] || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
  }
}
set clk_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set clk_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

# Port registers as the tree stage finds them (flow/port_registers.tcl), against the mean.
source flow/port_registers.tcl
set port_count 0
set port_error 0.0
set port_worst ""
foreach inst [tnr_port_registers] {
  set name "[$inst getName]/CLK"
  if {![dict exists $sinks $name] || [lindex [dict get $sinks $name] 1] ne "clk"} continue
  set arrival [get_property [get_pins [string map {\\ {}} $name]] $arrival_property]
  if {$arrival eq "" || abs($arrival) > 1e9} continue
  incr port_count
  if {abs($arrival - $clk_mean) > $port_error} {
    set port_error [expr {abs($arrival - $clk_mean)}]
    set port_worst [string map {\\ {}} $name]
  }
}

# SUMMARY
set report [open $out.txt w]
puts $report "# Generated by scripts/clock_census.tcl from [file tail $::env(TNR_CENSUS_DB)], $parasitics, $corner"
puts $report "# Clock nets below a gate at the gate's workload duty ([file tail $::env(TNR_CENSUS_DUTY)], $gated_pins pins)"
puts $report "# and data nets at the default activity"
puts $report [format "%-28s %8s %10s" function cells mW]
set total 0.0
foreach function {"clock buffers above gates" "clock delay cells" "clock gates" "clock buffers below gates"
                  "flops and latches" "SRAM macros" "hold delay cells" "data buffers" "antenna diodes" "logic"} {
  set count [getdef $groups "$function count" 0]
  set power [getdef $groups "$function mw" 0.0]
  set total [expr {$total + $power}]
  puts $report [format "%-28s %8d %10.3f" $function $count $power]
}
puts $report [format "%-28s %8s %10.3f" total "" $total]
puts $report ""
puts $report [format "%-42s %8s %10s" "clock cells by size" cells mW]
foreach key [lsort [lmap k [dict keys $sizes "* count"] {string range $k 0 end-6}]] {
  puts $report [format "%-42s %8d %10.3f" $key [dict get $sizes "$key count"] [dict get $sizes "$key mw"]]
}
puts $report ""
puts $report [format "%-42s %8s %10s" "clock cells by level from the port" cells mW]
foreach key [lsort -dictionary [lmap k [dict keys $levels "* count"] {string range $k 0 end-6}]] {
  puts $report [format "%-42s %8d %10.3f" "level $key gates" [dict get $levels "$key count"] [dict get $levels "$key mw"]]
}
puts $report ""
puts $report [format "clk registers %d, mean arrival %.3f ns, spread %.3f ns" [llength $arrivals] $clk_mean $clk_spread]
puts $report [format "earliest %.3f ns at %s, latest %.3f ns at %s" [lindex $earliest 0] \
  [string map {\\ {}} [lindex $earliest 1]] [lindex $latest 0] [string map {\\ {}} [lindex $latest 1]]]
puts $report [format "clk port registers %d, furthest %.3f ns from the mean at %s" $port_count $port_error $port_worst]
dict for {master pins} $other_loads {
  puts $report [format "other clock loads: %d pins of %s, such as %s" [llength $pins] [short $master] [lindex $pins 0]]
}
set tree_slew 0.0
set tree_slew_pin ""
dict for {name depth} $level {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] ni {A CLK}} continue
    set slew [get_property [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $tree_slew} {
      set tree_slew $slew
      set tree_slew_pin "[string map {\\ {}} $name]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report [format "slowest slew at a clock buffer or gate input %.1f ps at %s" [expr {$tree_slew * 1e3}] $tree_slew_pin]
foreach kind {register SRAM} {
  puts $report [format "slowest %s clock-pin slew %.1f ps at %s" $kind [expr {[dict get $worst_slew $kind] * 1e3}] \
    [string map {\\ {}} [dict get $worst_slew_pin $kind]]]
}
close $report
puts "CLOCK-CENSUS PASS $out.txt"
