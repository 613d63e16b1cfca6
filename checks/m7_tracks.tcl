# exits 1 when a shape takes an M7 track kept for the chip or the keep-out is missing, 2 when it cannot be checked

set check_name "M7 TRACKS"
source [file join [file dirname [info script]] read_layout.tcl]
check_components

# every third M7 track over the die, counted from the first
set reserved_layer M7
set reserved_every 3
set failures {}

if {[info exists ::env(SETTINGS)]} {
  if {![file readable $::env(SETTINGS)]} { cannot_run "settings $::env(SETTINGS) missing" }
  set channel [open $::env(SETTINGS)]
  set text [read $channel]
  close $channel
  if {![regexp {set reserved_layer\s+(\S+)} $text -> flow_layer] ||
      ![regexp {set reserved_every\s+(\d+)} $text -> flow_every]} {
    lappend failures "flow settings $::env(SETTINGS) keep no tracks"
  } elseif {$flow_layer ne $reserved_layer || $flow_every != $reserved_every} {
    lappend failures "flow keeps every ${flow_every}th $flow_layer track, not every ${reserved_every}rd $reserved_layer track"
  }
}

set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} { cannot_run "no layer $reserved_layer" }
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} { cannot_run "no $reserved_layer tracks in $::env(DEF)" }
set tracks [lsort -integer -unique [$grid getGridX]]
if {[llength $tracks] < $reserved_every} { cannot_run "[llength $tracks] $reserved_layer tracks in $::env(DEF)" }
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend reserved [lindex $tracks $index]
}
set half [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set die [$block getDieArea]

# index of the last reserved track at or below a coordinate, -1 if none
proc last_at_or_below {value} {
  return [lsearch -sorted -integer -bisect $::reserved $value]
}

# keep-out: a routing blockage over each reserved wire's footprint, from the south to the north edge
array set cover {}
set blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $layer || [$obstruction getInstance] ne "NULL"} { continue }
  incr blockages
  set index [last_at_or_below [expr {[$box xMax] - $half}]]
  while {$index >= 0 && [lindex $reserved $index] - $half >= [$box xMin]} {
    lappend cover($index) [list [$box yMin] [$box yMax]]
    incr index -1
  }
}
set kept 0
set open_tracks {}
for {set index 0} {$index < [llength $reserved]} {incr index} {
  set reach [$die yMin]
  if {[info exists cover($index)]} {
    foreach span [lsort -integer -index 0 $cover($index)] {
      lassign $span y0 y1
      if {$y0 > $reach} { break }
      if {$y1 > $reach} { set reach $y1 }
    }
  }
  if {$reach >= [$die yMax]} {
    incr kept
  } else {
    lappend open_tracks [format %.3f [um [lindex $reserved $index]]]
  }
}
if {[llength $open_tracks]} {
  lappend failures "[llength $open_tracks] reserved [plural [llength $open_tracks] track] without a full-height\
    blockage, at x\
    [join [lrange $open_tracks 0 4] {, }][expr {[llength $open_tracks] > 5 ? " .." : ""}] um"
}

# shapes: on a reserved wire's footprint, or closer to it than the layer's spacing
array set shapes {special 0 wire 0 pin 0 instance 0 fill 0}
array set on {special 0 wire 0 pin 0 instance 0 fill 0}
array set beside {special 0 wire 0 pin 0 instance 0 fill 0}
set examples {}
proc check_shape {kind x0 y0 x1 y1 owner} {
  global half spacing reserved shapes on beside examples
  incr shapes($kind)
  set index [last_at_or_below [expr {$x1 + $half + $spacing - 1}]]
  set found ""
  while {$index >= 0} {
    set candidate [lindex $reserved $index]
    if {$candidate + $half + $spacing <= $x0} { break }
    set track $candidate
    if {$track - $half < $x1 && $track + $half > $x0} {
      set found on
      break
    }
    set found beside
    incr index -1
  }
  if {$found eq ""} { return }
  incr ${found}($kind)
  if {$on($kind) + $beside($kind) <= 3} {
    lappend examples [format "%s %s, x %.3f to %.3f um, y %.3f to %.3f um, %s the track at x %.3f um" $kind $owner \
      [um $x0] [um $x1] [um $y0] [um $y1] $found [um $track]]
  }
}

# M7 boxes of a via, relative to its origin
array set via_boxes {}
proc via_m7_boxes {via} {
  global via_boxes layer
  if {![info exists via_boxes($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_boxes($via) $boxes
  }
  return $via_boxes($via)
}
proc check_via {kind via x y owner} {
  foreach box [via_m7_boxes $via] {
    lassign $box x0 y0 x1 y1
    check_shape $kind [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $owner
  }
}

set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        check_via special $via $x $y $name
      } elseif {[$box getTechLayer] eq $layer} {
        check_shape special [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        lassign [$shape getViaXY] x y
        check_via wire $via $x $y $name
      } elseif {[$shape getTechLayer] eq $layer} {
        check_shape wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        check_shape pin [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]
      }
    }
  }
}

foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $layer} {
    set rect [$fill getRect]
    check_shape fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] shape
  }
}

# instances whose master draws on M7, pins or obstructions
array set master_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set key [$master getName]
  if {![info exists master_boxes($key)]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} { lappend boxes $box }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} { lappend boxes $box }
        }
      }
    }
    set master_boxes($key) $boxes
  }
  if {![llength $master_boxes($key)]} { continue }
  set transform [$inst getTransform]
  foreach box $master_boxes($key) {
    set low [odb::new_Point [$box xMin] [$box yMin]]
    set high [odb::new_Point [$box xMax] [$box yMax]]
    $transform apply $low
    $transform apply $high
    check_shape instance [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
      [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}] [$inst getName]
  }
}

puts "[grouped $blockages] $reserved_layer routing blockages"
set total 0
set hits 0
foreach kind {special wire pin instance fill} {
  incr total $shapes($kind)
  incr hits [expr {$on($kind) + $beside($kind)}]
  puts [format "%-8s %9s %s shapes, %s on a reserved track, %s closer than %.3f um to one" $kind \
    [grouped $shapes($kind)] $reserved_layer [grouped $on($kind)] [grouped $beside($kind)] [um $spacing]]
}
foreach example $examples {
  puts "  $example"
}
foreach kind {special wire pin instance fill} {
  foreach {where count} [list on $on($kind) beside $beside($kind)] {
    if {$count} { lappend failures "$count $kind [plural $count shape] $where reserved tracks" }
  }
}

set summary [format "M7 TRACKS %s of %s reserved (every third from x %.3f um), %s under blockage, %s of %s %s shapes\
  on or beside them" [grouped [llength $reserved]] [grouped [llength $tracks]] [um [lindex $reserved 0]] \
  [grouped $kept] [grouped $hits] [grouped $total] $reserved_layer]
if {[llength $failures]} {
  puts "$summary FAIL: [join $failures {; }]"
  exit 1
}
puts "$summary PASS"
exit 0
