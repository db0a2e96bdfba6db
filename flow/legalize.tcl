# UNIT REGIONS
# The regions of units.tcl have done their work in global placement. They are removed so that the
# detailed placer legalizes repair buffers where they stand.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# TIE CELLS
# A tie cell that abuts o21ai_0 or and3_1 breaks npc.2, so one site is kept free beside it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
