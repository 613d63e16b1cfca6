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

# GDS: the DEF merged with the cells' layouts and the slice's own GDS by KLayout, with every cell kept as an
# instance; the lyt gives its LEF paths from the DEF's folder, or the vias are lost with only a warning
set slice_dir [file dirname [lindex $blocks 1]]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macros { lappend lef_files $platform/lef/$macro.lef }
lappend lef_files [file normalize [lindex $blocks 1]]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/final.lyt --lef-files {*}$lef_files --reference-dir $build

# the register file macros have no layout
set ::env(GDS_ALLOW_EMPTY) [join [lmap macro $macros { string cat $macro .* }] |]
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds [file normalize $slice_dir/final.gds]]
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/final.gds.log
puts [exec tail -4 $build/logs/final.gds.log]
