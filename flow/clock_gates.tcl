# CLOCK GATE SPLIT
# Placement spreads the flops of one clock gate over the channel, since each follows its data
# (a median of 825 um of half-perimeter in run r7). Gates are split by location before the tree
# is built, in the two ways that the specification's clock structure gives, and the tree builder
# then builds the free-running trees only.
source flow/clock_split.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {$::env(TNR_GATE_LEAF_SPAN) * $dbu}]

set gates [lsort [lmap inst [$block getInsts] {
  if {![regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]} continue
  $inst getName
}]]

# Gates whose registers load only on register accesses and frame-start copies keep one gate each.
# Their clock is off in nearly every cycle, so what lies below them costs almost no power, while
# every copy would put one more clock pin on the free-running tree. Each drives a root buffer, the
# root buffer drives leaf buffers split by location like the gates, and these drive the flops.
set whole {}
foreach pattern $::env(TNR_GATE_WHOLE) {
  foreach name $gates {
    if {[string match $pattern [string map {\\ {}} $name]]} { dict set whole $name 1 }
  }
}
proc tnr_insert_below {driver output name} {
  set block [ord::get_db_block]
  set net [[$driver findITerm $output] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  $buffer_net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  return $buffer
}

# Below each whole gate a root buffer (static_root) drives the leaf buffers (static_clkbuf).
set static_span [expr {$::env(TNR_STATIC_SPAN) * $dbu}]
set index 0
foreach name [dict keys $whole] {
  set gate [$block findInst $name]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] < 3} continue
  incr index
  set leaf [tnr_insert_below $gate GCLK "static_clkbuf_$index"]
  tnr_split_driver $leaf {A} X $static_span $::env(TNR_STATIC_FLOPS)
  set leaves [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $leaves] > 1} {
    set root [tnr_insert_below $gate GCLK "static_root_$index"]
    tnr_place_at_centre $root $leaves
    tnr_place_at_centre $gate [list [$root findITerm A]]
  } else {
    tnr_place_at_centre $gate $leaves
  }
}

# Every other gate copy drives its flops directly, so its group is also held to a number of
# flops that the strongest gate drives within the clock slew limit.
set copies 0
set split 0
foreach name $gates {
  if {[dict exists $whole $name]} continue
  set added [tnr_split_driver [$block findInst $name] {CLK GATE SCE} GCLK $leaf_span $::env(TNR_GATE_FLOPS)]
  if {$added > 0} { incr split }
  incr copies $added
}
set static_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] static_clkbuf_*]]
puts "Clock gates: [llength $gates], [dict size $whole] kept whole with $static_buffers buffers, split $split,\
  copies added $copies, span $::env(TNR_GATE_LEAF_SPAN) um, at most $::env(TNR_GATE_FLOPS) flops"

# STATIC BRANCH
# The whole gates of clk hang on a branch of their own (clk_static), so that the two buffer levels
# below them can be made up above them without loading the main tree. After the tree is built,
# the branch is fed from the root buffer (flow/clock_root.tcl).
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] static_branch]
set branch_net [odb::dbNet_create $block clk_static]
$branch_net setSigType CLOCK
[$branch findITerm A] connect [[$block findBTerm clk] getNet]
[$branch findITerm X] connect $branch_net
set clk_net [[$block findBTerm clk] getNet]
foreach name [dict keys $whole] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {[$clock_pin getNet] ne $clk_net} continue
  $clock_pin disconnect
  $clock_pin connect $branch_net
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$branch setLocation [expr {[[$block getCoreArea] xMin] + 20 * $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$branch setPlacementStatus PLACED

# TREES
# The tree builder builds the free-running trees only, with every gate copy, static gate and
# ungated flop as a sink.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets {clk apb_pclk clk_static}]]
