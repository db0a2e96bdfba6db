# LOAD
foreach name {VIEWS_DB VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "VIEWS FAIL $name is not set"
  }
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ABSTRACT
set lef $::env(VIEWS_DIR)/tnr_top.lef
file delete -force $lef
write_abstract_lef -bloat_occupied_layers $lef
if {![file exists $lef] || [file size $lef] == 0} {
  error "VIEWS FAIL no abstract written to $lef"
}

# NETLIST
# Fill, taps, end caps and decaps have no logic function, so the netlist leaves them out. The
# antenna diodes stay, because the SPEF names their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    set type [$master getType]
    if {!$signal || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
set netlist $::env(VIEWS_DIR)/tnr_top.v
file delete -force $netlist
write_verilog -remove_cells $physical $netlist
if {![file exists $netlist] || [file size $netlist] == 0} {
  error "VIEWS FAIL no netlist written to $netlist"
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "VIEWS DONE abstract and netlist, [llength [$block getInsts]] instances, $removed of them physical only"
