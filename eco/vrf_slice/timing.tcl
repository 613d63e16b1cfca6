# environment: LEVEL, BUILD_DIR (a routed slice with final.odb and final.spef), SDC
set clock_tree_built 1
source flow/common/stage.tcl
open_stage final
source flow/vrf_slice/clock_report.tcl

# fast corner beside the slow one, for hold
set slow_libs {}
set fast_libs {}
foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
               SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group SS]
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group FF]
}
foreach lib $fast_libs { read_liberty $lib }
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
define_scene slow -liberty [concat $slow_libs $macro_libs]
define_scene fast -liberty [concat $fast_libs $macro_libs]
source $platform/setRC.tcl
read_spef $build/final.spef
report_clocked_stage final_extracted

# the select loop: paths from its pending registers back to them, and paths through the kept lead and group nets,
# which the ECO's muxes lengthen
set file $build/final_extracted.report.txt
set channel [open $file a]
set registers [get_cells $loop_registers]
set paths [find_timing_paths -from $registers -to $registers -path_delay max]
if {[llength $paths] == 0} { error "no path from $loop_registers back to them" }
puts $channel [format "loop %s: worst slack %.1f ps" $loop_registers [get_property [lindex $paths 0] slack]]
foreach kept {lead in_group} {
  set paths [find_timing_paths -through [get_nets u_regroup.$kept*] -path_delay max]
  if {[llength $paths] == 0} { error "no path through u_regroup.$kept" }
  puts $channel [format "through u_regroup.%s: worst slack %.1f ps" $kept [get_property [lindex $paths 0] slack]]
}
close $channel
report_checks -through [get_nets u_regroup.lead*] -path_delay max -scenes slow -fields {slew cap fanout} >> $file
puts [exec grep -E "^(stage|cells|setup|loop|through)" $file]
