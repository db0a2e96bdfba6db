set out [lindex $argv 0]
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

# LIBERTY
# Drop the 0.04 ns max_transition of the address and write-mask buses. No sky130hd driver
# meets it at the slow corner, and repair would stop on it. The SDC sets a limit they reach.
foreach master $masters {
  set lines {}
  set bus ""
  set removed {}
  foreach line [split [slurp $sram/lib/${master}_TT_1p8V_25C.lib] \n] {
    regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> bus
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      if {![string match addr* $bus] && ![string match wmask* $bus]} {
        error "$master: 0.04 ns limit on bus $bus, which is neither address nor mask"
      }
      lappend removed $bus
      continue
    }
    lappend lines $line
  }
  if {[lsort $removed] ne {addr0 addr1 wmask0}} {
    error "$master: expected the limit on addr0, addr1 and wmask0, found it on [list $removed]"
  }
  spill $out/${master}_TT_1p8V_25C.lib [join $lines \n]
  puts "$master: max_transition 0.04 removed from [join $removed {, }]"
}

# LEF
# Give every input pin a gate area. The kit's LEF has none, so antenna repair would not see
# long nets into the macros.
foreach master $masters {
  set lines {}
  set pins 0
  foreach line [split [slurp $sram/lef/$master.lef] \n] {
    if {[regexp {ANTENNA} $line]} {
      error "$master: the kit's LEF already carries antenna data"
    }
    lappend lines $line
    if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
      lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
      incr pins
    }
  }
  if {$pins < 50} {
    error "$master: only $pins input pins found"
  }
  spill $out/$master.lef [join $lines \n]
  puts "$master: ANTENNAGATEAREA added to $pins input pins"
}
