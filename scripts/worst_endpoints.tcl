# Worst setup endpoints on the routed extraction

# Return {slack pin} of the given number of worst setup endpoints, after reading the route stage's extraction
proc worst_setup_endpoints {count} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::out/route.spef
  }
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend worst [list [get_property $path slack] [get_property $path endpoint]]
  }
  return [lrange [lsort -real -index 0 $worst] 0 [expr {$count - 1}]]
}
