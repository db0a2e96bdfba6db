# LOAD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TNR_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failures {}

# CONSTRAINTS
# The project's SDC is read again here, because the copy that the flow writes keeps only the
# objects that were found.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "SDC: $line"
  }
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^(Warning|Error)|^\[(WARNING|ERROR)} $line]} {
    lappend failures "check_setup: $line"
  }
}

# PLACEMENT
# Standard cells are legalized in this session only, so that check_placement judges the macros
# and the rows as the detailed placer will find them.
if {[catch {detailed_placement} result]} {
  lappend failures "detailed_placement: $result"
} elseif {[catch {check_placement -verbose} result] || ($result ne "" && $result != 0)} {
  lappend failures "check_placement: $result"
}

# SUPPLIES
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open > 10} {
  lappend failures "supply: [expr {$open - 10}] more unconnected supply pins"
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net} result]
  set messages [utl::teeStringEnd]
  if {$status} {
    lappend failures "check_power_grid $net: $result"
  }
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR) PSM-} $line]} {
      lappend failures "check_power_grid $net: $line"
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "CI-FLOW FAIL $failure"
}
if {[llength $failures]} {
  error "ci-flow: [llength $failures] failures on $::env(TNR_CHECK_DB)"
}
puts "CI-FLOW PASS $::env(TNR_CHECK_DB)"
