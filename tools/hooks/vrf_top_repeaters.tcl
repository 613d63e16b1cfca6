# the op nets to the slices, repeaters and all, keep to M6 and M7, whose resistance is half of the lower
# layers': they leave the dispatch register and its decision late and cross up to 500 um of the north band. The
# scan inputs of the slices' chains do the same from the west edge's pins, up to 660 um, on 40% of the period in
# the functional mode too; the short net from the pin itself stays free, as the pin may be on M3 or M5
set steered {}
foreach pin [get_pins {u_slice*/op_mask* u_slice*/op_valid u_slice*/op_data* u_slice*/scan_in*}] {
  set net [get_nets -of_objects $pin]
  while {1} {
    if {[llength [get_ports -quiet -of_objects $net]] > 0} { break }
    lappend steered $net
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if {![string match repeater* [get_name $cell]]} { break }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}
set_net_routing -layers M6-M7 $steered
puts "nets on M6 and M7: [llength $steered]"
