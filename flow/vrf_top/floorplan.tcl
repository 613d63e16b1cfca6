source flow/common/stage.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform/setRC.tcl

# outline: the slices fix the height, and the width is twice the height
set db [ord::get_db]
set slice_master [$db findMaster vrf_slice]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_height [expr {$south_strip + $slice_height + $north_band}]
set die_width [expr {2 * $die_height}]
set east_margin [expr {$die_width - $west_column - 4 * $slice_width - 3 * $slice_channel}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, east margin %.3f um" \
  $die_width $die_height $slice_width $slice_height $east_margin]

# slices step on the grid common to the sites, the M3 and M5 pin tracks and the M7 tracks kept in threes, so that
# every slice sees the same strap pattern, and the height is whole rows
proc on_grid {value step} {
  expr {abs($value / $step - round($value / $step)) < 1e-6}
}
foreach {name value step} [list "die height" $die_height 0.27 "west column" $west_column $slice_grid \
                             "slice pitch" [expr {$slice_width + $slice_channel}] $slice_grid] {
  if {![on_grid $value $step]} { error [format "%s %.4f um is off the %.3f um grid" $name $value $step] }
}
if {$east_margin < $core_margin} { error "the slices leave no core margin on the east edge" }

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

set index 0
foreach name $slice_names {
  set x [expr {$west_column + $index * ($slice_width + $slice_channel)}]
  place_macro -macro_name $name -location [list $x $south_strip] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}
set slice_top [expr {$south_strip + $slice_height}]

# the reconvergence stack's two macros at the west edge, pins east
set index 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $stack_macros {
    if {![string match *$pattern* $name] || ![[$inst getMaster] isBlock]} { continue }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {round(($stack_y + $index * $height) / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $core_margin $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    incr index
  }
}

# no via on a stack macro pin: 0.1 um inside the pin edge and 0.3 um out
source flow/common/macro_access.tcl
block_macro_pin_vias $macros 0.1 0.3

# pins in line with a slice pin: the same track and layer, on the die edge
proc place_over {port iterm edge} {
  global dbu
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$edge eq "top" ? $::die_height : 0}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}
proc bus_bit {bus width slice bit} {
  if {$width == 1} { return "$bus\[$slice\]" }
  return "$bus\[[expr {$slice * $width + $bit}]\]"
}

# clock and core reset at the north centre
set centre [expr {$die_width / 2}]
set offset 0.0
foreach port $clock_ports {
  place_pin -pin_name $port -layer M5 -location [list [expr {$centre + $offset}] $die_height] -force_to_die_boundary
  set offset [expr {$offset + 0.96}]
}

# operands below, writebacks and the slice's scan chains above each slice, bit for bit over the slice pin they meet
set index 0
foreach name $slice_names {
  set inst [$block findInst $name]
  foreach {bus width} $slice_south_buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
      place_over [bus_bit $bus $width $index $bit] [$inst findITerm $pin] bottom
    }
  }
  foreach {bus pin_bus width} $slice_north_buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin [expr {$width == 1 ? $pin_bus : "$pin_bus\[$bit\]"}]
      place_over [bus_bit $bus $width $index $bit] [$inst findITerm $pin] top
    }
  }
  set box [$inst getBBox]
  set_io_pin_constraint -pin_names [list "wb_ready\[$index\]"] -region [format "top:%.3f-%.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  incr index
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}

# pins already on the north edge, by layer: {layer {x ..}}; M7 takes none, every third track of it being kept
# for the chip's buses
set north_layers [lsearch -all -inline -not -exact $pin_layers $reserved_layer]
proc north_pins {} {
  global block north_layers
  set edge [[$block getDieArea] yMax]
  set taken [dict create]
  foreach layer $north_layers { dict set taken $layer {} }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} { continue }
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] != $edge || ![dict exists $taken $layer]} { continue }
        dict lappend taken $layer [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $taken
}

