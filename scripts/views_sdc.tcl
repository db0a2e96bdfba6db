# LOAD
foreach name {VIEWS_DB VIEWS_MODE VIEWS_LIBS VIEWS_SDC VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "VIEWS FAIL $name is not set"
  }
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# CONSTRAINTS
# The mode's SDC is read with the tree built, so the port budgets are written against the
# tree's mean arrival as plain reference pins, and the copy needs no script of ours.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set sdc $::env(VIEWS_DIR)/tnr_top_$::env(VIEWS_MODE).sdc
file delete -force $sdc
write_sdc -no_timestamp -digits 4 $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  error "VIEWS FAIL no constraints written to $sdc"
}
puts "VIEWS DONE $::env(VIEWS_MODE) constraints"
