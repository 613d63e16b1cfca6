set clock_tree_built 1
source flow/common/stage.tcl
open_stage 5_3_eco

# fillers: every row is filled, as the DRC deck wants
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $filler_cells
global_connect
check_placement
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v

# GDS: the DEF merged with the cells' layouts by KLayout, with the platform's layer map and every cell kept as
# an instance; the lyt gives its LEF paths from the DEF's folder, or the vias are lost with only a warning
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macros { lappend lef_files $platform/lef/$macro.lef }
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/final.lyt --lef-files {*}$lef_files --reference-dir $build

# the register file macros have no layout
set ::env(GDS_ALLOW_EMPTY) [join [lmap macro $macros { string cat $macro .* }] |]
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def \
  -rd in_files=$platform/gds/asap7sc7p5t_28_L_220121a.gds -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/final.gds.log
puts [exec tail -4 $build/logs/final.gds.log]
