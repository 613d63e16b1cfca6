# environment: LEVEL, BUILD_DIR (the ECO's stages), SDC
set clock_tree_built 1
source flow/common/stage.tcl
open_stage 3_fill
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
set_dont_use $dont_use

set block [ord::get_db_block]

# extracted wires, as the flow extracts them
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $build/3_fill.spef
read_spef $build/3_fill.spef
report_clocked_stage 3_fill

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
remove_fillers

# the repair may change the guard's cells and the nets at their pins, not its clock and scan enable; the rest of
# the slice is held as routed
set guard_cells {}
set channel [open $build/1_guard.cells]
while {[gets $channel name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no guard cell $name" }
  dict set guard_cells $name $inst
}
close $channel
set guard_nets {}
dict for {name inst} $guard_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$iterm isClocked] || [[$iterm getMTerm] getName] eq "SE"} { continue }
    dict set guard_nets [$net getName] $net
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $guard_cells [$inst getName]] && ![$inst isDoNotTouch]} { lappend held $inst }
}
foreach net [$block getNets] {
  if {![dict exists $guard_nets [$net getName]] && ![$net isDoNotTouch]} { lappend held $net }
}
foreach object $held { $object setDoNotTouch 1 }
puts "repair: [dict size $guard_cells] cells and [dict size $guard_nets] nets of the guard free unless kept,\
  [llength $held] cells and nets held meanwhile"

# pins of each net with their cells' masters and places, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

# setup, then hold with the scan enable free as at the flow's route
set_routing_layers -signal $routing_layers -clock M4-M6
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental
repair_timing -setup -skip_placing_again
set hold_margin 6.0
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin -skip_placing_again
set_case_analysis 0 [get_ports $scan_enable]

# cells that the repair added or resized find places; the others are locked meanwhile
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach object $held { $object setDoNotTouch 0 }
puts "repair: $changed cells added, resized or moved"

set destroyed 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} { continue }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "repair: wires of $destroyed nets removed"
global_route -end_incremental -allow_congestion -congestion_report_file $build/4_repair.congestion.rpt
save_stage 4_repair

detailed_route -output_drc $build/5_route.drc.rpt -verbose 1
check_antennas -report_file $build/5_route.antenna.rpt
save_stage 5_route

filler_placement $filler_cells
global_connect
check_placement
save_stage final
write_verilog -remove_cells $filler_cells $build/final.v
