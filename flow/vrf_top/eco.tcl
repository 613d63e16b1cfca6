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

# the port budgets count from the register nearest the mean clock arrival, which the constraints chose when the
# stage opened, before any parasitics: they are read again on the extracted wires, as the sign-off reads them
read_sdc $::env(SDC)
puts [format "routed: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# hold padding that the repairs before routing put on a path that now misses setup comes out where the extracted
# wires leave hold room for it: the repairs read a clock gate's branch on global routes up to twice as slow as
# extracted (run t35: 73 ps against 35 ps at FF from the load scatter's gate to its first buffer), and padded
# inputs for it. Every hold buffer on the path counts, also one before logic (run t41: seven on br_rpc ahead of
# the stack's compare), nearest the end first, while the hold slack through them, less the margin, covers the
# delays that they add on the hold path. A buffer on a port's own net stays, as it carries the port.
set hold_margin 10.0
set setup_margin 20.0
proc hold_buffer {pin} {
  if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} { return "" }
  set inst [get_cells -of_objects $pin]
  if {![string match hold* [get_full_name $inst]] || ![string match BUF* [get_property $inst ref_name]]} {
    return ""
  }
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]} { return "" }
  return $inst
}
proc hold_delays {inst} {
  set path [lindex [find_timing_paths -path_delay min -through [get_pins -of_objects $inst -filter "direction == output"]] 0]
  if {$path eq ""} { return {} }
  set name [get_full_name $inst]
  set arrivals [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
      dict set arrivals [get_property $pin direction] [get_property $point arrival]
    }
  }
  if {[dict size $arrivals] != 2} { return {} }
  return [list [get_property $path slack] [expr {[dict get $arrivals output] - [dict get $arrivals input]}]]
}
set unbuffered {}
set removed [dict create]
set unbuffered_ends {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
  set candidates {}
  set spent 0.0
  foreach point [lreverse [get_property $path points]] {
    set inst [hold_buffer [get_property $point pin]]
    if {$inst eq ""} { continue }
    set name [get_full_name $inst]
    if {[dict exists $removed $name]} {
      set spent [expr {$spent + [dict get $removed $name]}]
    } else {
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} { continue }
  set found {}
  set slack Inf
  foreach inst $candidates {
    set timing [hold_delays $inst]
    if {![llength $timing]} { continue }
    lappend found [list $inst [lindex $timing 1]]
    set slack [expr {min($slack, [lindex $timing 0])}]
  }
  set budget [expr {$slack - $hold_margin - $spent}]
  set taken 0
  foreach pair $found {
    lassign $pair inst delay
    if {$delay > $budget} { break }
    set budget [expr {$budget - $delay}]
    dict set removed [get_full_name $inst] $delay
    lappend unbuffered [get_full_name $inst]
    incr taken
  }
  if {$taken} { lappend unbuffered_ends [get_full_name [get_property $path endpoint]] }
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

puts [format "after the buffers came out: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# the last setup misses by sizes and pin swaps alone
repair_timing -setup -sequence {size swap} -setup_margin $setup_margin

# slew and load limits on the extracted wires, also on the nets of inputs under case analysis: on run t46's
# layout the sign-off read slews of up to 1.833 ns on the slices' test_mode pins and up to 0.545 ns on the
# core reset synchronizer's reset pins, against 0.32 ns
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_top_$step.tcl]
}
hook ports
puts [format "after the limits' repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# an input whose net the repairs have split over several cells gets its port buffer again, driving them all (run
# t51: op_data[193] reached four cells straight from its pin, which the sign-off's electrical check fails)
set rebuffered_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {$name in $clock_ports || $name in $test_ports || $name in {pclk presetn}} { continue }
  if {[llength [$net getITerms]] < 2} { continue }
  insert_buffer -net $name -buffer_cell $test_port_buffer -buffer_name port_buffer -net_name port_net
  incr rebuffered_ports
}
puts "inputs given their port buffer again: $rebuffered_ports"

# hold misses of over 30 ps on these wires are padded up to that margin. The north inputs and the inputs through
# logic miss by up to 78 ps here, because their budgets count from the mean arrival through the early derate
# (run t45: 327 ends under -40 ps). A margin of 10 ps on run t35's wires, before the reference was read again on
# them, found 7,567 ends and added 21,426 buffers, and left hold at -70.6 ps; at 40 ps, run t51's sign-off read
# hold of -42.4, -38.3 and -40.4 ps at SS, TT and FF.
# A register that an input port reaches and that misses by more than the margin first gets a delay cell on its own
# data pin, where its setup has room: on a port's net, which has one load, the repair's buffer delays every cone
# behind the port (run t47: a hold buffer of 45.8 ps on op_data[193], whose cone into the stack's mask clock gate
# then missed setup by 104.5 ps in flat timing). The repair keeps 30 ps of setup in hand at the ends it pads.
set hold_floor -30
set endpoint_holds 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port] != 1 || [get_property $start direction] ne "input"} { continue }
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] == 1} { continue }
  set setup_path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$setup_path eq "" || [get_property $setup_path slack] < 100.0} { continue }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} { continue }
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins [list $pin] -buffer_cell $port_hold_cell \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name endpoint_hold -net_name endpoint_hold
  incr endpoint_holds
}
puts "delay cells at the data pins of port-fed hold misses: $endpoint_holds"
repair_timing -hold -hold_margin $hold_floor -setup_margin 30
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
read_sdc $::env(SDC)
puts [format "after the repair: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
