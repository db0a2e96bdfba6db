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
# The kit limits address and write-mask slew to 0.04 ns, which no sky130hd driver meets at the
# slow corner, and repair would stop on it. Every port-0 input gets the bound of the
# specification's SRAM input slew instead, so that repair holds the pins to it. The port-1
# inputs are tied off and keep no limit of their own.
set bound [lindex $argv 1]
if {![string is double -strict $bound] || $bound <= 0.04} {
  error "SRAM input slew bound '$bound' is not a number above 0.04 ns"
}
set bounded {addr0 din0 wmask0 csb0 web0}

foreach master $masters {
  set lines {}
  set group ""
  set removed {}
  set limited {}
  foreach line [split [slurp $sram/lib/${master}_TT_1p8V_25C.lib] \n] {
    regexp {^\s*(?:bus|pin)\s*\(\s*(\w+)\s*\)\s*\{} $line -> group
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      if {![string match addr* $group] && ![string match wmask* $group]} {
        error "$master: 0.04 ns limit on $group, which is neither address nor mask"
      }
      lappend removed $group
      continue
    }
    lappend lines $line
    if {[lsearch -exact $bounded $group] >= 0 && [regexp {^(\s*)capacitance\s*:} $line -> indent]} {
      lappend lines "${indent}max_transition : $bound ;"
      lappend limited $group
    }
  }
  if {[lsort $removed] ne {addr0 addr1 wmask0}} {
    error "$master: expected the limit on addr0, addr1 and wmask0, found it on [list $removed]"
  }
  if {[lsort $limited] ne [lsort $bounded]} {
    error "$master: the bound went onto [list $limited], not onto each of $bounded"
  }
  spill $out/${master}_TT_1p8V_25C.lib [join $lines \n]
  puts "$master: max_transition 0.04 removed from [join $removed {, }], $bound set on [join $limited {, }]"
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
