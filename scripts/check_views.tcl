set failures 0

proc report {ok check detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "VIEWS-CHECK [expr {$ok ? "ok" : "FAIL"}] $check: $detail"
  flush stdout
}

proc sample {names {count 8}} {
  set names [lsort -dictionary $names]
  set text [join [lrange $names 0 [expr {$count - 1}]] " "]
  if {[llength $names] > $count} {
    append text " and [expr {[llength $names] - $count}] more"
  }
  return $text
}

# Runs a command with its report captured, so that a warning of the reader counts as a miss.
proc quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: $message\n"
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# LOAD
foreach name {VIEWS_CHECK_DIR VIEWS_CHECK_CORNER VIEWS_CHECK_MODE VIEWS_CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "VIEWS-CHECK FAIL $name is not set"
  }
}
set views $::env(VIEWS_CHECK_DIR)
set corner $::env(VIEWS_CHECK_CORNER)
set mode $::env(VIEWS_CHECK_MODE)
foreach lib $::env(VIEWS_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $views/tnr_top.v
link_design tnr_top
set ports [lmap port [get_ports *] {get_full_name $port}]

# CONSTRAINTS
set sdc $views/tnr_top_$mode.sdc
set messages [quietly {read_sdc $sdc}]
report [expr {[llength $messages] == 0}] "sdc $mode" \
  "[file tail $sdc] read on the netlist at $corner with [llength $messages] warnings or errors[expr {[llength $messages] ? ", first: [lindex $messages 0]" : ""}]"
if {$mode ne "func"} {
  puts "VIEWS-CHECK DONE $mode constraints, $failures failed"
  exit [expr {$failures > 0}]
}

# The functional model is written without the arcs that the SDC switches off: ports held by
# case analysis have none, and ports with a false hold path have no hold arc.
set channel [open $sdc]
regsub -all {\\\n\s*} [read $channel] " " constraints
close $channel
set held {}
set no_hold {}
foreach line [split $constraints \n] {
  if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports \{?([^\]\}]+)\}?\]} $line -> port]} {
    lappend held $port
  }
  if {[regexp {^set_false_path\s.*-hold\s.*-from } $line] && ![regexp { -to } $line]} {
    foreach {-> port} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $line] {
      lappend no_hold $port
    }
  }
}
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Unread inputs and outputs driven by tie cells need no arc either. An input whose only loads
# are antenna diodes, or buffers that nothing reads, is unread.
proc reads_logic {pins} {
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {__diode_} $master]} continue
    if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set net [get_nets -quiet -of_objects $output]
      if {$net eq "" || ![reads_logic [get_pins -quiet -of_objects $net]]} continue
    }
    return 1
  }
  return 0
}
set unread {}
set tied {}
foreach name $ports {
  set net [get_nets -quiet $name]
  set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
  set direction [get_property [get_ports $name] direction]
  if {$direction eq "input" && ![reads_logic $pins]} {
    lappend unread $name
  }
  if {$direction eq "output"} {
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [regexp {__conb_} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend tied $name
      }
    }
  }
}

# TIMING MODEL
set model $views/tnr_top_$corner.lib
set messages [quietly {read_liberty $model}]
set cell [get_lib_cells -quiet tnr_top_$corner/tnr_top]
report [expr {[llength $messages] == 0 && $cell ne ""}] "liberty $corner read" \
  "[file tail $model] gives [expr {$cell eq "" ? "no cell tnr_top" : "cell tnr_top"}], [llength $messages] warnings or errors[expr {[llength $messages] ? ", first: [lindex $messages 0]" : ""}]"
if {$cell eq ""} {
  puts "VIEWS-CHECK DONE $corner, $failures failed"
  exit 1
}

# Pins
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![sta::LibertyPort_is_bus $pin]} {
    dict set pins [get_name $pin] $pin
  }
}
set missing {}
set turned {}
foreach name $ports {
  if {![dict exists $pins $name]} {
    lappend missing $name
  } elseif {[get_property [dict get $pins $name] direction] ne [get_property [get_ports $name] direction]} {
    lappend turned $name
  }
}
set extra [lmap name [dict keys $pins] {expr {$name in $ports ? [continue] : $name}}]
set supplies {VDD VSS}
set unknown [lmap name $extra {expr {$name in $supplies ? [continue] : $name}}]
report [expr {[llength $missing] + [llength $turned] + [llength $unknown] == 0}] "liberty $corner pins" \
  "[llength $ports] ports, [llength $missing] without a pin[expr {[llength $missing] ? " ([sample $missing])" : ""}],\
 [llength $turned] of another direction[expr {[llength $turned] ? " ([sample $turned])" : ""}],\
 extra pins [expr {[llength $extra] ? [sample $extra] : "none"}]"

