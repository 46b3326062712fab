# Gated register timing check

source $::env(KIT)/kit.tcl
set odb $::env(ODB)
set mode_sdc $::env(MODE_SDC)

# Read the corners, the database and the mode's constraints
suppress_message STA 1212
suppress_message STA 1140
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
set ::clock_tree_built 1
read_sdc $mode_sdc
puts "gated timing: $odb with $mode_sdc"

# Collect the registers behind a clock gate, through the clock buffers below it
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [concat $found [gated_registers [$output getNet]]]
      }
    }
  }
  return $found
}

set gates 0
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set registers [concat $registers [gated_registers [[$inst findITerm GCLK] getNet]]]
}
puts "gated timing: $gates clock gates, [llength $registers] registers behind them"
if {$gates == 0 || [llength $registers] == 0} {
  error "gated timing: no gated register found in $odb"
}

# Count the data and scan inputs that have no hold check
set untimed 0
set checked 0
foreach name $registers {
  foreach pin_name {D SI} {
    set pin [get_pins -quiet "$name/$pin_name"]
    if {$pin eq ""} {
      continue
    }
    incr checked
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack > 1e20} {
      if {$untimed < 5} {
        puts "gated timing: no hold check at $name/$pin_name"
      }
      incr untimed
    }
  }
}
puts "gated timing: $checked inputs, $untimed without a hold check"
if {$untimed} {
  error "gated timing: $untimed inputs behind clock gates are not timed in this mode"
}
puts "gated timing: pass"
