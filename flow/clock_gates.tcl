# CLOCK GATE SPLIT
# Placement spreads the flops of one clock gate over the channel, since each follows its data
# (a median of 825 um of half-perimeter in run r7), and the tree below a gate then ran leaf nets
# over a millimetre with up to 1.5 ns of slew. Each gate's flops are split by location into
# groups of at most TNR_GATE_SPAN um of half-perimeter, every further group gets a copy of the
# gate on the same clock, enable and test enable, and each gate is placed at the centre of its
# flops. The tree builder then builds a short tree below every gate.
source flow/clock_split.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_span [expr {$::env(TNR_GATE_SPAN) * $dbu}]

set gates [lsort [lmap inst [$block getInsts] {
  if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} continue
  $inst getName
}]]

set copies 0
set split 0
foreach name $gates {
  set added [tnr_split_driver [$block findInst $name] {CLK GATE SCE} GCLK $gate_span]
  if {$added > 0} { incr split }
  incr copies $added
}
puts "Clock gates: [llength $gates], split $split, copies added $copies, span $::env(TNR_GATE_SPAN) um"