# Arcs
set arcs {}
foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
  set from [sta::TimingArcSet_from $arc_set]
  set from [expr {$from eq "NULL" ? "" : [sta::LibertyPort_name $from]}]
  set to [sta::LibertyPort_name [sta::TimingArcSet_to $arc_set]]
  switch -- [sta::TimingArcSet_role $arc_set] {
    setup - recovery { set kind setup }
    hold - removal { set kind hold }
    "Reg Clk to Q" { set kind output }
    "min clock tree path" - "max clock tree path" { set kind insertion }
    default { set kind other }
  }
  dict lappend arcs $to [list $kind $from]
}
proc has_arc {name kind clocks} {
  global arcs
  if {![dict exists $arcs $name]} {
    return 0
  }
  foreach arc [dict get $arcs $name] {
    lassign $arc arc_kind from
    if {$arc_kind eq $kind && ($kind eq "insertion" || $from in $clocks)} {
      return 1
    }
  }
  return 0
}

set bad {}
foreach name $clock_ports {
  if {![dict exists $pins $name] || ![get_property [dict get $pins $name] is_clock] || ![has_arc $name insertion {}]} {
    lappend bad $name
  }
}
report [expr {[llength $bad] == 0 && [llength $clock_ports] > 0}] "liberty $corner clocks" \
  "clock ports [sample $clock_ports], [llength $bad] without a clock pin and its insertion delay[expr {[llength $bad] ? " ([sample $bad])" : ""}]"

set both {}
set setup_only {}
set launched {}
set exempt {}
set bad {}
foreach name $ports {
  if {$name in $clock_ports || ![dict exists $pins $name]} continue
  if {$name in $held || $name in $unread || $name in $tied} {
    if {![has_arc $name setup $clock_ports] && ![has_arc $name hold $clock_ports] && ![has_arc $name output $clock_ports]} {
      lappend exempt $name
      continue
    }
  }
  if {[get_property [get_ports $name] direction] eq "output"} {
    if {[has_arc $name output $clock_ports]} {
      lappend launched $name
    } else {
      lappend bad $name
    }
  } elseif {![has_arc $name setup $clock_ports]} {
    lappend bad $name
  } elseif {[has_arc $name hold $clock_ports]} {
    lappend both $name
  } elseif {$name in $no_hold} {
    lappend setup_only $name
  } else {
    lappend bad $name
  }
}
set reasons {}
foreach {label group} [list "held by case analysis" $held "unread" $unread "tied" $tied] {
  set names [lmap name $exempt {expr {$name in $group ? $name : [continue]}}]
  if {[llength $names]} {
    lappend reasons "[llength $names] $label ([sample $names 4])"
  }
}
report [expr {[llength $bad] == 0}] "liberty $corner arcs" \
  "[llength $both] inputs with setup and hold, [llength $setup_only] with setup alone under a false hold path\
 ([sample $setup_only 4]), [llength $launched] outputs with clock-to-output,\
 without arcs: [expr {[llength $reasons] ? [join $reasons ", "] : "none"}][expr {[llength $bad] ? ", [llength $bad] missing an arc ([sample $bad])" : ""}]"

# PARASITICS
set spef $views/tnr_top_$corner.spef
set messages [quietly {read_spef $spef}]
report [expr {[llength $messages] == 0}] "spef $corner read" \
  "[file tail $spef] read onto the netlist with [llength $messages] warnings or errors[expr {[llength $messages] ? ", first: [lindex $messages 0]" : ""}]"

set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
    -> count listed partial partial_listed]} {
  report 0 "spef $corner annotation" "unreadable report_parasitic_annotation output"
  puts "VIEWS-CHECK DONE $corner, $failures failed"
  exit 1
}

# A driver without a load has no wire to extract, so only those may stay unannotated.
set allowed {}
set missing {}
foreach name [split [string trim $listed] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set kind [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {__conb_} $kind]} {
      set kind "tie-cell outputs"
    } elseif {[regexp {sky130_sram} $kind]} {
      set kind "SRAM outputs"
    } elseif {[string match clkload* [get_full_name [get_cells -of_objects $pin]]]} {
      set kind "clock-tree dummy loads"
    } else {
      set kind "other cell outputs"
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    set kind "input ports"
  } else {
    lappend missing $name
    continue
  }
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    dict incr allowed $kind
  } else {
    lappend missing $name
  }
}
set listed_count [expr {[tcl::mathop::+ 0 {*}[dict values $allowed]] + [llength $missing]}]
set partial_names [lsearch -all -inline -regexp [split $partial_listed \n] {^ \S}]
set kinds [join [lmap {kind number} $allowed {string cat "$number $kind"}] ", "]
report [expr {$listed_count == $count && [llength $missing] == 0 && $partial == 0}] "spef $corner annotation" \
  "$count unannotated drivers, allowed without a load: [expr {$kinds eq "" ? "none" : $kinds}];\
 [llength $missing] with a load[expr {[llength $missing] ? " ([sample $missing])" : ""}];\
 $partial partially annotated[expr {$partial ? " ([sample [lmap name $partial_names {string trim $name}]])" : ""}]"

puts "VIEWS-CHECK DONE $corner, $failures failed"
exit [expr {$failures > 0}]
