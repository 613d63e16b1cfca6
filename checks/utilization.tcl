# exits 1 when the slice's utilization leaves its band, 2 when it cannot be measured

set check_name "SLICE UTILIZATION"
source [file join [file dirname [info script]] read_layout.tcl]
check_components

# the core was sized for 56% of cells and macros with the scan flops counted, and placement only adds buffers
# and upsizes. Under 50% the core is over a tenth larger than that sizing needs, and over 62% the cells have
# taken the routing room that the crossbars were given.
set low 50.0
set high 62.0

if {[$block getName] ne "vrf_slice"} {
  cannot_run "[$block getName] is not the slice"
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  cannot_run "no rows, so no core, in $::env(DEF)"
}

# fill and decap cells fill whatever is left, so they are not counted
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master isCore]} {
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  cannot_run "no standard cells in $::env(DEF)"
}

set die [$block getDieArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" [$block getName] \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $core_area]
puts [format "cells %.1f um2 in %s, of which taps %.1f um2; macros %.1f um2 in %d" $cell_area [grouped $cells] \
  $tap_area $macro_area $macros]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "SLICE UTILIZATION %.1f%% of a %s um2 core (planned 56%%, band %g to %g%%) %s" $utilization \
  [grouped [expr {round($core_area)}]] $low $high $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
