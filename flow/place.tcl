# Placement

set start [clock seconds]

source flow/common.tcl
source flow/settings/place.tcl
source flow/settings/margins.tcl
source flow/drop.tcl

load_stage pdn
bar_cells

# Swap in the scan flops
source flow/scan_swap.tcl

# Place globally, timing driven
set_placement_padding -global -left $place(padding) -right $place(padding)
global_placement -timing_driven -density $place(density)

# Stitch the chains by location
source flow/scan_stitch.tcl
global_connect
save_stage place_global
if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "global_place"} {
  exit
}

# Buffer the ports and spread the ties
estimate_parasitics -placement
buffer_ports
repair_tie_fanout [lindex $kit(tie_low) 0]/[lindex $kit(tie_low) 1]
repair_tie_fanout [lindex $kit(tie_high) 0]/[lindex $kit(tie_high) 1]

# Repair slew, capacitance and fanout
repair_design
detailed_placement

# Repair setup with SLVT freed, then bar it again
estimate_parasitics -placement
unset_dont_use $kit(slvt_cells)
repair_timing -setup -setup_margin $margins(place)
set_dont_use $kit(slvt_cells)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_slvt_share place
save_stage place

# Report timing, setup at SS and hold at both corners
estimate_parasitics -placement
set reports $out/reports
report_design_area
set timing_report $reports/place_timing.txt
tee -file $timing_report {report_worst_slack -max -digits 1}
tee -append -file $timing_report {report_tns -max -digits 1}
tee -append -file $timing_report {report_checks -path_delay min -corner SS -format end -digits 1}
tee -append -file $timing_report {report_checks -path_delay min -corner FF -format end -digits 1}
tee -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $timing_report {report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1}

# List the five worst setup paths with their depth
set worst [open $reports/place_worst_paths.txt w]
foreach path [lrange [find_timing_paths -path_delay max -corner SS -group_path_count 5 -sort_by_slack] 0 4] {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [llength [get_cells -quiet -of_objects $pin]]} {
      incr levels
    }
  }
  set line [format "%-70s %-70s %8.1f %3d" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack] $levels]
  puts $line
  puts $worst $line
}
close $worst

# Estimate congestion with a global route that is not kept
set_global_routing_layer_adjustment [join $kit(signal_layers) -] 0.25
tee -file $reports/place_congestion.txt {global_route -allow_congestion -verbose}

# Analyze the drop with the memories at their full power and the workload's logic power spread by area, in a
# session of its own, and show that neither estimate's setup slack moved
set block [ord::get_db_block]
set table [write_drop_power $block $out place $drop(power_logic) SS]
set slacks {}
foreach estimate {placement global_routing} {
  estimate_parasitics -$estimate
  dict set slacks $estimate [sta::worst_slack_cmd max]
}
check_drop place $out $out/place.odb $table
foreach estimate {global_routing placement} {
  estimate_parasitics -$estimate
  set before [dict get $slacks $estimate]
  set after [sta::worst_slack_cmd max]
  puts [format "drop: place setup slack on the %s estimate %.3f ps before the solve and %.3f ps after" \
    [string map {_ " "} $estimate] [expr {$before * 1e12}] [expr {$after * 1e12}]]
  if {$before != $after} {
    error "drop: the solve moved the setup slack"
  }
}

# Save a picture of the cells without the supply nets
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} $reports/place.png

puts [format "place: %d s" [expr {[clock seconds] - $start}]]
