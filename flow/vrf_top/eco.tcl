set clock_tree_built 1
source flow/common/stage.tcl
open_stage 5_2_route

# slow and fast scenes, the slices by their own routed views of each corner, as at global route
set slow_libs {}
set fast_libs {}
foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
               SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group SS]
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group FF]
}
set slice_view_dir [file dirname [lindex $blocks 2]]
foreach lib $fast_libs { read_liberty $lib }
read_liberty $slice_view_dir/vrf_slice_FF.lib
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
define_scene slow -liberty [concat $slow_libs $macro_libs [list $slice_view_dir/vrf_slice_SS.lib]]
define_scene fast -liberty [concat $fast_libs $macro_libs [list $slice_view_dir/vrf_slice_FF.lib]]
set_dont_use $dont_use

# timing on the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/5_3_eco.routed.spef
read_spef $build/5_3_eco.routed.spef
puts [format "routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# hold padding that the repairs before routing put on the data pin of a setup miss comes out where the extracted
# wires leave hold room for it: the repairs read a clock gate's branch on global routes up to twice as slow as
# extracted (run t35: 73 ps against 35 ps at FF from the load scatter's gate to its first buffer), and padded north
# inputs for it. The walk goes back from the pin over single-fanout buffers and delay cells, and takes out the hold
# buffers among them, nearest the pin first, one for each 35 ps of hold slack over the margin (a BUFx4 there takes
# about 31 ps at SS and 15 ps at FF)
set hold_margin 10.0
set hold_room 35.0
set setup_margin 20.0
proc padding_chain {end} {
  set chain {}
  set pin $end
  while {1} {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} { break }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} { break }
    set inst [get_cells -of_objects $drivers]
    set cell [get_property [get_lib_cells -of_objects $inst] name]
    if {![string match BUF* $cell] && ![string match HB* $cell]} { break }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [string match BUF* $cell]} { lappend chain $name }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $chain
}
set unbuffered {}
set unbuffered_ends {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set chain [padding_chain $end]
  if {![llength $chain]} { continue }
  set hold_paths [find_timing_paths -to $end -path_delay min]
  if {![llength $hold_paths]} { continue }
  set hold_slack [get_property [lindex $hold_paths 0] slack]
  set removable [expr {min([llength $chain], int(($hold_slack - $hold_margin) / $hold_room))}]
  if {$removable > 0} {
    lappend unbuffered {*}[lrange $chain 0 [expr {$removable - 1}]]
    lappend unbuffered_ends $end
  }
}
# the nets on both sides of each buffer taken out; the one that stays is routed again
set joined_nets {}
foreach name $unbuffered {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend joined_nets [$net getName] }
  }
}
if {[llength $unbuffered]} {
  remove_buffers {*}$unbuffered
}
puts "hold buffers taken out: [llength $unbuffered], before [llength $unbuffered_ends] setup ends"

# hold is not repaired again here: on this stage's wires of run t35, with the scan enable free and a margin of
# 10 ps, the repair found 7,567 ends and added 21,426 buffers, and left hold at -70.6 ps
puts [format "after the buffers came out: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# the last setup misses by sizes and pin swaps alone
repair_timing -setup -sequence {size swap} -setup_margin $setup_margin
detailed_placement

# every net of a new, changed or moved cell is routed again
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
foreach name $joined_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells added, changed or moved: $changed, nets routed again: [dict size $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1
save_stage 5_3_eco

# timing on the wires as routed again
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
puts [format "after the repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
