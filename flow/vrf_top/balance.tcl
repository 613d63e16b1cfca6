# the slices' clock pins against the top's registers: the tree sets each slice pin ahead of the top's registers by
# the slice's own insertion delay, as its timing view gives it; routes stretch the top's long branches more than
# the short ones to the slice pins, which then come too early. Needs clock_report.tcl.

# mean arrival of the top's registers in a scene
proc register_mean {clock scene} {
  lassign [clock_sinks $clock] registers macros
  lassign [arrival_spread $clock $registers $scene] count low mean high
  return $mean
}

# {slice lead ..}: how far each slice's clock pin is ahead of the top's registers' mean in a scene
proc slice_leads {clock scene} {
  set mean [register_mean $clock $scene]
  set leads {}
  foreach name $::slice_names {
    lappend leads $name [expr {$mean - [clock_arrival $clock [get_pins $name/$clock] $scene]}]
  }
  return $leads
}

# puts the slices' pins back to the leads that the tree built, by buffers just ahead of each pin, and tells what
# each slice got; a slice that leads by less than half a buffer more is left as it is
proc restore_slice_leads {clock scene built buffer} {
  set mean [register_mean $clock $scene]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {name lead} $built {
    set pin [get_pins $name/$clock]
    set added 0
    set before [expr {$mean - [clock_arrival $clock $pin $scene]}]
    set now $before
    while {$now - $lead > 12.0 && $added < 8} {
      set box [[$block findInst $name] getBBox]
      set iterm [[$block findInst $name] findITerm $clock]
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMax] / double($dbu) + 2.0}]
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location [list $x $y] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      [$iterm getNet] setSigType CLOCK
      incr added
      estimate_parasitics -global_routing
      set now [expr {$mean - [clock_arrival $clock $pin $scene]}]
    }
    puts [format "slice %s: lead %.1f ps as built, %.1f ps on the routes, %.1f ps with %d buffers" \
      $name $lead $before $now $added]
  }
}
