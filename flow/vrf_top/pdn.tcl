source flow/common/stage.tcl
open_stage 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps where the top has cells, M7 straps between the reserved tracks, M8 and M9 up to
# the bumps; M9 straps run under the bump columns of each rail
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.16 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
# one M9 command a rail, as one command for both put VSS first; the offset is to the strap's centre line
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets VDD \
  -offset [expr {$bump_origin - [lindex $core_margin 0]}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -nets VSS \
  -offset [expr {$bump_origin + $bump_pitch / 2 - [lindex $core_margin 0]}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices join at their M6 supply pins, the stack's macros at their M4 rails
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vrf_slice -halo {0 0 0 0}
add_pdn_stripe -grid slices -layer M7 -width 0.032 -spacing 0.16 -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid slices -layers {M6 M7}
add_pdn_connect -grid slices -layers {M7 M8}
define_pdn_grid -name stack -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid stack -layers {M4 M5}

pdngen

# bump pads: 16 um squares on M9, VSS offset by half the pitch in x and y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer M9]
set die [$block getDieArea]
set half [expr {$bump_size / 2}]
foreach {net_name shift} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set pads 0
  for {set x [expr {$bump_origin + $shift}]} {$x + $half <= [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_origin + $shift}]} {$y + $half <= [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      odb::dbSBox_create $wire $layer [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
        [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}] STRIPE
      incr pads
    }
  }
  puts "$net_name bump pads: $pads"
}

save_stage 2_2_pdn
