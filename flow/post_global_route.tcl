source flow/legalize.tcl
source flow/grt_repair.tcl

# ANTENNAS
# Long nets into the SRAMs carry the antenna gate area of the run-time LEF copies, and a margin
# of 30% leaves room for the detailed router's detours. The stock step has already repaired
# without a margin.
repair_antennas -iterations 5 -ratio_margin 30

# GATES WITHOUT THEIR DRIVER'S DIFFUSION
# The checker joins every pin of a global-route cell on the guide's own layer, so a gate's met1 to
# met3 wire counts its driver's diffusion, which lifts the side-area limit from 400 to about 2,800.
# The detailed router often reaches the driver through a jog on the next layer up, and the limit is
# 400 again: of the 209 violations that r16's detailed route left on 208 gate pins, 164 had passed
# here on the lifted limit. So every gate whose wire on one layer is over TNR_GRT_BARE_RATIO gets a
# diode beside it, unless one of its net's diodes lies within TNR_GRT_DIODE_REACH um.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/grt_antennas_bare.log
check_antennas -verbose -report_file $report
set bare_pins {}
set f [open $report]
while {[gets $f line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} continue
  if {[regexp {^\s*Partial area ratio:\s+(\S+)} $line -> ratio]} continue
  if {[string match {*(Side area)*} $line] && [string match met* $layer] && $ratio > $::env(TNR_GRT_BARE_RATIO)} {
    dict set bare_pins $pin 1
  }
}
close $f
file delete $report

set diode_master [[ord::get_db] findMaster $::env(TNR_GRT_DIODE)]
set reach [ord::microns_to_dbu $::env(TNR_GRT_DIODE_REACH)]
set diodes 0
global_route -start_incremental
foreach pin [dict keys $bare_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "GRT antennas: the report names $pin, which is no instance pin" }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set near 0
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
    lassign [[$other getInst] getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
      set near 1
      break
    }
  }
  if {$near} continue
  incr diodes
  set diode [odb::dbInst_create $block $diode_master grt_diode_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    [$diode findITerm [$mterm getName]] connect $net
  }
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
puts "GRT antennas: [dict size $bare_pins] gate pins over $::env(TNR_GRT_BARE_RATIO) on one layer, $diodes diodes added"

# Legalizing the diodes moves cells, whose nets the global router takes again, and some of those
# break the rule (73 nets in a first try on r16's tree), so the repair runs once more.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TIMING
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
