# ECO on the routed block

source flow/back_end.tcl
source flow/common.tcl
source flow/settings/eco.tcl

set ::clock_tree_built 1
load_stage route
bar_cells
set block [ord::get_db_block]

# Read the routed block's extraction at both corners
# Extraction in this session would drop the router's patches from every wire, so the parasitics come from the route stage.
foreach corner {SS FF} {
  read_spef -corner $corner $out/route.spef
}
tee -variable electrical_log {report_check_types -max_slew -max_capacitance -violators}
set electrical [regexp -all -line {VIOLATED} $electrical_log]
set setup [scene_slack SS max]
set hold [expr {min([scene_slack SS min], [scene_slack FF min])}]
puts "eco: setup $setup ps at SS, hold $hold ps, $electrical slew and capacitance violations"

# Swap cells on the worst paths to SLVT in place
# Each SLVT cell has the same outline and pins as its RVT and LVT twins, so the routing stays as it is. The swap is done
# through the database rather than the resizer, whose incremental global route rips up every net that it touches.
proc same_layout {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [pin_boxes $mterm] ne [pin_boxes $twin]} {
      return 0
    }
  }
  return 1
}

proc pin_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

proc swap_to_slvt {margin limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swaps {}
  while {[llength $swaps] < $limit} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      break
    }

    # Take the slowest stage on the path whose cell has an SLVT twin of the same layout
    set best ""
    set best_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$previous ne "" && $iterm ne "NULL" && [$iterm isOutputSignal] && [[$iterm getNet] getSigType] ne "CLOCK"} {
        set inst [$iterm getInst]
        set delay [expr {$arrival - $previous}]
        if {$delay > $best_delay} {
          set name [[$inst getMaster] getName]
          if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
            set master [$db findMaster $twin]
            if {$master ne "NULL" && [same_layout [$inst getMaster] $master]} {
              set best [list $inst $master]
              set best_delay $delay
            }
          }
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst master
    lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
    $inst swapMaster $master
  }
  return $swaps
}

proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set wired [routed_nets]
set swaps {}
if {$setup < $margins(eco)} {
  set swaps [swap_to_slvt $margins(eco) $eco(swap_limit)]
  foreach swap $swaps {
    puts "eco: swapped [join $swap { }]"
  }
  set setup [scene_slack SS max]
  set hold [expr {min([scene_slack SS min], [scene_slack FF min])}]
  puts "eco: [llength $swaps] cells swapped to SLVT, setup $setup ps at SS, hold $hold ps, [routed_nets] of $wired nets keep their wires"
}

# Repair what the swaps left, and route again
# Hold is repaired up to its margin, not only below zero: the flow times both corners in one session, which moves the
# ports' reference register, and in run 12 it read a port's hold 5.0 ps above sign-off.
if {$setup < 0 || $hold < $eco(hold_margin) || $electrical} {
  set mode reroute

  # Note every cell and the pins of every net before the repair
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
  }
  set nets {}
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }

  # Repair on the extracted parasitics
  global_route -start_incremental
  repair_design
  unset_dont_use $kit(slvt_cells)
  repair_timing -setup -setup_margin $margins(eco)
  set_dont_use $kit(slvt_cells)
  repair_timing -hold -hold_margin $eco(hold_margin)
  detailed_placement
  check_placement -verbose
  puts "eco: the repair left [routed_nets] of $wired nets with their wires"

  # Unroute each signal net whose pins changed or moved
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco: unrouted $unrouted more nets"
  global_route -end_incremental

  # Route, and route again after destroying the wires of any net whose pin the router finds without an access point
  # The router can stop on such a pin (DRT-1231) on a net that no repair touched.
  set attempt 1
  while {[catch {tee -variable route_log [list detailed_route -output_drc $out/reports/eco_drc.rpt \
      -droute_end_iter $eco(end_iteration) -verbose 1]} failure]} {
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt >= $eco(route_attempts)} {
      error "eco: detailed route failed: $failure"
    }
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst eq "NULL"} {
        error "eco: no cell for the pin $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "eco: destroyed the wires of [$net getName] at $pin"
        }
      }
    }
    incr attempt
  }
  set drc [drt::detailed_route_num_drvs]
  global_connect
} else {
  set mode [expr {[llength $swaps] ? "swap" : "none"}]
  set drc 0
  if {[routed_nets] != $wired} {
    error "eco: the swaps lost wires"
  }
}
puts "eco: mode $mode"

# Keep the route stage's extraction where the wires are unchanged, and extract a rerouted block afresh
check_slvt_share eco
save_stage eco
if {$mode eq "reroute"} {
  extract_block $out/eco.spef
} else {
  file copy -force $out/route.spef $out/eco.spef
}

report_stage eco na $drc
if {$drc} {
  error "eco: $drc router markers left, see $out/reports/eco_drc.rpt"
}
