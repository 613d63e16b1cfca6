source flow/common/stage.tcl
open_stage 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps, M6 straps as the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 0.3

# M6 straps at the band pitch over the whole core, and the sets between them from the macro row up, so that
# the south band keeps more M6 tracks for the read crossbars
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_band_pitch -offset $m6_offset
set m6_between [expr {$m6_offset + $pdn_m6_pitch}]
while {$m6_between < $south_band} { set m6_between [expr {$m6_between + $pdn_m6_band_pitch}] }
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_band_pitch -offset $m6_between

# the M3 and M4 pieces of the rail vias sit on routing tracks; off the tracks each one blocks two M4 tracks
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# macro rails on M4 meet M5 straps closer than the core's, which take each macro's current up to the M6 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_macro_m5_pitch -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

save_stage 2_2_pdn
