# environment: LEVEL, BUILD_DIR (holding the final.def to merge), BLOCK_LEF and BLOCK_GDS (the top's slice)
source flow/common/stage.tcl

set block_layouts {}
if {[info exists ::env(BLOCK_GDS)]} { set block_layouts [list $::env(BLOCK_LEF) $::env(BLOCK_GDS)] }
source flow/common/gds.tcl
