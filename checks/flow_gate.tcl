# environment: LEVEL, BUILD_DIR, SDC, PENDING and PNR_HOOKS; DEF, SPEF, DRC_REPORT and CHECKS may stand in for the
# level's own final.odb, final.spef, route report and the full set of checks
set clock_tree_built 1
source flow/common/stage.tcl

set all_checks {constraints endpoints placement supplies wiring violations slack}
set checks $all_checks
if {[info exists ::env(CHECKS)]} { set checks $::env(CHECKS) }
set verdicts {}

proc cannot_run {reason} {
  puts "FLOW GATE $::level CANNOT RUN: $reason"
  exit 2
}

proc verdict {check state text} {
  lappend ::verdicts $check $state
  puts "FLOW GATE $::level $check $state: $text"
}

proc selected {check} {
  return [expr {$check in $::checks}]
}

# 81204 as 81,204, with the noun after it
proc grouped {count {noun ""}} {
  set text [format %d $count]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  if {$noun eq ""} { return $text }
  return "$text [expr {$count == 1 ? $noun : "${noun}s"}]"
}

# the pending list's row for one check of this level (NAME:CHECK or NAME:CHECK:ITEM, NAME may hold *), or empty
proc pending_row {check} {
  set channel [open $::env(PENDING)]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if {![regexp {^(\S+)\s+(.*)$} $row -> key reason]} { continue }
    set fields [split $key :]
    if {[llength $fields] < 2 || [lindex $fields 1] ne $check} { continue }
    if {[string match [lindex $fields 0] $::level]} { return [list $key $reason] }
  }
  return {}
}

# a miss passes only when the pending list holds the level's row for it
proc judge {check pending_check misses text} {
  if {$misses == 0} {
    verdict $check PASS $text
    return
  }
  set row [pending_row $pending_check]
  if {$row eq ""} {
    verdict $check FAIL "$text; the pending list has no row $::level:$pending_check"
    return
  }
  lassign $row key reason
  verdict $check ALLOWED "$text; allowed by the pending row $key ($reason)"
}

foreach name {SDC PENDING PNR_HOOKS} {
  if {![info exists ::env($name)]} { cannot_run "$name not given" }
}
if {[llength $checks] == 0} { cannot_run "no check named" }
foreach check $checks {
  if {$check ni $all_checks} { cannot_run "unknown check $check, expected some of: $all_checks" }
}
if {![file readable $::env(PENDING)]} { cannot_run "pending list $::env(PENDING) missing" }

# layout
set layout $build/final.odb
if {[info exists ::env(DEF)]} { set layout $::env(DEF) }
if {![file readable $layout]} { cannot_run "layout $layout missing" }
if {[string match *.def $layout]} {
  if {[catch {read_def $layout} message]} { cannot_run "$layout unreadable: $message" }
} else {
  if {[catch {read_db $layout} message]} { cannot_run "$layout unreadable: $message" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { cannot_run "no design in $layout" }
set dbu [$block getDbUnitsPerMicron]
puts "layout $layout: [grouped [llength [$block getInsts]]] instances, [grouped [llength [$block getNets]]] nets"

# constraints: every warning of the reading counts, among them each name or pattern that matches nothing
if {![file readable $::env(SDC)]} { cannot_run "constraints $::env(SDC) missing" }
if {[catch {with_output_to_variable sdc_text [list read_sdc $::env(SDC)]} message]} {
  cannot_run "constraints $::env(SDC) unreadable: $message"
}
source $platform/setRC.tcl
if {[selected constraints]} {
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $sdc_text]
  foreach line [lrange $warnings 0 19] { puts "  $line" }
  if {[llength $warnings] == 0} {
    verdict constraints PASS "$::env(SDC) read without a warning"
  } else {
    verdict constraints FAIL "[grouped [llength $warnings] warning] on reading $::env(SDC)"
  }
}

# endpoints that no constraint times; the timer also lists an input port that drives nothing (the top's unused
# low bits of apb_paddr and the branch PCs), which ends no path, so such a port is shown and not counted
if {[selected endpoints]} {
  with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints}
  set lines [split [string trim $setup_text] \n]
  set count 0
  if {[llength $lines] > 0 &&
      ![regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> count]} {
    verdict endpoints FAIL "unread line of the constraint check: [lindex $lines 0]"
  } elseif {[llength $lines] > 0 && [llength $lines] - 1 != $count} {
    verdict endpoints FAIL "the constraint check counts $count unconstrained endpoints and lists [expr {[llength $lines] - 1}]"
  } else {
    set unconstrained {}
    set unloaded {}
    foreach line [lrange $lines 1 end] {
      set name [string trim $line]
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
          ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        lappend unloaded $name
      } else {
        lappend unconstrained $name
      }
    }
    if {[llength $unloaded] > 0} {
      puts "  [grouped [llength $unloaded] {input port}] that drive nothing: [join [lrange $unloaded 0 19]]"
    }
    foreach name [lrange $unconstrained 0 19] { puts "  $name" }
    if {[llength $unconstrained] == 0} {
      verdict endpoints PASS "no unconstrained endpoint"
    } else {
      verdict endpoints FAIL "[grouped [llength $unconstrained] {unconstrained endpoint}]"
    }
  }
}

