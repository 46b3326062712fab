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

# Repair only what is left
if {$setup < 0 || $hold < 0 || $electrical} {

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
  puts "eco: unrouted $unrouted nets"

  # Route the changed nets
  global_route -end_incremental
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $eco(end_iteration) -verbose 1
  set drc [drt::detailed_route_num_drvs]
  global_connect
  check_slvt_share eco
  save_stage eco

  # Time the patched block on a fresh extraction
  extract_block $out/eco.spef
} else {
  set drc 0
  save_stage eco
  file copy -force $out/route.spef $out/eco.spef
}

report_stage eco na $drc
if {$drc} {
  error "eco: $drc router markers left, see $out/reports/eco_drc.rpt"
}
