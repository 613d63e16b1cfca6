# synthesis only: the functional constraints, and an allowance for the wires between the west column and each
# slice's op_ pins that synthesis cannot see. The stack's probe registers drive the far slice's op_mask and
# op_valid through about 530 um of repeated M6 and M7 (six BUFx12f, 375 ps at SS in run t46), so synthesis must
# close the logic ahead of them in what the wire leaves; without the allowance it left the decision into
# op_mask eleven cells deep (474 ps on ideal wires against 274 ps with it). The paths back from the op_done pins
# to the dispatch's credits cross the same distance. About 0.7 ps a micron at SS, from each slice's op_ pins to
# the west column's edge.
source [file join [file dirname [info script]] vrf_top.func.sdc]
foreach {slice wire} {0 70 1 175 2 280 3 370} {
  set_max_delay [expr {847 - $wire}] -through [get_pins u_slice$slice/op_*]
}
