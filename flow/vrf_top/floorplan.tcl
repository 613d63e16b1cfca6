source flow/common/stage.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform/setRC.tcl

# outline from the placed slice's abstract
set db [ord::get_db]
set slice_master [$db findMaster vrf_slice]
set dbu [[$db getTech] getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set die_width [expr {$west_column + 4 * $slice_width + 3 * $slice_channel + $east_margin}]
set die_width [expr {ceil($die_width / 1.728) * 1.728}]
set die_height [expr {ceil(($south_strip + $slice_height + $north_band) / 0.27) * 0.27}]
puts [format "die %.3f x %.3f um, slice %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# slices in a row, west to east, R0, on a 1.728 um grid, common to the sites, the M3 and M5 pin tracks and the
# M7 tracks kept in threes, so that the strap pattern over each slice is the same
set index 0
foreach name $slice_names {
  set x [expr {round(($west_column + $index * ($slice_width + $slice_channel)) / 1.728) * 1.728}]
  place_macro -macro_name $name -location [list $x $south_strip] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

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

# pins: clock and reset at the north centre, slice buses in line with or above their slice
proc place_near {port layer x y} {
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}
set centre [expr {$die_width / 2}]
set offset 0.0
foreach port $clock_ports {
  place_near $port M5 [expr {$centre + $offset}] $die_height
  set offset [expr {$offset + 0.96}]
}
set index 0
foreach name $slice_names {
  set inst [$block findInst $name]
  foreach {bus width} $slice_south_buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      set pin [expr {$width == 1 ? $bus : "$bus\[$bit\]"}]
      set iterm [$inst findITerm $pin]
      set box [$iterm getBBox]
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set port [expr {$width == 1 ? "$bus\[$index\]" : "$bus\[[expr {$index * $width + $bit}]\]"}]
      place_near $port $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0
    }
  }
  set box [$inst getBBox]
  set ports {}
  foreach {bus width} $slice_north_buses {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend ports [expr {$width == 1 ? "$bus\[$index\]" : "$bus\[[expr {$index * $width + $bit}]\]"}]
    }
  }
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" \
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
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:*
set_io_pin_constraint -pin_names [port_names $north_centre_ports] \
  -region [format "top:%.3f-%.3f" [expr {$centre - 60}] [expr {$centre + 60}]]
place_pins -hor_layers {M4 M6} -ver_layers $pin_layers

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
