# LEAF SPLIT
# The flops without a clock gate are few and spread over the channel, and the tree builder hung
# them on leaf buffers whose nets spanned up to 1.2 mm, with up to 0.4 ns of slew at the slow
# corner (trial k1). A leaf buffer whose flops span more than TNR_GATE_SPAN um is split by
# location like the gates, each copy on the same branch net and at the centre of its flops.
source flow/clock_split.tcl
set block [ord::get_db_block]
set gate_span [expr {$::env(TNR_GATE_SPAN) * [$block getDbUnitsPerMicron]}]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]] || [string match static_clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  # A leaf drives flops and the tree builder's dummy loads only, and no further clock buffer or gate.
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set sink [$iterm getInst]
    if {![regexp {clkbuf|clkinv|dlclkp} [[$sink getMaster] getName]]} continue
    foreach output [$sink getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set registers 0
      }
    }
  }
  if {$registers} { lappend leaves [$inst getName] }
}
set copies 0
foreach name $leaves {
  incr copies [tnr_split_driver [$block findInst $name] {A} X $gate_span]
}
puts "Clock leaves: [llength $leaves], copies added $copies"
