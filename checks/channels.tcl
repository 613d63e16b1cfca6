# exits 1 when a channel between slices or the outline is off plan, 2 when they cannot be measured

set check_name "SLICE CHANNELS"
source [file join [file dirname [info script]] read_layout.tcl]
check_components

set slice_master vrf_slice
set slice_count 4
set channel_min 10.0
set channel_max 12.0
set aspect_target 2.0
set aspect_tolerance 0.01
set failures {}

# outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {$height <= 0} {
  cannot_run "empty die area in $::env(DEF)"
}
set aspect [expr {$width / $height}]
set outline [format "outline %.3f x %.3f um, aspect %.3f:1" $width $height $aspect]
puts "[$block getName]: $outline"
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  if {$width < $height} {
    lappend failures "long edges east and west"
  } else {
    lappend failures [format "aspect %.3f:1, not %g:1" $aspect $aspect_target]
  }
}

# slices from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
if {[llength $slices] != $slice_count} {
  cannot_run "[llength $slices] instances of $slice_master, expected $slice_count"
}
set slices [lsort -integer -index 0 $slices]
foreach slice $slices {
  lassign $slice x0 x1 y0 y1 name
  puts [format "%s at x %.3f to %.3f um, y %.3f to %.3f um" $name [um $x0] [um $x1] [um $y0] [um $y1]]
}

# channels
set widths {}
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  lassign $west -> west_x1 west_y0 west_y1 west_name
  lassign $east east_x0 -> east_y0 east_y1 east_name
  set gap [um [expr {$east_x0 - $west_x1}]]
  lappend widths [format %.3f $gap]
  if {$west_y0 != $east_y0 || $west_y1 != $east_y1} {
    lappend failures "$west_name and $east_name not in one row"
  }
  if {$gap <= 0} {
    lappend failures [format "%s overlaps %s by %.3f um" $east_name $west_name [expr {-$gap}]]
  } elseif {$gap > $channel_max} {
    lappend failures [format "channel %s to %s %.3f um, over %g um" $west_name $east_name $gap $channel_max]
  } elseif {$gap < $channel_min} {
    lappend failures [format "channel %s to %s %.3f um, under %g um" $west_name $east_name $gap $channel_min]
  }
}

set summary "SLICE CHANNELS [join $widths {, }] um (limit $channel_min to $channel_max um), $outline"
if {[llength $failures]} {
  puts "$summary FAIL: [join $failures {; }]"
  exit 1
}
puts "$summary PASS"
exit 0