# macros and hardened blocks: fixed, upright or turned by half, inside the core, on the manufacturing grid and
# clear of each other; then every instance by the legality check
if {[selected placement]} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name in orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
        [$box yMax] > [$core yMax]} {
      lappend faults [format "%s at (%.3f %.3f) um reaches outside the core" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults [format "%s at (%.4f %.4f) um is off the manufacturing grid" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set macro_count [expr {[llength $boxes] / 2}]
  if {[catch {with_output_to_variable legality_text {check_placement -verbose}} message]} {
    lappend faults "check_placement: [string trim $message]"
    foreach line [lrange [split [string trim $legality_text] \n] 0 19] { puts "  $line" }
  }
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  if {[llength $faults] == 0} {
    verdict placement PASS "$macro_count macros and blocks fixed, legal and apart, every cell legal"
  } else {
    verdict placement FAIL "[grouped [llength $faults] {placement fault}], $macro_count macros and blocks"
  }
}

# every supply pin of every instance on a supply net of its own kind, and each supply net with its grid
if {[selected supplies]} {
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![info exists supply_pins($master_name)]} {
      set supply_pins($master_name) {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_pins($master_name) [$mterm getName] [$mterm getSigType]
        }
      }
    }
    foreach {pin type} $supply_pins($master_name) {
      incr pins
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/$pin is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/$pin ($type) is on [$net getName] ([$net getSigType])"
      }
    }
  }
  set supply_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    lappend supply_nets [$net getName]
    if {[llength [$net getSWires]] == 0} { lappend faults "supply net [$net getName] has no grid" }
  }
  if {[llength $supply_nets] == 0} { lappend faults "no supply net" }
  foreach fault [lrange $faults 0 19] { puts "  $fault" }
  if {[llength $faults] == 0} {
    verdict supplies PASS "[grouped $pins] supply pins on [join $supply_nets {, }]"
  } else {
    verdict supplies FAIL "[grouped [llength $faults] {supply fault}] in [grouped $pins] supply pins"
  }
}

# signal nets without wires, and opens by metal from the router's own check
if {[selected wiring]} {
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  foreach name [lrange $unrouted 0 19] { puts "  unrouted net $name" }
  if {[llength $unrouted] > 0} {
    verdict wiring FAIL "[grouped [llength $unrouted] {net}] with pins to join but no wire"
  } else {
    source $::env(PNR_HOOKS)/gate_wiring.tcl
    foreach line [lrange [split [string trim $wiring_text] \n] 0 19] { puts "  $line" }
    if {![string is integer -strict $wiring_faults]} {
      verdict wiring FAIL "unread count of the wiring check: $wiring_faults"
    } else {
      judge wiring routing $wiring_faults "[grouped $routed] routed nets, [grouped $wiring_faults {wiring fault}]"
    }
  }
}

