# Finish

source flow/back_end.tcl
source flow/common.tcl
source flow/settings/finish.tcl

set ::clock_tree_built 1
load_stage eco

# Fill every gap in the rows; the taps stay where they are
# The filler must match the threshold implant of its neighbours, so each fill cell is offered in all three flavors.
set fill_cells {}
foreach cell $kit(fill) {
  regsub {_L$} $cell {} stem
  foreach flavor {L R SL} {
    lappend fill_cells ${stem}_$flavor
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# The router's full-block DRC check ran out of memory here (49 GB at 8 threads), so the fill is judged by the
# kit's DRC deck on the GDS in sign-off, which also sees the decaps' M1 shapes against the routed wires.

# Write the database and the DEF before extraction, which drops the router's patches
save_stage final
write_def $out/final.def

# Point the platform's KLayout technology at the LEFs, relative to the DEF's folder
set handle [open $kit(platform)/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_files ""
foreach lef [concat $kit(tech_lef) $kit(cell_lefs) $kit(macro_lefs)] {
  set relative [exec realpath --relative-to=[file normalize $out] [file normalize $lef]]
  append lef_files "<lef-files>$relative</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $lef_files technology
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

# Stream the GDS
exec klayout -zz -rd tech_file=$out/klayout.lyt -rd def_file=$out/final.def -rd top=$top \
  -rd gds_files=[join $kit(gds)] -rd empty_cells=[join $finish(black_boxes)] -rd out_file=$out/final.gds \
  -r scripts/stream_gds.py >@ stdout 2>@ stderr

# Time on a fresh extraction
extract_block $out/final.spef
report_stage final
