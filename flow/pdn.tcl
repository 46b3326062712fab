# Power grid

source flow/common.tcl
source flow/settings/pdn.tcl
source flow/drop.tcl

load_stage floorplan

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh: rails, M7 straps under the M9 pins, M8 straps across them
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
  -pitch $pdn(m9_pitch) -offset $pdn(m7_offset)
add_pdn_stripe -grid core -layer M8 -width $pdn(m8_width) -spacing $pdn(m8_spacing) \
  -pitch $pdn(m8_pitch) -offset $pdn(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $pdn(m9_width) -spacing $pdn(m9_spacing) \
  -pitch $pdn(m9_pitch) -offset $pdn(m9_offset) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns $pdn(stack_columns) \
  -cut_pitch [list $pdn(stack_cut_pitch) $pdn(stack_cut_pitch)]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $pdn(stack_cut_pitch) $pdn(stack_cut_pitch)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $pdn(top_cut_pitch) $pdn(top_cut_pitch)]

# Macro grid: M5 straps across the M4 pins, tied to the M8 straps
set halo [lrepeat 4 $pdn(macro_halo)]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $kit(macros) -orient {R0 MY} -halo $halo
add_pdn_stripe -grid macros -layer M5 -width $pdn(macro_m5_width) -spacing $pdn(macro_m5_spacing) \
  -pitch $pdn(macro_m5_pitch) -offset $pdn(macro_m5_offset)
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch [list $pdn(stack_cut_pitch) $pdn(stack_cut_pitch)]
add_pdn_connect -grid macros -layers {M5 M8} -max_columns $pdn(stack_columns) -max_rows $pdn(macro_stack_rows) \
  -cut_pitch [list $pdn(stack_cut_pitch) $pdn(stack_cut_pitch)]

# Build and check
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Feed the grid at the bumps with the memories at their full power, which is most of the block's, and fail over the limit
set block [ord::get_db_block]
write_bumps $block $out
set table [write_drop_power $block $out pdn 0.0 SS]

# Hold sign-off's feed points to this grid
if {[exec cat $out/power_sources.toml] ne [exec cat signoff/power_sources.toml]} {
  error "bumps: signoff/power_sources.toml differs from this grid's feed points; run make power-sources"
}

check_slvt_share pdn
save_stage pdn
check_drop pdn $out $out/pdn.odb $table
