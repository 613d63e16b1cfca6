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

# a fenced region of one box for the cells of owners whose value is key, less those already grouped or
# matching a pattern of exclude
proc fence_cells {name box owners key exclude} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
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
