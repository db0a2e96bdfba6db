# LOAD
foreach name {TNR_SRAM_DB TNR_SRAM_CORNER TNR_SRAM_LIBS TNR_SRAM_SDCS TNR_SRAM_BOUND TNR_SRAM_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "SRAM-SLEW FAIL $name is not set"
  }
}
set database $::env(TNR_SRAM_DB)
set corner $::env(TNR_SRAM_CORNER)
set bound $::env(TNR_SRAM_BOUND)
if {![string is double -strict $bound] || $bound <= 0} {
  error "SRAM-SLEW FAIL bound '$bound' is not a time in ns"
}

# Before routing the script can run on the flow's placement estimate, for trials only. A routed
# database is always timed on its extracted SPEF.
set estimate [expr {[info exists ::env(TNR_SRAM_ESTIMATE)] && $::env(TNR_SRAM_ESTIMATE) eq "1"}]
set spef ""
if {!$estimate} {
  if {![info exists ::env(TNR_SRAM_SPEF)] || $::env(TNR_SRAM_SPEF) eq ""} {
    error "SRAM-SLEW FAIL TNR_SRAM_SPEF is not set"
  }
  set spef $::env(TNR_SRAM_SPEF)
}
foreach input [concat $database $spef $::env(TNR_SRAM_SDCS) $::env(TNR_SRAM_LIBS)] {
  if {![file exists $input] || [file size $input] == 0} {
    error "SRAM-SLEW FAIL missing or empty input $input"
  }
}
foreach lib $::env(TNR_SRAM_LIBS) {
  read_liberty $lib
}
read_db $database

# PARASITICS
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate (not the final figures)"
} else {
  read_spef $spef
  set parasitics [file tail $spef]
}

# SRAM INPUT PINS
# Every input of each macro except the supplies, which the timer does not see. The database's own
# count stands beside the timer's, so that a pin left out of the timer fails.
set masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set pins {}
set sram_cells {}
foreach master $masters {
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master"]
  if {[llength $cells] == 0} {
    error "SRAM-SLEW FAIL no instance of $master"
  }
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set expected 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
        incr expected
      }
    }
    set found [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $found] != $expected || $expected == 0} {
      error "SRAM-SLEW FAIL [get_full_name $cell]: the timer has [llength $found] input pins, the database $expected"
    }
    lappend pins {*}$found
    lappend sram_cells [get_full_name $cell]
  }
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
if {[llength $sram_cells] != $macros} {
  error "SRAM-SLEW FAIL [llength $sram_cells] SRAM instances of $macros macros in the database"
}

proc pin_class {pin} {
  set name [get_property $pin lib_pin_name]
  switch -regexp -- $name {
    {^addr0} { return address }
    {^din0} { return data }
    {^wmask0} { return mask }
    {^csb0$} { return select }
    {^web0$} { return write }
    {^clk0$} { return clock }
    {^(addr1|csb1|clk1)} { return port1 }
  }
  error "SRAM-SLEW FAIL [get_full_name $pin]: no class for pin $name"
}

proc pin_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    return [list [get_property [get_cells -of_objects $driver] ref_name] [get_full_name $driver]]
  }
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$driver eq "" && [llength $port] == 1} {
    return [list port [get_full_name $port]]
  }
  return ""
}

# Every net into an SRAM input must carry the SPEF's parasitics. The timer lists the drivers that
# it has none for, and a line of that list that is not understood fails.
set unannotated {}
if {!$estimate} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set listed 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers\.$} $line -> count]} {
      incr listed $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      lappend unannotated $name
    } elseif {[string trim $line] ne ""} {
      error "SRAM-SLEW FAIL unparsed line of report_parasitic_annotation: $line"
    }
  }
  if {$listed != [llength $unannotated]} {
    error "SRAM-SLEW FAIL report_parasitic_annotation counts $listed drivers and lists [llength $unannotated]"
  }
}

