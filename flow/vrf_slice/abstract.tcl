source flow/common/stage.tcl

# the constraints leave out the clock port's driving cell under timing_view, which the model would add to
# every arc
set timing_view 1

# views of the placed slice start the top; those of the routed slice, with its tree and extracted wires, give the
# top its clock insertion delay for the tree and every later stage
set stage 3_2_place
set views $build
if {[info exists ::env(VIEW_STAGE)]} { set stage $::env(VIEW_STAGE) }
if {$stage eq "final"} {
  set clock_tree_built 1
  set views $build/routed
  file mkdir $views
}
open_stage $stage
if {$stage eq "final"} {
  read_spef $build/final.spef
} else {
  estimate_parasitics -placement
}

# one corner a session, so that each view has its own corner's delays
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/vrf_slice.lef
}
write_timing_model -cell_name vrf_slice -library_name vrf_slice_$corner $views/vrf_slice_$corner.lib
