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
foreach cell [get_cells u_slice*] {
  if {[get_property $cell ref_name] ne "vrf_slice"} { continue }
  read_spef -path [get_full_name $cell] $slice_dir/final.spef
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
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
puts [format "FLAT TIMING %s %s: setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slices by path %s" \
  $mode $corner $setup [expr {$setup_tns / 1000.0}] $hold $slices $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
