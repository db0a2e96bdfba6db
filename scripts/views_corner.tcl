# LOAD
foreach name {VIEWS_DB VIEWS_CORNER VIEWS_LIBS VIEWS_RCX_RULES VIEWS_SDC VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "VIEWS FAIL $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# CONSTRAINTS
# The SDC drives every input with buf_4. write_timing_model counts that driver into every arc
# of the model: the clock ports' insertion, and each input's setup and hold (the hold
# requirement of apb_psel at ss_100C_1v60 came out 0.054 ns lower with the driver). The
# integrating level times its own driver into the pin, so with the driver in the model it would
# be counted twice and hide hold misses at the top. The model is therefore written from a copy
# of the SDC without the set_driving_cell line, so that every port is driven ideally.
set channel [open $::env(VIEWS_SDC)]
set constraints [read $channel]
close $channel
set matches [regsub -all -line {^set_driving_cell .*\[all_inputs\]$} $constraints {} constraints]
if {$matches != 1} {
  error "VIEWS FAIL expected one set_driving_cell on \[all_inputs\] in $::env(VIEWS_SDC), found $matches"
}
if {[regexp -line {^\s*set_driving_cell} $constraints]} {
  error "VIEWS FAIL $::env(VIEWS_SDC) has a set_driving_cell on other ports than \[all_inputs\]"
}
file mkdir $::env(VIEWS_DIR)/logs
set model_sdc $::env(VIEWS_DIR)/logs/tnr_top_${corner}_model.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
source $model_sdc

# PARASITICS
# An early model, before routing, takes placement estimates and writes no SPEF.
if {[info exists ::env(VIEWS_PARASITICS)] && $::env(VIEWS_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  set spef $::env(VIEWS_DIR)/tnr_top_${corner}.spef
  file delete -force $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "VIEWS FAIL no parasitics extracted from $::env(VIEWS_DB), so no $spef"
  }
  read_spef $spef

  # Drivers with no load, such as the tree builder's dummy loads, have no wire to extract.
  set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> count listed]} {
    error "VIEWS FAIL unreadable annotation report: $annotation"
  }
  set unloaded 0
  set missing {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    if {$net in {"" NULL}} {
      incr unloaded
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  puts "Unannotated drivers: $count, of them $unloaded without a load"
  if {$unloaded + [llength $missing] != $count} {
    error "VIEWS FAIL read [expr {$unloaded + [llength $missing]}] of $count unannotated drivers"
  }
  if {[llength $missing] > 0} {
    error "VIEWS FAIL [llength $missing] loaded drivers without parasitics in $spef: [lrange $missing 0 9]"
  }
}

# TIMING MODEL
# The model carries the tree's latency from the port, and no source latency.
set_clock_latency -source 0 [all_clocks]
set model $::env(VIEWS_DIR)/tnr_top_${corner}.lib
file delete -force $model
write_timing_model -library_name tnr_top_${corner} -cell_name tnr_top $model
if {![file exists $model] || [file size $model] == 0} {
  error "VIEWS FAIL no timing model written to $model"
}
puts "VIEWS DONE $corner"
