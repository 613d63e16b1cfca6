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

# hold buffers that earlier repairs left on the data pin of a setup miss come out, nearest the pin first, one for
# each 20 ps of hold slack at that pin (a BUFx2 there takes about 10 ps at FF and 21 ps at SS), so that hold
# keeps at least 10 ps there; hold is not repaired again on this stage's wires, since once the netlist changes the
# repair reads estimated wires and added about 1,600 buffers (run s28)
set hold_room 20.0
# this stage's extraction reads about 13 ps better than the sign-off's on the same routes (run s28: +1.4 ps here
# against -12.2 ps there), so it works to a margin of 20 ps (15 ps left one end 0.7 ps short at sign-off)
set setup_margin 20.0
set unbuffered {}
set unbuffered_ends {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set chain {}
  set pin $end
  while {1} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} { break }
    set inst [get_cells -of_objects $drivers]
    set name [get_full_name $inst]
    if {![string match hold* $name] || ![string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} { break }
    lappend chain $name
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  if {![llength $chain]} { continue }
  set hold_slack [get_property [lindex [find_timing_paths -to $end -path_delay min] 0] slack]
  set removable [expr {min([llength $chain], int($hold_slack / $hold_room))}]
  if {$removable > 0} {
    lappend unbuffered {*}[lrange $chain 0 [expr {$removable - 1}]]
    lappend unbuffered_ends $end
    puts [format "hold buffers out before %s: %d of %d, its hold slack %.1f ps" [get_full_name $end] $removable \
      [llength $chain] $hold_slack]
  }
}
if {[llength $unbuffered]} {
  remove_buffers {*}$unbuffered
}
puts "hold buffers taken out: [llength $unbuffered]"

repair_timing -setup -sequence {size buffer swap} -setup_margin $setup_margin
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
# the nets that the removed hold buffers joined end at the data pins they fed
foreach end $unbuffered_ends {
  set net [sta::sta_to_db_net [get_nets -of_objects $end]]
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells changed or moved: $changed, nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1
save_stage 5_3_eco

# timing on the wires as routed again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
puts [format "after the repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
