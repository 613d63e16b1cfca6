source flow/common/stage.tcl
open_stage 2_3_scan
source flow/common/scan_chains.tcl
save_stage 3_1_stitch
