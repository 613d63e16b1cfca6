# owner of each cell by its fan-out: the key of the one seed group that it alone feeds, or -1 for several;
# seeds are {net key} pairs, and the walk goes back from them through every input but clocks and scan pins
proc exclusive_fanin {seeds} {
  array set owner {}
  set work $seeds
  while {[llength $work] > 0} {
    set next {}
    foreach item $work {
      lassign $item net key
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        if {[info exists owner($name)]} {
          if {$owner($name) == $key || $owner($name) == -1} { continue }
          set key -1
        }
        set owner($name) $key
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [[$input getMTerm] getName] in {CLK SE SI}} { continue }
          set input_net [$input getNet]
          if {$input_net ne "NULL"} { lappend next [list $input_net $key] }
        }
      }
    }
    set work $next
  }
  return [array get owner]
}

# a fenced region of one box, or a list of boxes, for the cells of owners whose value is key, less those already
# grouped or matching a pattern of exclude
proc fence_cells {name boxes owners key exclude} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength [lindex $boxes 0]] == 1} { set boxes [list $boxes] }
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach {cell value} $owners {
    if {$value != $key} { continue }
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $cell]} { set excluded 1 }
    }
    set inst [$block findInst $cell]
    if {$excluded || [$inst getGroup] ne "NULL"} { continue }
    $group addInst $inst
    incr count
  }
  return $count
}

# owners of the cells whose names match patterns, and of the cells without a unit in their name that mostly
# meet those cells: synthesis moves logic across unit borders, and such a cell left outside its unit's region
# is pushed to the region's edge; nets of more than fanout_limit pins are not counted
proc owners_with_neighbours {patterns exclude key rounds fanout_limit} {
  set block [ord::get_db_block]
  array set member {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set member($name) 1; break }
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set added {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[info exists member($name)] || [string first . $name] >= 0} { continue }
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set pins [$net getITerms]
        if {[llength $pins] > $fanout_limit} { continue }
        foreach other $pins {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} { continue }
          if {[info exists member([$other_inst getName])]} { incr inside } else { incr outside }
        }
      }
      if {$inside > $outside} { lappend added $name }
    }
    if {[llength $added] == 0} { break }
    foreach name $added { set member($name) 1 }
  }
  set owners {}
  foreach name [array names member] { lappend owners $name $key }
  return $owners
}
