# SINKS ON BRANCH NETS
# The tree builder leaves a few sinks on a net that also drives clock buffers, where they take the
# branch's long wire and its slew (r16's tree: a line-delay read register at 241 ps at the typical
# corner). Each such sink is moved to the net of the nearest buffer that the branch drives.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match static_* [$inst getName]]} continue
    if {[regexp {__clkbuf_\d+$} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend buffers $inst
    } elseif {[$inst isBlock] || [regexp {__(s?df|s?edf|dl|sdlclkp)} $master]} {
      lappend sinks $iterm
    }
  }
  if {![llength $buffers] || ![llength $sinks]} continue
  foreach iterm $sinks {
    lassign [tnr_centre $iterm] x y
    set best ""
    foreach buffer $buffers {
      set box [$buffer getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
    }
    $iterm disconnect
    $iterm connect [[[lindex $best 1] findITerm X] getNet]
    incr moved
  }
}
puts "Clock strays: $moved sinks moved from branch nets to a leaf"

# SRAM CLOCK PINS
# An SRAM's clock pin lies on the macro's edge, far from the leaf buffer that the tree builder
# clusters it with (r16: 235 ps at tt_025C_1v80 on one bank). Each gets a buffer of its own
# beside the pin, on the same leaf net.
set index 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set iterm [$inst findITerm clk0]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] "sram_clkbuf_$index"]
  set buffer_net [odb::dbNet_create $block "sram_clk_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $buffer_net
  [$buffer findITerm X] connect $buffer_net
  lassign [tnr_centre $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Clock strays: $index SRAM clock pins buffered"
estimate_parasitics -placement
detailed_placement
