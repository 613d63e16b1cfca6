# exits 1 when SLVT cells pass their share, 2 when the count cannot be made

set check_name "SLVT SHARE"
source [file join [file dirname [info script]] read_layout.tcl]
check_components

set limit 35.0

# standard cells by threshold, physical-only cells and blocks aside
array set count {SL 0 L 0 R 0 other 0}
set unknown {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} { continue }
  if {[lsearch -exact {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} [$master getType]] >= 0 ||
      [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    incr physical
    continue
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> vt]} {
    incr count($vt)
  } else {
    incr count(other)
    lappend unknown [$master getName]
  }
}
set total [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]
puts "cells: $count(SL) SLVT, $count(L) LVT, $count(R) RVT, $count(other) of no known threshold;\
  $physical fill, tap and decap cells aside"

if {$total == 0} {
  cannot_run "no standard cells in $::env(DEF)"
}
if {$count(other)} {
  puts "SLVT SHARE FAIL: $count(other) cells of no known threshold, such as [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "SLVT SHARE %.1f%% of %s cells (%s SLVT, limit %g%%) %s" $share [grouped $total] \
  [grouped $count(SL)] $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
