# Fitted values on the routed wires

source flow/common.tcl
source flow/back_end.tcl
source scripts/worst_endpoints.tcl

set fitted [expr {[info exists ::env(RC_FITTED)] ? $::env(RC_FITTED) : "flow/settings/rc_fitted.tcl"}]
set ::clock_tree_built 1
load_stage route

# Compare each endpoint's slack with the extraction's, and report mean, largest and count over the bar
proc compare_slacks {label worst} {
  set limit 15.0
  set over 0
  set sum 0.0
  set largest 0.0
  foreach entry $worst {
    lassign $entry extracted pin
    set difference [expr {[get_property $pin slack_max] - $extracted}]
    set sum [expr {$sum + $difference}]
    if {abs($difference) > $limit} {
      incr over
    }
    if {abs($difference) > abs($largest)} {
      set largest $difference
    }
  }
  set line [format "rc routed: %s less extracted: mean %+.1f ps, largest %+.1f ps, %d of %d over %.0f ps" $label \
    [expr {$sum / [llength $worst]}] $largest $over [llength $worst] $limit]
  puts $line
  return $line
}

# Take the worst setup endpoints on the route stage's extraction
set worst [worst_setup_endpoints 500]
set lines {}
lappend lines [format "rc routed: %d endpoints from %.1f ps on the extraction" [llength $worst] [lindex $worst 0 0]]
puts [lindex $lines end]

# Time them on the global-route estimate at the fitted values
source $fitted
estimate_parasitics -global_routing
lappend lines [compare_slacks "global-route estimate" $worst]

# Read each layer's change from the fit before, which was fitted net by net to this block's extraction
set changes {}
set handle [open $fitted]
while {[gets $handle line] >= 0} {
  if {[regexp {^#\s+(M\d)\s+\S+\s+([+-][0-9.]+)%\s+\S+\s+([+-][0-9.]+)%} $line -> layer resistance capacitance]} {
    dict set changes [string range $layer 1 end] [list [expr {1 + $resistance / 100.0}] [expr {1 + $capacitance / 100.0}]]
  }
}
close $handle
if {[dict size $changes] == 0} {
  error "rc routed: no layer changes in the header of $fitted"
}

# Write the kit's extraction rules with each layer's capacitance and resistance scaled by its change
set rules $out/reports/rc_routed.rules
set input [open $kit(rc_rules)]
set output [open $rules w]
set metal 0
set section ""
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^Metal (\d+) (\S+)} $line -> metal section]} {
    puts $output $line
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[dict exists $changes $metal] && [llength $fields] == 4 && [string is double -strict [lindex $fields 3]]} {
    lassign [dict get $changes $metal] resistance capacitance
    lassign $fields distance coupling fringe ohms

    # Scale only the resistance of the resistance tables, whose second and third columns are distances
    if {$section eq "RESOVER"} {
      puts $output [format "%s %s %s %g" $distance $coupling $fringe [expr {$ohms * $resistance}]]
    } else {
      puts $output [format "%s %g %g %g" $distance [expr {$coupling * $capacitance}] [expr {$fringe * $capacitance}] \
        [expr {$ohms * $resistance}]]
    }
    incr scaled
  } else {
    puts $output $line
  }
}
close $input
close $output
puts "rc routed: scaled $scaled table lines of M[join [dict keys $changes] {, M}]"

# Extract the routed wires with the scaled rules and time the endpoints on them
foreach {layer ohms} $::extract(cut_ohms) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $out/reports/rc_routed.spef
write_spef $spef
if {![file exists $spef]} {
  error "rc routed: the extraction at the fitted values wrote no $spef"
}
foreach corner [get_scenes *] {
  read_spef -corner $corner $spef
}
lappend lines [compare_slacks "fitted values on the routed wires" $worst]

# Read the extraction back, which must give its own slacks again, so that no estimate is left in the timer
foreach corner [get_scenes *] {
  read_spef -corner $corner $out/route.spef
}
set check [compare_slacks "extraction read back" $worst]
if {![regexp {mean [+-]0\.0 ps, largest [+-]0\.0 ps} $check]} {
  error "rc routed: the extraction read back does not give its own slacks"
}

# Compare the total wire capacitance of both extractions
proc spef_total {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)} $text -> scale unit]} {
    error "rc routed: no capacitance unit in $path"
  }
  set factor [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
  set total 0.0
  foreach {line value} [regexp -all -inline -line {^\*D_NET\s+\S+\s+([0-9.eE+-]+)} $text] {
    set total [expr {$total + $value * $factor}]
  }
  return $total
}
set scaled_total [spef_total $spef]
set extracted_total [spef_total $out/route.spef]
lappend lines [format "rc routed: wire capacitance %.2f pF with the scaled rules, %.2f pF extracted" \
  [expr {$scaled_total / 1e3}] [expr {$extracted_total / 1e3}]]
puts [lindex $lines end]
if {$scaled_total == $extracted_total} {
  error "rc routed: the scaled rules left the capacitance as it was"
}

set handle [open $out/reports/rc_routed.txt w]
puts $handle [join $lines \n]
close $handle
