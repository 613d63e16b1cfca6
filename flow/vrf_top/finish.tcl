set clock_tree_built 1
source flow/common/stage.tcl
open_stage 5_3_eco

# fillers: every row is filled, as the DRC deck wants
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $filler_cells
global_connect
check_placement

# a net left under a port's name after repair moved the port to a buffer's net joins the port in the written
# netlist, which then has two drivers (run r15's structure check on scan_out): such nets are renamed
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [regsub {^([^\[]+)} $name {\1_inner}]
    puts "renamed net $name to [$net getName]"
  }
}
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v

# GDS, with the slice's own from beside the abstract that the top reads
set slice_lef [lindex $blocks 1]
set block_layouts [list $slice_lef [file dirname $slice_lef]/final.gds]
source flow/common/gds.tcl
