# Reset paths to the stream ports

source $::env(KIT)/kit.tcl
set corner $::env(CORNER)
set ports {in_ready out_valid}

# Read the corner's views and the netlist
foreach lib [concat $kit(libs,$corner) $kit(macro_libs)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design fse_encoder
source $::env(MODE_SDC)
puts "reset-paths: $::env(NETLIST) with $::env(MODE_SDC) at $corner"

# A synchronous rst_n at the 900 MHz clock leaves the period less the input and output budgets and the uncertainty
set synchronous_budget 0
if {abs([get_property [get_clocks clk] period] - 1111) < 1} {
  set synchronous_budget [expr {1111 - 420 - 480 - 35}]
}

# Report the hold check and the pin to pin delay of each port's path from rst_n
proc check_ports {label} {
  global ports synchronous_budget
  set missing 0
  foreach port $ports {
    set late [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
    set points [get_property $late points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set early [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay min]
    if {[llength $early]} {
      set hold [format "hold slack %.1f ps" [get_property $early slack]]
    } else {
      set hold "no hold check"
      incr missing
    }
    set margin ""
    if {$synchronous_budget} {
      set margin [format ", %.1f ps inside the %d ps left by a synchronous rst_n" [expr {$synchronous_budget - $delay}] \
                    $synchronous_budget]
    }
    puts [format "reset-paths: %s %s: %.1f ps pin to pin%s, %s" $label $port $delay $margin $hold]
  }
  return $missing
}

set missing [check_ports "as constrained"]

# Narrow the hold waiver to the registers, which leaves the port paths their hold check
unset_path_exceptions -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [all_registers -data_pins]
set narrowed [check_ports "waiver on registers only"]

if {$missing} {
  puts "reset-paths: FAIL $missing of [llength $ports] port paths from rst_n have no hold check as constrained"
}
if {$narrowed} {
  puts "reset-paths: FAIL $narrowed port paths still have no hold check with the waiver on registers only"
  exit 1
}
if {$missing} {
  exit 1
}
puts "reset-paths: every port path from rst_n has its hold check"
