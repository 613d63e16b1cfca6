# exits 1 on any miss, and on any check that cannot run

set failures 0
set report_lines {}

proc note {text} {
  global report_lines
  lappend report_lines $text
  puts $text
}

proc miss {text} {
  global failures
  incr failures
  note "MISS $text"
}

proc pass {text} {
  note "ok   $text"
}

foreach name {DEF TARGETS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "MISS input $name not given or missing"
    exit 1
  }
}
source $::env(TARGETS)

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(LEFS)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
note "design [$block getName], core $core_width x $core_height um"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# cell classes
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < $target(utilization_min) || $utilization > $target(utilization_max)} {
  miss [format "utilization %.1f%% outside %s to %s" $utilization $target(utilization_min) $target(utilization_max)]
} else {
  pass "utilization within $target(utilization_min) to $target(utilization_max)%"
}

# macro count, orientation, inside the core, overlaps
if {[llength $macros] != $target(macro_count)} {
  miss "[llength $macros] macros, expected $target(macro_count)"
} else {
  pass "$target(macro_count) macros"
}
set bad_orient 0
set outside 0
foreach inst $macros {
  set orient [$inst getOrient]
  set allowed $target(macro_orient)
  foreach {pattern orients} $target(macro_orient_by_name) {
    if {[string match $pattern [$inst getName]]} {
      set allowed $orients
    }
  }
  if {[lsearch -exact $allowed $orient] < 0} {
    incr bad_orient
    note "     [$inst getName] is $orient, allowed $allowed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
if {$bad_orient} { miss "$bad_orient macros in a wrong orientation" } else { pass "macro orientations" }
if {$outside} { miss "$outside macros outside the core" } else { pass "macros inside the core" }

# keep-outs: no logic cell within the halo of a macro
set halo [expr {round($target(halo_um) * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set master [$cell getMaster]
    if {[lsearch -exact {WELLTAP ENDCAP} [$master getType]] >= 0 || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      incr intruders
    }
  }
}
if {$intruders} { miss "$intruders logic cells inside the $target(halo_um) um macro keep-out" } else { pass "macro keep-outs clear" }

# pin sides
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
    W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}]]
  set best ""
  set least ""
  foreach {edge distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}
foreach {pattern edge} $target(pin_edges) {
  set count 0
  set wrong 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} { continue }
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
    incr count
    if {[pin_edge $bterm] ne $edge} {
      incr wrong
    }
  }
  if {$count == 0} {
    miss "no pin matches $pattern"
  } elseif {$wrong} {
    miss "$wrong of $count pins $pattern off the $edge edge"
  } else {
    pass "$count pins $pattern on the $edge edge"
  }
}

# pin order along an edge: each bus's lane pairs from west to east
foreach {pattern per_pair} $target(pin_order) {
  array unset west
  array unset east
  foreach bterm [$block getBTerms] {
    if {![regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} { continue }
    set pair [expr {$bit / $per_pair}]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![info exists west($pair)] || $x < $west($pair)} { set west($pair) $x }
    if {![info exists east($pair)] || $x > $east($pair)} { set east($pair) $x }
  }
  set pairs [lsort -integer [array names west]]
  set crossed 0
  foreach pair [lrange $pairs 0 end-1] {
    set next [expr {$pair + 1}]
    if {[info exists west($next)] && $east($pair) > $west($next)} { incr crossed }
  }
  if {[llength $pairs] == 0} {
    miss "no pins of $pattern for the order check"
  } elseif {$crossed} {
    miss "$crossed lane pairs of $pattern reach past the next one"
  } else {
    pass "[llength $pairs] lane pairs of $pattern in west-to-east order"
  }
}

# routing layers: pins and any signal wire at or below the top layer
set top_level [[[ord::get_db_tech] findLayer $target(top_layer)] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} { continue }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_pins || $high_wires} {
  miss "$high_pins pin shapes and $high_wires nets above $target(top_layer)"
} else {
  pass "pins and wires at or below $target(top_layer)"
}
if {[info exists ::env(SETTINGS)]} {
  set channel [open $::env(SETTINGS)]
  set text [read $channel]
  close $channel
  if {![regexp {set_routing_layers[^\n]*-signal\s+\S+-(\S+)} $text -> setting_top] &&
      ![regexp {set routing_layers\s+\S+-(\S+)} $text -> setting_top]} {
    miss "no signal routing layers in $::env(SETTINGS)"
  } elseif {$setting_top ne $target(top_layer)} {
    miss "flow routes signals up to $setting_top, target $target(top_layer)"
  } else {
    pass "flow routes signals up to $target(top_layer)"
  }
}

