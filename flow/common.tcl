# Shared set-up

source $::env(KIT)/kit.tcl

set top $::env(TOP)
set out $::env(OUT)
set sdc_file $::env(SDC)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# Quiet the kit's known Liberty warning on output-pin timing groups, and the duplicate-library warning that
# comes from reading the macros' single typical view at both corners
suppress_message STA 1212
suppress_message STA 1140

# Read the Liberty at the two sign-off corners; the first file read sets the units to ps and fF
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
    read_liberty -corner $corner $lib
  }
}

# Read the flow constraints, failing on any warning such as a name that matches nothing
proc read_flow_sdc {} {
  tee -quiet -variable sdc_log [list read_sdc $::sdc_file]
  if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log problem]} {
    error "constraints: $problem"
  }
  puts "constraints: read $::sdc_file"
}

# Load a stage's checkpoint with its constraints and estimates
proc load_stage {name} {
  read_db $::out/$name.odb
  read_flow_sdc
  source flow/settings/rc.tcl
  set_routing_layers -signal [join $::kit(signal_layers) -] -clock [join $::kit(clock_layers) -]
}

# Bar cells from the resizer; SLVT is freed only for setup repair
proc bar_cells {} {
  set_dont_use $::kit(dont_use)
  set_dont_use $::kit(slvt_cells)
}

# Fail the stage when SLVT passes its cap
proc check_slvt_share {stage} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 0.0}]
  puts [format "slvt: %s has %d of %d cells in SLVT (%.1f%%, cap %.0f%%)" $stage $slvt $cells [expr {100 * $share}] [expr {100 * $::kit(slvt_cap)}]]
  if {$share > $::kit(slvt_cap)} {
    error "slvt: $stage is over the SLVT cap"
  }
}

# Write a stage's checkpoint
proc save_stage {name} {
  write_db $::out/$name.odb
  puts "stage: wrote $::out/$name.odb"
}
