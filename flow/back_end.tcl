# Back-end stage helpers

set stage_start [clock seconds]
source flow/settings/extract.tcl

# Extract the routed block with OpenRCX as sign-off does, and time every loaded corner on the written SPEF
# Timing on the extraction held in the session read 80 ps more setup slack than the same SPEF read back, so only the file is used.
proc extract_block {spef} {
  foreach {layer ohms} $::extract(cut_ohms) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit(rc_rules)
  write_spef $spef
  foreach corner [get_scenes *] {
    read_spef -corner $corner $spef
  }
}

# Standard cell area in um2, without macros, taps and fill
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Worst slack of one scene in ps, setup (max) or hold (min)
proc scene_slack {scene side} {
  set slack [sta::worst_slack_scene [sta::find_scene $scene] $side]
  return [format %.1f [expr {$slack * 1e12}]]
}

proc scene_tns {scene side} {
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
  return [format %.1f [expr {$tns * 1e12}]]
}

# Largest distance in ps of a port register's clock arrival from the mean, over both corners
proc port_skew {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    return na
  }
  # Leave out the test enables, which reach every register but are held constant in the functional mode
  set registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_enable scan_mode}} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
    dict set registers [file dirname [get_full_name [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [file dirname [get_full_name [get_property $path startpoint]]] 1
  }
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {![dict exists $registers [file dirname $label]]} {
      continue
    }
    dict for {corner time} $corners {
      set off [expr {abs($time - [dict get $means $corner]) * 1e12}]
      if {$off > $worst} {
        set worst $off
        set worst_pin "$label at $corner"
      }
    }
  }
  puts [format "report: port registers within %.1f ps of the mean arrival, worst %s" $worst $worst_pin]
  return [format %.1f $worst]
}

# Write the timing report and the metrics line of a stage
proc report_stage {stage {overflow na} {drc na}} {
  set report $::out/reports/$stage.timing
  puts "report: writing $report"

  # Paths at the corner that binds each check
  report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes FF -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes SS -group_path_count 2 -digits 1 >> $report
  report_checks -path_delay max -scenes FF -group_path_count 2 -digits 1 >> $report

  # Electrical checks and the tree
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report
  tee -file $report -append -quiet {report_clock_skew -digits 1}

  # Collect the figures
  set figures [list \
    wns_ss [scene_slack SS max] tns_ss [scene_tns SS max] \
    wns_ff [scene_slack FF max] tns_ff [scene_tns FF max] \
    hold_ss [scene_slack SS min] hold_ff [scene_slack FF min] \
    port_skew [port_skew] \
    overflow $overflow drc $drc \
    area [format %.1f [cell_area]] \
    runtime [expr {[clock seconds] - $::stage_start}]]
  set line $stage
  foreach {key value} $figures {
    append line " $key=$value"
  }
  set handle [open $::out/reports/$stage.metrics w]
  puts $handle $line
  close $handle
  puts "metrics: $line"
}
