# environment: CORNER (SS or FF), MODE (func or shift), TOP and SLICE (build folders with final.v and final.spef)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir $::env(TOP)
set slice_dir $::env(SLICE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc cannot_run {message} {
  puts "FLAT TIMING CANNOT RUN: $message"
  exit 2
}
foreach file [list $top_dir/final.v $top_dir/final.spef $slice_dir/final.v $slice_dir/final.spef] {
  if {![file readable $file]} { cannot_run "$file missing" }
}
if {$corner ni {SS FF}} { cannot_run "corner $corner, expected SS or FF" }

# cells and macros of the corner; the slices by their own routed netlist, not by a timing view
foreach group [list AO_LVT_${corner}_nldm_211120.lib.gz INVBUF_LVT_${corner}_nldm_220122.lib.gz \
                 OA_LVT_${corner}_nldm_211120.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                 SEQ_LVT_${corner}_nldm_220123.lib] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $slice_dir/final.v
read_verilog $top_dir/final.v
link_design vrf_top

# parasitics: the top's own, then each slice instance's by its path
read_spef $top_dir/final.spef
set slices 0
set slice_names {}
foreach cell [get_cells u_slice*] {
  if {[get_property $cell ref_name] ne "vrf_slice"} { continue }
  read_spef -path [get_full_name $cell] $slice_dir/final.spef
  lappend slice_names [get_full_name $cell]
  incr slices
}
if {$slices != 4} { cannot_run "$slices slice instances in $top_dir/final.v, expected 4" }

set clock_tree_built 1
read_sdc constraints/vrf_top.$mode.sdc
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
# R9 of the design review: the dispatch path from the west column's registers (E0) through the far slice's
# op_valid, op_data and op_mask pins to its window (E1) closes in one cycle at SS in the functional mode
if {$mode eq "func" && $corner eq "SS"} {
  set far [lindex [lsort $slice_names] end]
  set far_pins [get_pins -quiet [list $far/op_valid $far/op_data* $far/op_mask*]]
  if {[llength $far_pins] == 0} { cannot_run "no op_valid, op_data or op_mask pins on $far" }
  set far_path [find_timing_paths -through $far_pins -path_delay max -group_path_count 1]
  if {[llength $far_path] == 0} { cannot_run "no timed path through the op_ inputs of $far" }
  set far_start [get_full_name [get_property [lindex $far_path 0] startpoint]]
  set far_slack [get_property [lindex $far_path 0] slack]
  report_checks -through $far_pins -path_delay max -fields {slew cap} -digits 1
  set far_verdict [expr {$far_slack >= 0 ? "PASS" : "FAIL"}]
  puts [format "R9 FAR-SLICE DISPATCH func SS: %.1f ps through the op_ inputs of %s, from %s %s" \
    $far_slack $far $far_start $far_verdict]
}
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT TIMING %s %s: setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slices by path %s" \
  $mode $corner $setup [expr {$setup_tns / 1000.0}] $hold $slices $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
