# Static drop

source $::env(KIT)/kit.tcl
source flow/drop.tcl

set out $::env(OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set database [expr {[info exists ::env(DROP_DB)] ? $::env(DROP_DB) : "$out/final.odb"}]
set power_table $::env(POWER_TABLE)
set_thread_count $::env(THREADS)

# Read no Liberty, so that the solver draws only the power set below. With Liberty it adds every cell's own
# timer power on top, 3.2 W without the clock, and reports only the set power as its total.
read_db $database

# Give set_layer_rc the kohm and um that the Liberty would have set. Left in ohm and m, it takes the values
# 1e9 times too low, near a short, and the drop reads a third of its value.
set_cmd_units -resistance kOhm -distance um

set block [ord::get_db_block]

# Find the instances by their names without escapes, as the power tables write them
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Set each instance's power from the table, and the memories' own on top
set handle [open $power_table]
gets $handle
set total 0.0
set count 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage power
  if {![dict exists $instances $name]} {
    error "ir: $name in $power_table is not in the layout"
  }
  if {[dict exists $drop(macro_power) $cell]} {
    set power [expr {$power + [dict get $drop(macro_power) $cell]}]
  }
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $power
  set total [expr {$total + $power}]
  incr count
}
close $handle
if {$count == 0} {
  error "ir: no instance power in $power_table"
}
puts [format "ir: %s, %d instances draw %.2f mW" $stage $count [expr {$total * 1e3}]]

# Solve each supply fed at the bumps
write_bumps $block $out
solve_drop $stage $out $total

# Record the pass for make
if {$stage eq "final"} {
  file copy -force $out/reports/final_drop.txt $out/reports/ir.txt
}