# REPORT
# Sessions hold one corner. The modes follow in the order given, each SDC sourced over the one
# before it, because a design cannot be read twice in one session. Slews depend on parasitics,
# drivers, loads, case analysis and propagated clocks only, and each mode's SDC sets every one
# of these again (a session of its own gave the same figures).
# The port-1 pins are tied off. The timer holds them constant and times no arc from them, so the
# slew it shows there, a ramp through the tie net from a cell without arcs, is printed but not
# held to the bound. Each must be constant and driven by a tie cell instead.
set classes {address data mask select write clock port1}
set ::clock_tree_built 1
set worst_overall 0.0
set over_overall 0
set failures 0
utl::teeFileBegin $::env(TNR_SRAM_REPORT)
puts "# Generated by scripts/sram_slew.tcl from [file tail $database], $parasitics, at $corner"
puts "# Slew (slew_max) at every input pin of [llength $sram_cells] SRAM macros, against a bound of $bound ns"
puts "# The SRAM Liberty is characterized up to 0.04 ns of input slew, so SRAM timing above it is extrapolated"
foreach sdc $::env(TNR_SRAM_SDCS) {
  set mode [file rootname [lindex [split [file tail $sdc] _] end]]
  source $sdc

  set worst [dict create]
  set drivers [dict create]
  set counts [dict create]
  set constants [dict create]
  set faults {}
  set over {}
  set mode_worst 0.0
  set mode_pin ""
  set held_pins 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set class [pin_class $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew < 0 || $slew > 1e3} {
      lappend faults "slew not read at $name ($slew)"
      continue
    }
    set driver [pin_driver $pin]
    if {$driver eq ""} {
      lappend faults "no single driver at $name"
      continue
    }
    lassign $driver master driver_name
    if {$driver_name in $unannotated} {
      lappend faults "no parasitics on the net from $driver_name to $name"
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$class eq "port1"} {
      if {$value ni {0 1} || ![regexp {__conb_} $master]} {
        lappend faults "port-1 pin $name not tied ($master, logic value $value)"
      }
    } elseif {$slew == 0} {
      lappend faults "no slew propagated to $name"
    } else {
      incr held_pins
      if {$slew > $bound} {
        lappend over [list $name $slew]
      }
      if {$slew > $mode_worst} {
        set mode_worst $slew
        set mode_pin $name
      }
    }
    if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slew $name]
    }
    dict lappend drivers $class [regsub {^sky130_fd_sc_hd__} $master {}]
    dict incr counts $class
    if {$value in {0 1}} {
      dict incr constants $class
    }
  }

  puts ""
  puts [format "%-5s %-13s %-8s %5s %8s %9s %6s  %-48s %s" \
    mode corner class pins constant "worst ns" bound "worst pin" drivers]
  foreach class $classes {
    if {![dict exists $worst $class]} {
      lappend faults "no $class pin read"
      continue
    }
    lassign [dict get $worst $class] slew name
    set constant [expr {[dict exists $constants $class] ? [dict get $constants $class] : 0}]
    set held $bound
    if {$class eq "port1"} { set held tied }
    puts [format "%-5s %-13s %-8s %5d %8d %9.4f %6s  %-48s %s" $mode $corner $class \
      [dict get $counts $class] $constant $slew $held $name [join [lsort -unique [dict get $drivers $class]] ,]]
  }
  foreach entry $faults {
    puts "SRAM-SLEW FAIL $mode $corner: $entry"
  }
  set over [lsort -real -decreasing -index 1 $over]
  foreach entry [lrange $over 0 9] {
    puts [format "SRAM-SLEW OVER %s %s: %.4f ns at %s" $mode $corner [lindex $entry 1] [lindex $entry 0]]
  }
  if {[llength $over] > 10} {
    puts "SRAM-SLEW OVER $mode $corner: [expr {[llength $over] - 10}] more pins over the bound"
  }
  puts [format "SRAM-SLEW %s %s: worst %.4f ns at %s, %d of %d port-0 pins over %s ns" \
    $mode $corner $mode_worst $mode_pin [llength $over] $held_pins $bound]
  incr failures [llength $faults]
  set worst_overall [expr {max($worst_overall, $mode_worst)}]
  incr over_overall [llength $over]
}
utl::teeFileEnd
if {$failures > 0} {
  error "SRAM-SLEW FAIL $failures pins or classes without a figure at $corner"
}
if {$over_overall > 0} {
  error [format "SRAM-SLEW FAIL %d pins over the bound of %s ns at %s, worst %.4f ns" \
    $over_overall $bound $corner $worst_overall]
}
