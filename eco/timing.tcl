# Reset gate paths of ECO 1

source $::env(KIT)/kit.tcl
set netlist $::env(NETLIST)
set mode_sdc $::env(MODE_SDC)
set ports {in_ready out_valid}

# Read the SS views and the netlist
foreach lib [concat $kit(libs,SS) $kit(macro_libs)] {
  read_liberty $lib
}
read_verilog $netlist
link_design fse_encoder
puts "eco-timing: $netlist with $mode_sdc at SS"

# Trace rst_n with scan_mode low, as in functional use, where rst_n is asynchronous. With scan_mode high the bypass
# brings rst_n to each gate a second time through the synchronizer's output, with the same sense, and the tester
# drives rst_n on its own clock there.
set_case_analysis 0 [get_ports scan_mode]
puts "eco-timing: tracing rst_n with scan_mode low"

# Find every pin that rst_n reaches
set reached {}
foreach pin [get_fanout -from [get_ports rst_n]] {
  dict set reached [get_full_name $pin] 1
}

# Check each port's cells from rst_n for a single entry of rst_n
set failed 0
set through {}
foreach port $ports {
  set cells {}
  foreach pin [get_fanin -to [get_ports $port]] {
    set name [get_full_name $pin]
    if {[dict exists $reached $name] && [get_property $pin direction] eq "output" && [string first / $name] > 0} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  if {![llength $cells]} {
    puts "eco-timing: FAIL $port: no cell between rst_n and the port"
    incr failed
    continue
  }

  # Count the inputs of each cell that rst_n reaches, because a second one could let the port glitch
  set names {}
  set merged 0
  foreach cell $cells {
    set entries 0
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [dict exists $reached [get_full_name $pin]]} {
        incr entries
      }
    }
    lappend names "[get_full_name $cell] ([get_property $cell ref_name])"
    if {$entries != 1} {
      incr merged
    }
  }
  if {$merged} {
    puts "eco-timing: FAIL $port: rst_n enters $merged of the cells [join $names {, }] on more than one input"
    incr failed
    continue
  }
  dict set through $port [join $names {, }]
}
unset_case_analysis [get_ports scan_mode]

# Read the mode's constraints, which source the port budget helpers
source $mode_sdc

# Check the path of each port that passed for the bound
foreach port [dict keys $through] {
  set path [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
  if {![llength $path]} {
    puts "eco-timing: FAIL $port: no timed path from rst_n"
    incr failed
    continue
  }

  # Take the pin to pin delay from the path's first and last points
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set slack [get_property $path slack]
  set summary [format "through %s, %.1f ps pin to pin, slack %.1f ps" [dict get $through $port] $delay $slack]
  if {$slack < 0} {
    puts "eco-timing: FAIL $port: $summary"
    incr failed
  } else {
    puts "eco-timing: PASS $port: $summary"
  }
}

report_checks -from [get_ports rst_n] -to [get_ports $ports] -group_path_count 2 -digits 1

if {$failed} {
  puts "eco-timing: $failed of [llength $ports] ports failed"
  exit 1
}
puts "eco-timing: both ports pass"
