# an input whose net repair has split over several cells, or that reaches logic straight, gets one buffer again;
# then every signal port net is left as it is by later repair
proc keep_port_buffers {cell clock_ports} {
  set block [ord::get_db_block]
  set rebuffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getIoType] eq "INPUT"} {
      set loads [$net getITerms]
      set first [expr {[llength $loads] > 0 ? [[[lindex $loads 0] getInst] getMaster] : "NULL"}]
      set buffered [expr {[llength $loads] == 1 && [string match BUF* [$first getName]]}]
      if {!$buffered && [llength $loads] > 0} {
        insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr rebuffered
      }
    }
    $net setDoNotTouch 1
  }
  puts "inputs given their port buffer again: $rebuffered"
}
