set clock_tree_built 1
source flow/common/stage.tcl
open_stage 5_2_route

# slow and fast scenes, as at the tree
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
set_dont_use $dont_use

# timing on the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.routed.spef
read_spef $build/5_3_eco.routed.spef
puts [format "routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# the last setup misses mended on the routed database by sizes, buffers and pin swaps; the cells are legalized,
# and every net of a new, changed or moved cell is routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_slice_$step.tcl]
}
hook eco
global_route -start_incremental
repair_timing -setup -sequence {size buffer swap} -setup_margin 5
detailed_placement
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells changed or moved: $changed, nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1
save_stage 5_3_eco
