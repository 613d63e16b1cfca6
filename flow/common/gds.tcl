# $build/final.def merged by KLayout with the cells' layouts and each block's GDS ($block_layouts holds pairs of LEF
# and GDS), every cell kept as an instance. The lyt gives its LEF paths from the DEF's folder, or the vias are lost
# with only a warning.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro $macros { lappend lef_files $platform/lef/$macro.lef }
set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds]
foreach {lef gds} $block_layouts {
  lappend lef_files [file normalize $lef]
  lappend gds_files [file normalize $gds]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/final.lyt --lef-files {*}$lef_files --reference-dir $build

# the register file macros have no layout
set ::env(GDS_ALLOW_EMPTY) [join [lmap macro $macros { string cat $macro .* }] |]
exec klayout -zz -rd design_name=$level -rd in_def=$build/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$build/final.gds \
  -rd tech_file=$build/final.lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/final.gds.log
puts [exec tail -4 $build/logs/final.gds.log]
