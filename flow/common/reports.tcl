proc report_stage {name} {
  set file $::build/$name.report.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # cells and area
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} { continue }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set master_name [$master getName]
    if {[regexp {^(SDF|DFF)} $master_name]} { incr flops }
    if {[regexp {^ICG} $master_name]} { incr gates }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  # density around the regroup scheduler: the box of the middle 90% of its cells in x and y
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $::density_unit [$inst getName]]} { continue }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set density_line "no cells match $::density_unit"
  if {[llength $xs] > 0} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {int(0.05 * [llength $xs])}]
    set high [expr {int(0.95 * [llength $xs]) - 1}]
    set x0 [lindex $xs $low]
    set x1 [lindex $xs $high]
    set y0 [lindex $ys $low]
    set y1 [lindex $ys $high]
    set inside 0.0
    set own 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} { continue }
      set area [expr {[$master getWidth] * double([$master getHeight])}]
      set inside [expr {$inside + $area}]
      if {[string match $::density_unit [$inst getName]]} { set own [expr {$own + $area}] }
    }
    set box_area [expr {($x1 - $x0) * double($y1 - $y0)}]
    set density_line [format "density around %s: %.1f%% in %.1f x %.1f um at (%.1f %.1f), of which its own cells %.1f%%" \
      $::density_unit [expr {100 * $inside / $box_area}] [expr {($x1 - $x0) / double($dbu)}] \
      [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {100 * $own / $box_area}]]
  }

  set channel [open $file w]
  puts $channel "stage $name"
  puts $channel [format "cells %d (flops %d, clock gates %d), cell area %.1f um2, macros %.1f um2" \
    $cells $flops $gates $cell_area $macro_area]
  puts $channel [format "utilization %.1f%% of a %.1f um2 core" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_area]
  puts $channel $density_line
  puts $channel [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  puts $channel [format "hold worst %.1f ps (ideal clocks)" [sta::worst_slack -min]]

  # a loop of registers back to themselves, with its own bar
  if {[info exists ::loop_registers] && $::loop_registers ne ""} {
    set registers [get_cells $::loop_registers]
    set paths [find_timing_paths -from $registers -to $registers -path_delay max]
    if {[llength $paths] == 0} {
      puts $channel "loop $::loop_registers: no path"
    } else {
      puts $channel [format "loop %s: worst slack %.1f ps" $::loop_registers [get_property [lindex $paths 0] slack]]
    }
  }
  close $channel
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  puts [exec cat $file | head -7]
}

# horizontal routes that cross each cut, from the global route guides; a cut is {name x y0 y1} in um
proc report_cuts {guides file cuts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach {name x y0 y1} $cuts {
    lappend lines $name [expr {round($x * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}]
  }

  array set used {}
  set channel [open $guides]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} { continue }
    lassign $line gx0 gy0 gx1 gy1 layer
    foreach {name x y0 y1} $lines {
      if {$gx0 >= $x || $gx1 <= $x || $gy0 >= $y1 || $gy1 <= $y0} { continue }
      set span [expr {(min($gy1, $y1) - max($gy0, $y0)) / double($gy1 - $gy0)}]
      if {![info exists used($name,$layer)]} { set used($name,$layer) 0.0 }
      set used($name,$layer) [expr {$used($name,$layer) + $span}]
    }
  }
  close $channel

  set out [open $file w]
  puts $out [format "%-8s %-6s %8s %8s %8s" cut layer routes tracks usage]
  foreach {name x y0 y1} $lines {
    foreach grid [$block getTrackGrids] {
      set layer [$grid getTechLayer]
      if {[$layer getDirection] ne "HORIZONTAL"} { continue }
      set layer_name [$layer getName]
      if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > $::top_routing_level} { continue }
      set tracks 0
      foreach y [$grid getGridY] {
        if {$y >= $y0 && $y < $y1} { incr tracks }
      }
      set routes 0.0
      if {[info exists used($name,$layer_name)]} { set routes $used($name,$layer_name) }
      puts $out [format "%-8s %-6s %8.0f %8d %7.1f%%" $name $layer_name $routes $tracks \
        [expr {100.0 * $routes / max(1, $tracks)}]]
    }
  }
  close $out
  puts [exec cat $file]
}
