# RC fit check

source flow/common.tcl
source scripts/worst_endpoints.tcl

set fitted [expr {[info exists ::env(RC_FITTED)] ? $::env(RC_FITTED) : "flow/settings/rc_fitted.tcl"}]
set ::clock_tree_built 1
load_stage route

# Total capacitance of every net in a SPEF, in fF
proc spef_capacitance {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+([0-9.]+)\s+(PF|FF)} $text -> scale unit]} {
    error "rc fit: no capacitance unit in $path"
  }
  set factor [expr {$scale * ($unit eq "PF" ? 1000.0 : 1.0)}]
  set total 0.0
  foreach {line value} [regexp -all -inline -line {^\*D_NET\s+\S+\s+([0-9.eE+-]+)} $text] {
    set total [expr {$total + $value * $factor}]
  }
  return $total
}

# Take the worst setup endpoints on the extracted parasitics
set endpoint_count 500
set worst [worst_setup_endpoints $endpoint_count]
puts "rc fit: [llength $worst] endpoints from [lindex $worst 0 0] ps"

# Time the same endpoints on the fitted estimate
source $fitted
estimate_parasitics -global_routing -spef_file $out/reports/rc_fit_estimate.spef
set limit 15.0
set over 0
set largest 0.0
set largest_pin ""
foreach entry $worst {
  lassign $entry extracted pin
  set estimated [get_property $pin slack_max]
  set difference [expr {$estimated - $extracted}]
  if {abs($difference) > $limit} {
    incr over
  }
  if {abs($difference) > abs($largest)} {
    set largest $difference
    set largest_pin [get_full_name $pin]
  }
}
puts [format "rc fit: slack from %s less extracted: largest %+.1f ps at %s, %d of %d over %.0f ps" \
  $fitted $largest $largest_pin $over [llength $worst] $limit]

# Compare the total wire capacitance
set extracted [spef_capacitance $out/route.spef]
set estimated [spef_capacitance $out/reports/rc_fit_estimate_SS.spef]
set ratio [expr {$estimated / $extracted - 1.0}]
puts [format "rc fit: wire capacitance estimated %.1f pF, extracted %.1f pF (%+.1f%%, limit 5%%)" \
  [expr {$estimated / 1e3}] [expr {$extracted / 1e3}] [expr {100 * $ratio}]]

if {$over || [llength $worst] < $endpoint_count || abs($ratio) > 0.05} {
  error "rc fit: FAIL"
}
puts "rc fit: PASS"
