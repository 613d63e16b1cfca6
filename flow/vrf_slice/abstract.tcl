source flow/common/stage.tcl

# the constraints leave out the clock port's driving cell under timing_view, which the model would add to
# every arc
set timing_view 1
open_stage 3_2_place
estimate_parasitics -placement

# one corner a session, so that each view has its own corner's delays
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/vrf_slice.lef
}
write_timing_model -cell_name vrf_slice -library_name vrf_slice_$corner $build/vrf_slice_$corner.lib
