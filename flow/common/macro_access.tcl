# the kit's register file abstract puts each M4 pin 0.024 um from the end of one of its own M4 supply rails, so a
# via dropped onto a pin reaches into the macro and breaks spacing against the rail and the macro's obstruction;
# V4 is blocked over a strip along the pin column, and the router reaches each pin along its own M4 track
proc block_macro_pin_vias {masters inside outside} {
  set block [ord::get_db_block]
  set cut [[ord::get_db_tech] findLayer V4]
  set dbu [$block getDbUnitsPerMicron]
  set in [expr {round($inside * $dbu)}]
  set out [expr {round($outside * $dbu)}]
  set strips 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set pins [lmap iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
      $iterm getBBox
    }]
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins { $pin xMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins { $pin xMax }]]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins { $pin yMin }]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins { $pin yMax }]]
    set box [$inst getBBox]
    if {$x0 - [$box xMin] < [$box xMax] - $x1} {
      odb::dbObstruction_create $block $cut [expr {$x0 - $out}] [expr {$y0 - $in}] [expr {$x1 + $in}] [expr {$y1 + $in}]
    } else {
      odb::dbObstruction_create $block $cut [expr {$x0 - $in}] [expr {$y0 - $in}] [expr {$x1 + $out}] [expr {$y1 + $in}]
    }
    incr strips
  }
  puts "macro pin via strips: $strips"
}
