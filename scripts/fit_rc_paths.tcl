# RC fit to the worst setup paths

source flow/common.tcl
source scripts/worst_endpoints.tcl

set ::clock_tree_built 1
load_stage route
set folder $out/reports/rc_fit_paths
file mkdir $folder
set current [expr {[info exists ::env(RC_CURRENT)] ? $::env(RC_CURRENT) : "flow/settings/rc_fitted.tcl"}]
set layers {M2 M3 M4 M5 M6 M7}
set step 0.2
set endpoint_count 500

# Take the worst setup endpoints on the extracted parasitics, as the fit check does
set worst [worst_setup_endpoints $endpoint_count]
puts "fit_rc_paths: [llength $worst] endpoints from [lindex $worst 0 0] ps"

# Read the per-layer values in use
source $current
set values {}
set handle [open $current]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
    dict set values $layer [list $r $c]
  }
}
close $handle
foreach layer $layers {
  if {![dict exists $values $layer]} {
    error "fit_rc_paths: $current sets no R and C for $layer"
  }
}

# Estimate at one set of values and note each endpoint's slack
proc measure {name} {
  global worst folder
  estimate_parasitics -global_routing -spef_file $folder/$name.spef
  set handle [open $folder/$name.slack w]
  foreach entry $worst {
    puts $handle [format "%s\t%.3f" [get_full_name [lindex $entry 1]] [get_property [lindex $entry 1] slack_max]]
  }
  close $handle
  file delete $folder/${name}_FF.spef
  puts "fit_rc_paths: measured $name"
}

# Write the extracted slacks
set handle [open $folder/extracted.slack w]
foreach entry $worst {
  puts $handle [format "%s\t%.3f" [get_full_name [lindex $entry 1]] [lindex $entry 0]]
}
close $handle

# Measure at the values in use, then with each layer's R and C raised by the step
# The differences give each endpoint's slack sensitivity to every value.
measure base
foreach layer $layers {
  lassign [dict get $values $layer] r c
  foreach quantity {resistance capacitance} raised [list [list [expr {$r * (1 + $step)}] $c] [list $r [expr {$c * (1 + $step)}]]] {
    set_layer_rc -layer $layer -resistance [lindex $raised 0] -capacitance [lindex $raised 1]
    measure ${layer}_$quantity
  }
  set_layer_rc -layer $layer -resistance $r -capacitance $c
}

# Solve for the values, then time the endpoints on them
exec python3 scripts/fit_rc_paths.py --folder $folder --step $step --current $current --extracted $out/route.spef \
  --out $::env(RC_FITTED) >@ stdout 2>@ stderr
source $::env(RC_FITTED)
measure fitted
exec python3 scripts/fit_rc_paths.py --folder $folder --step $step --current $current --extracted $out/route.spef \
  --report fitted >@ stdout 2>@ stderr
