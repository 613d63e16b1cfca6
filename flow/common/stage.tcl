# environment: LEVEL, BUILD_DIR, SDC (and NETLIST for the floorplan)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
source flow/common/platform.tcl

proc open_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# regions steer global placement only: the legalizer keeps each region's boxes for its own group, which
# drags the cells that repair adds, or moves, back over long distances
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
