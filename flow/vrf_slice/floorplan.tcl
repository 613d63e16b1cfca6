source flow/common/stage.tcl

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
source $platform/setRC.tcl

# outline and rows
lassign $core_margin bottom top left right
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left $bottom [expr {$die_width - $right}] [expr {$die_height - $top}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# macro stacks: facing pairs, even macros west (MY, pins east), odd east (R0, pins west)
set bank_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend bank_macros $inst }
}
set master [[lindex $bank_macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set row_width [expr {$macro_stacks / 2 * $pair_width}]
set levels [expr {[llength $bank_macros] / $macro_stacks}]

# x on the site grid, y on the M4 pitch, so that macro pins meet M4 tracks
set site_width 0.054
set row_x [expr {$core_x0 + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set row_y [expr {ceil(($core_y0 + $south_band) / 0.048) * 0.048}]
foreach inst $bank_macros {
  set name [$inst getName]
  if {![regexp $macro_column $name -> column]} { error "no column in macro name $name" }
  set pair [expr {$column / $levels}]
  set level_index [expr {$column % $levels}]
  set x [expr {$row_x + $pair * $pair_width}]
  set orientation MY
  if {![regexp $macro_even $name]} {
    set x [expr {$x + $macro_width + $macro_channel}]
    set orientation R0
  }
  set y [expr {$row_y + $level_index * $macro_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set macro_top [expr {$row_y + $levels * $macro_height}]
puts [format "macro row %.3f to %.3f um in x, %.3f to %.3f um in y" \
  $row_x [expr {$row_x + $row_width}] $row_y $macro_top]

# no via on a macro pin: 0.1 um inside the pin edge and 0.3 um out
source flow/common/macro_access.tcl
block_macro_pin_vias $macros 0.1 0.3

# regroup scheduler in a strip under the north edge across the band; the write crossbar and the write
# registers take the rest of the band below it, where the crossbar's wires cross the centre line
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set region [odb::dbRegion_create $block regroup]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] \
  [expr {round(($core_y1 - $regroup_top_margin - $regroup_height) * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($core_y1 - $regroup_top_margin) * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region regroup]
set members 0
foreach inst [$block getInsts] {
  if {[string match $regroup_cells [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "regroup region: $members cells"

# pins
source $platform/openRoad/make_tracks.tcl
place_pin -pin_name $clock_port -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -force_to_die_boundary
proc constrain_edge {edge groups share} {
  global pin_region
  set total 0
  set names {}
  foreach group $groups {
    set ports {}
    foreach pattern $group {
      foreach port [get_ports $pattern] { lappend ports [get_name $port] }
    }
    lappend names $ports
    incr total [llength $ports]
  }
  set x 0.0
  foreach ports $names {
    if {$share eq "equal"} {
      set width [expr {$::die_width / double([llength $groups])}]
    } else {
      set width [expr {$::die_width * [llength $ports] / double($total)}]
    }
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $x [expr {$x + $width}]]
    lappend pin_region($edge) [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
}
constrain_edge top $north_groups pins
constrain_edge bottom $south_groups equal
place_pins -hor_layers M4 -ver_layers $pin_layers

# lane pair regions in the south band, one under each pair's pin slot: a cell whose fan-out reaches the
# outputs of one lane pair alone stays there, so the crossbars cross the centre line with column data only
source flow/common/regions.tcl
set seeds {}
for {set pair 0} {$pair < [llength $pair_ports]} {incr pair} {
  foreach name [lindex $pair_ports $pair] {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} { lappend seeds [list $net $pair] }
  }
}
set owners [exclusive_fanin $seeds]
set south_top [expr {$row_y - $macro_halo}]
set paired 0
for {set pair 0} {$pair < [llength $pair_ports]} {incr pair} {
  set slot [expr {$pair < 8 ? $pair : $pair + 1}]
  lassign [lindex $pin_region(bottom) $slot] x0 x1
  set box [list [expr {max($core_x0, $x0)}] $core_y0 [expr {min($core_x1, $x1)}] $south_top]
  incr paired [fence_cells pair_$pair $box $owners $pair $pair_region_exclude]
}
puts "lane pair regions: $paired cells"

# rows cut clear of the macros by the halo, taps, then a tap in each row piece still bare
tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_master [[ord::get_db] findMaster $tap_cell]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lappend tapped [lindex [$inst getLocation] 1],[lindex [$inst getLocation] 0]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bare 1
  foreach tap $tapped {
    lassign [split $tap ,] ty tx
    if {$ty == [$box yMin] && $tx >= [$box xMin] && $tx < [$box xMax]} { set bare 0; break }
  }
  if {!$bare} { continue }
  set site_dbu [[$row getSite] getWidth]
  set sites [expr {[$box dx] / $site_dbu}]
  puts "bare row [$row getName]: $sites sites at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
  set x [expr {[$box xMin] + ($sites / 2) * $site_dbu}]
  set tap [odb::dbInst_create $block $tap_master TAP_channel_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "taps added in bare row pieces: $added"

set_routing_layers -signal $routing_layers -clock $routing_layers

save_stage 2_1_floorplan
