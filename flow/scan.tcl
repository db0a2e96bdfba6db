# SCAN FLOPS
# Chains are stitched after global placement, so only the swap is done here.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# scan_replace takes the two-output twin (sdfrbp, sedfxbp) even where Q_N stays unused. Those are
# replaced by the one-output cell of the same drive, which is smaller.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(sky130_fd_sc_hd__s\w*)bp_(\d+)$} [[$inst getMaster] getName] -> stem drive]} continue
  set twin [$db findMaster ${stem}tp_$drive]
  if {$twin eq "NULL" || [[$inst findITerm Q_N] getNet] ne "NULL"} continue
  set name [$inst getName]
  set single [odb::dbInst_create $block $twin ${name}_single]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$single findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $single rename $name
  incr swapped
}
puts "Scan flops: $swapped two-output cells replaced by one-output cells"