# load returns evenly over their span in their order: each pin takes the free track nearest its share of the
# span east of the pin before, on the layer with fewer pins within 1 um of it
set taken [north_pins]
foreach layer $north_layers {
  set tracks($layer) [lsort -integer -unique [[$block findTrackGrid [[$db getTech] findLayer $layer]] getGridX]]
  set pitch($layer) [expr {[lindex $tracks($layer) 1] - [lindex $tracks($layer) 0]}]
}
set span_x0 [[[$block findInst [lindex $load_span 0]] getBBox] xMin]
set span_x1 [[[$block findInst [lindex $load_span end]] getBBox] xMax]
set step [expr {($span_x1 - $span_x0) / double([llength $load_ports])}]
set window [expr {round(1.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]
set previous $span_x0
set index 0
foreach port $load_ports {
  set target [expr {round($span_x0 + ($index + 0.5) * $step)}]
  set best {}
  foreach layer $north_layers {
    set clear [expr {$load_pin_spacing * $pitch($layer)}]
    set near {}
    foreach other [dict get $taken $layer] {
      if {abs($other - $target) < $reach} { lappend near $other }
    }
    set first [lsearch -bisect -integer $tracks($layer) $target]
    set x {}
    for {set offset 0} {$offset < 100 && $x eq ""} {incr offset} {
      foreach position [list [expr {$first - $offset}] [expr {$first + 1 + $offset}]] {
        set candidate [lindex $tracks($layer) $position]
        if {$candidate eq "" || $candidate <= $previous || $candidate > $span_x1} { continue }
        set free 1
        foreach other $near {
          if {abs($other - $candidate) < $clear} { set free 0 }
        }
        if {$free && ($x eq "" || abs($candidate - $target) < abs($x - $target))} { set x $candidate }
      }
    }
    if {$x eq ""} { continue }
    set crowd 0
    foreach other $near {
      if {abs($other - $x) < $window} { incr crowd }
    }
    set score [list [expr {$crowd * $pitch($layer)}] [expr {abs($x - $target)}] $layer $x]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set best $score
    }
  }
  if {$best eq ""} { error "no free north track near [expr {$target / double($dbu)}] um for $port" }
  lassign $best crowd distance layer x
  place_pin -pin_name $port -layer $layer -location [list [expr {$x / double($dbu)}] $die_height] -force_to_die_boundary
  dict lappend taken $layer $x
  set previous $x
  incr index
}

# densest 10 um of the north edge on each layer, against its tracks
set taken [north_pins]
set stretch [expr {10 * $dbu}]
foreach layer $north_layers {
  set xs [lsort -integer [dict get $taken $layer]]
  set most 0
  set at 0
  set last 0
  for {set first 0} {$first < [llength $xs]} {incr first} {
    while {$last < [llength $xs] && [lindex $xs $last] < [lindex $xs $first] + $stretch} { incr last }
    if {$last - $first > $most} {
      set most [expr {$last - $first}]
      set at [lindex $xs $first]
    }
  }
  set track_count [expr {$stretch / $pitch($layer)}]
  puts [format "north edge %s: %d pins, the densest 10 um from %.1f um has %d pins on %d tracks (%.1f tracks a pin)" \
    $layer [llength $xs] [expr {$at / double($dbu)}] $most $track_count [expr {$track_count / double(max($most, 1))}]]
}

# west edge in bands from north to south, as the settings list them
set top [expr {$die_height - $core_margin}]
foreach {patterns share} $west_groups {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    } else {
      set names [concat $names [port_names $pattern]]
    }
  }
  set bottom [expr {$top - $share * ($die_height - 2 * $core_margin)}]
  set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" $bottom $top]
  set top $bottom
}
# no pin on M7, every third track of which the chip keeps for its own buses
place_pins -hor_layers {M4 M6} -ver_layers [lsearch -all -inline -not -exact $pin_layers $reserved_layer]

# every third M7 track kept free over the whole die
set layer [[$db getTech] findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set half [expr {[$layer getWidth] / 2}]
set count 0
foreach x [$grid getGridX] {
  if {$count % $reserved_every == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] [expr {round($die_height * $dbu)}]
  }
  incr count
}
puts "reserved $reserved_layer tracks: [expr {($count + $reserved_every - 1) / $reserved_every}]"

# regions for global placement: the stack and dispatch in the upper west column, the registers and
# synchronizers below them; the rest is free, because the placer keeps other cells out of a region's boxes,
# and the write multiplexers follow their pins anyway
source flow/common/regions.tcl
set band_top [expr {$die_height - $core_margin}]
set column_right [expr {$west_column - $slice_halo}]
set grouped [fence_cells stack [list $core_margin $stack_bottom $column_right $band_top] \
  [owners_with_neighbours $stack_cells {} 1 4 64] 1 {}]
incr grouped [fence_cells column [list $core_margin $core_margin $column_right $stack_bottom] \
  [owners_with_neighbours $column_cells $column_exclude 2 4 64] 2 {}]
puts "cells in placement regions: $grouped"

# each slice's issue flag with its gate stands in the north band above the middle of that slice, half way from
# its inputs at the south edge to the counters in the west column, and among other core flops, as its scan
# neighbours are timed in the functional mode too (from the south strip, a scan hop crossed the slice)
set dbu [$block getDbUnitsPerMicron]
for {set index 0} {$index < [llength $slice_names]} {incr index} {
  set flop NULL
  foreach inst [$block getInsts] {
    if {[string first "$issue_flag\\\[$index\\\]" [$inst getName]] == 0} { set flop $inst }
  }
  if {$flop eq "NULL"} { error "no flop $issue_flag\[$index\]" }
  set box [[$block findBTerm "opnd_ready\[$index\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set owners {}
  foreach {cell key} [exclusive_fanin [list [list [[$flop findITerm D] getNet] 1]]] {
    if {[string match $issue_flag_unit $cell]} { lappend owners $cell $key }
  }
  lappend owners [$flop getName] 1
  foreach {cell key} $owners {
    set group [[$block findInst $cell] getGroup]
    if {$group ne "NULL"} { $group removeInst [$block findInst $cell] }
  }
  incr grouped [fence_cells flag$index [list [expr {$x - $issue_flag_span / 2}] $slice_top \
    [expr {$x + $issue_flag_span / 2}] [expr {$slice_top + $issue_flag_span}]] $owners 1 {}]
}
puts "cells in placement regions with the issue flags: $grouped"

tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# channels between slices carry straps and routes only: their rows and taps go
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set box [[$block findInst [lindex $slice_names $index]] getBBox]
  set next [[$block findInst [lindex $slice_names [expr {$index + 1}]]] getBBox]
  lappend channels [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
}
proc in_channel {box channels} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[in_channel [$row getBBox] $channels]} { odb::dbRow_destroy $row }
}
set_routing_layers -signal $routing_layers -clock $routing_layers

save_stage 2_1_floorplan
