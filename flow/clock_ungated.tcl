# UNGATED BRANCH DELAY
# The tree builder balances the flops without a clock gate (the branch that it names clk_regs)
# against the gated branches by a chain of delay buffers ahead of the branch's root buffer: six
# clkbuf_16 in r9. The port registers among those flops then came 0.5 to 0.65 ns after the mean at
# the slow corner on placement parasitics, and copying their leaf drivers higher in the tree
# overloaded the branch's nets (r9n, trial p8). Here the chain is shortened by whichever number of
# buffers, from none to all, brings the port registers nearest the mean clk arrival.
# The tree builder names the branch's root buffer clkbuf_regs_N_, with N varying from run to run, so
# the root is the one of those that has delay buffers ahead of it and clocks clk registers.
set block [ord::get_db_block]
set root ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  if {$input_net eq "NULL"} continue
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} continue
  set output_pin [get_pins [string map {\\ {}} [$inst getName]]/X]
  if {[lsearch -exact [lmap clock [get_property $output_pin clocks] {get_name $clock}] clk] < 0} continue
  set root $inst
}
set chain {}
if {$root ne ""} {
  set input [$root findITerm A]
  set net [$input getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}
# chain holds the delay buffers from the root buffer upwards; feeds(k) is the net that the root
# buffer takes when the k buffers nearest it are left out.
set feeds {}
if {[llength $chain]} {
  set feeds [list [[$root findITerm A] getNet]]
  foreach buffer $chain {
    lappend feeds [[$buffer findITerm A] getNet]
  }
}
proc tnr_ungated_error {} {
  set mean [tnr_mean_arrival clk]
  set error 0.0
  foreach iterm $::tnr_port_pins {
    set arrival [tnr_arrival $iterm]
    if {$arrival ne ""} { set error [expr {max($error, abs($arrival - $mean))}] }
  }
  return $error
}
set best {}
if {[llength $chain]} {
  set root_input [$root findITerm A]
  for {set k 0} {$k < [llength $feeds]} {incr k} {
    $root_input disconnect
    $root_input connect [lindex $feeds $k]
    estimate_parasitics -placement
    set error [tnr_ungated_error]
    puts [format "Ungated branch: %d of %d delay buffers left out, port registers within %.3f ns of the mean" \
      $k [llength $chain] $error]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $k] }
  }
  set k [lindex $best 1]
  $root_input disconnect
  $root_input connect [lindex $feeds $k]
  foreach buffer [lrange $chain 0 [expr {$k - 1}]] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  puts "Ungated branch: $k of [llength $chain] delay buffers removed"
} else {
  puts "Ungated branch: no delay chain found ahead of the root buffer"
}