# scan chains, traced from scan_in through buffers to scan_out
proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc next_stops {net} {
  set stops {}
  set frontier [list $net]
  set depth 0
  while {[llength $frontier] && $depth < 64} {
    set next {}
    foreach n $frontier {
      if {$n eq "NULL"} { continue }
      foreach bterm [$n getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match $::target(scan_out) [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          lappend stops [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          # a hardened block's chain is checked at its own level: go on from its output
          lappend next [[$inst findITerm "scan_out\[$bit\]"] getNet]
        } elseif {[is_repeater $inst]} {
          lappend next [output_net $inst]
        }
      }
    }
    set frontier $next
    incr depth
  }
  return $stops
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$input eq ""} { return "" }
      set net [$input getNet]
    }
  }
  return ""
}

set scan_flops 0
foreach inst $cells {
  if {[is_scan_flop $inst]} { incr scan_flops }
}
set chains 0
set on_chains 0
set longest 0
set broken 0
set mixed 0
foreach bterm [$block getBTerms] {
  if {![string match $target(scan_in) [$bterm getName]]} { continue }
  incr chains
  set length 0
  set roots {}
  set stops [next_stops [$bterm getNet]]
  set ended 0
  set kind start
  set what [$bterm getName]
  while {[llength $stops] == 1} {
    lassign [lindex $stops 0] kind what
    if {$kind eq "port"} {
      set ended 1
      break
    }
    incr length
    lappend roots [clock_root $what]
    if {$length > 100000} { break }
    set stops [next_stops [output_net $what]]
  }
  if {!$ended} {
    incr broken
    note "     chain from [$bterm getName] breaks after $length flops at $kind [expr {$kind eq "flop" ? [$what getName] : $what}] with [llength $stops] next stops"
  }
  if {[llength [lsort -unique $roots]] > 1} {
    incr mixed
    note "     chain from [$bterm getName] mixes clocks [lsort -unique $roots]"
  }
  set on_chains [expr {$on_chains + $length}]
  if {$length > $longest} { set longest $length }
}
note "scan: $chains chains, $on_chains of $scan_flops scan flops on them, longest $longest"
if {$chains != $target(scan_chains)} { miss "$chains scan chains, expected $target(scan_chains)" } else { pass "$chains scan chains" }
if {$broken} { miss "$broken chains do not reach a scan output" } else { pass "every chain reaches a scan output" }
if {$mixed} { miss "$mixed chains mix clock domains" } else { pass "one clock domain a chain" }
if {$longest > $target(chain_max)} { miss "longest chain $longest flops, limit $target(chain_max)" } else { pass "chains at most $target(chain_max) flops" }
if {$on_chains != $scan_flops} { miss "[expr {$scan_flops - $on_chains}] scan flops on no chain" } else { pass "every scan flop on a chain" }
set plain 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} { incr plain }
}
if {$plain} { miss "$plain flops without scan" } else { pass "no flop without scan beyond the reset synchronizers" }

# placed density around a region's cells
foreach {pattern limit} $target(region_density) {
  set xs {}
  set ys {}
  foreach inst $cells {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    miss "no cells match $pattern for the density check"
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set n [llength $xs]
  set low [expr {int($n * 0.05)}]
  set high [expr {int($n * 0.95)}]
  set x0 [lindex $xs $low]
  set x1 [lindex $xs $high]
  set y0 [lindex $ys $low]
  set y1 [lindex $ys $high]
  set area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set ox [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set oy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$ox > 0 && $oy > 0} {
      set area [expr {$area + [um $ox] * [um $oy]}]
    }
  }
  set region [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  if {$region <= 0} {
    miss "region of $pattern is empty"
    continue
  }
  set density [expr {100.0 * $area / $region}]
  note [format "density %.1f%% over the %.1f x %.1f um region of %s" $density [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $pattern]
  if {$density >= $limit} { miss [format "density %.1f%% around %s, limit %s%%" $density $pattern $limit] } else { pass "density around $pattern under $limit%" }
}

if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $report_lines \n]
  close $channel
}
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
