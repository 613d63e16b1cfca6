source flow/common/stage.tcl
open_stage 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps run midway between two reserved tracks, one rail in each such gap. pdngen silently drops a strap that
# stands at the bare M7 spacing from a reserved track's blockage, so a strap cannot sit on a free track itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set m7_tracks [lsort -integer -unique [[$block findTrackGrid $m7_layer] getGridX]]
set m7_gap [expr {$reserved_every * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]
proc m7_offset {origin} {
  set origin [expr {round($origin * $::dbu)}]
  for {set index 0} {$index < [llength $::m7_tracks]} {incr index $::reserved_every} {
    set x [lindex $::m7_tracks $index]
    if {$x >= $origin} { return [expr {($x + $::m7_gap / 2 - $origin) / double($::dbu)}] }
  }
  error "no reserved $::reserved_layer track east of [expr {$origin / double($::dbu)}] um"
}
set m7_spacing [expr {($m7_gap - [$m7_layer getWidth]) / double($dbu)}]
set slice_origin [expr {[lindex [[$block findInst [lindex $slice_names 0]] getOrigin] 0] / double($dbu)}]

# rails and M5/M6 straps where the top has cells, M7 between reserved tracks, M8 across the die, M9 under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing $m7_spacing -pitch $m7_pitch \
  -offset [m7_offset [lindex $core_margin 0]]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# one M9 command a strap and rail, each group centred under its rail's bump column
foreach {net shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  for {set strap 0} {$strap < $m9_group} {incr strap} {
    set centre [expr {$bump_origin + $shift + ($strap - ($m9_group - 1) / 2.0) * $m9_pitch}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -nets $net \
      -offset [expr {$centre - [lindex $core_margin 0]}]
  }
}

# VSS straps without bumps at the west edge, one command a strap
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
foreach centre $west_vss_straps {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $core_width -nets VSS \
    -offset [expr {$centre - [lindex $core_margin 0]}]
}

# V6 and V8 arrays at pitches the deck accepts
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# slices join at their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.032 -spacing $m7_spacing -pitch $m7_slice_pitch \
  -offset [m7_offset $slice_origin]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid slices -layers {M7 M8}

# the stack's macros have their own M5 straps over their M4 rails, closer than the core's, up to the M6 straps
define_pdn_grid -name stack -voltage_domains CORE -macro -cells $macros -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid stack -layer M5 -width 0.12 -spacing 0.072 -pitch $stack_m5_pitch -offset 0.3
add_pdn_connect -grid stack -layers {M4 M5}
add_pdn_connect -grid stack -layers {M5 M6}

pdngen

save_stage 2_2_pdn