# the router's report of the violations left at the end of detailed routing
if {[selected violations]} {
  set report $build/5_2_route.drc.rpt
  if {[info exists ::env(DRC_REPORT)]} { set report $::env(DRC_REPORT) }
  if {![file readable $report]} {
    verdict violations FAIL "router report $report missing"
  } else {
    set channel [open $report]
    set count 0
    set unread {}
    array set kinds {}
    set kind ""
    set number 0
    while {[gets $channel line] >= 0} {
      incr number
      if {[regexp {^\s+srcs:} $line]} { continue }
      if {[regexp {^violation type: (.+)$} $line -> kind]} {
        incr count
      } elseif {[regexp {^\s+bbox = \([-0-9., ]+\) - \([-0-9., ]+\) on Layer (\S+)$} $line -> layer] && $kind ne ""} {
        if {![info exists kinds($kind,$layer)]} { set kinds($kind,$layer) 0 }
        incr kinds($kind,$layer)
      } elseif {[string trim $line] ne ""} {
        lappend unread "$number: $line"
      }
    }
    close $channel
    set tally {}
    foreach key [array names kinds] { lappend tally [list $key $kinds($key)] }
    foreach entry [lrange [lsort -integer -decreasing -index 1 $tally] 0 9] {
      lassign $entry key times
      lassign [split $key ,] kind layer
      puts "  $times x $kind on $layer"
    }
    if {[llength $unread] > 0} {
      foreach line [lrange $unread 0 4] { puts "  unread line $line" }
      verdict violations FAIL "[grouped [llength $unread] {unread line}] in $report"
    } else {
      judge violations routing $count "[grouped $count {router violation}] in $report"
    }
  }
}

# setup and hold on the extracted wires, the slow corner beside the fast one as in routing
if {[selected slack]} {
  set spef $build/final.spef
  if {[info exists ::env(SPEF)]} { set spef $::env(SPEF) }
  if {![file readable $spef]} { cannot_run "parasitics $spef missing" }
  set slow_libs {}
  set fast_libs {}
  foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
                 SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group SS]
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group FF]
  }
  foreach lib $fast_libs { read_liberty $lib }
  set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
  set slow_blocks {}
  set fast_blocks {}
  foreach {name lef liberty} $blocks {
    set fast_view [regsub {_SS\.lib$} $liberty _FF.lib]
    if {$fast_view eq $liberty || ![file readable $fast_view]} { cannot_run "no fast view beside $liberty" }
    read_liberty $fast_view
    lappend slow_blocks $liberty
    lappend fast_blocks $fast_view
  }
  define_scene slow -liberty [concat $slow_libs $macro_libs $slow_blocks]
  define_scene fast -liberty [concat $fast_libs $macro_libs $fast_blocks]
  if {[catch {read_spef $spef} message]} { cannot_run "parasitics $spef unreadable: $message" }

  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} { cannot_run "no timed path (setup $setup, hold $hold)" }
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  set setup_misses [sta::endpoint_violation_count max]
  set hold_misses [sta::endpoint_violation_count min]
  judge setup slack [expr {$setup < 0}] [format "worst %.1f ps, tns %.1f ps, %s missed" $setup \
    [sta::total_negative_slack -max] [grouped $setup_misses end]]
  judge hold slack [expr {$hold < 0}] [format "worst %.1f ps, %s missed" $hold [grouped $hold_misses end]]
}

set failed {}
set allowed 0
foreach {check state} $verdicts {
  if {$state eq "FAIL"} { lappend failed $check }
  if {$state eq "ALLOWED"} { incr allowed }
}
set total [expr {[llength $verdicts] / 2}]
if {[llength $failed] > 0} {
  puts "FLOW GATE $level FAIL: [llength $failed] of $total checks failed ([join $failed {, }])"
  exit 1
}
puts "FLOW GATE $level PASS: $total of $total checks, $allowed of them by the pending list"
