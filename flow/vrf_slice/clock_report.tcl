# rising-edge arrival of a clock at a pin or port in one scene, midway between early and late; empty if none
proc clock_arrival {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return {} }
  return [expr {($early + $late) / 2.0}]
}

# register clock pins and macro clock pins of a clock, as two lists
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} { lappend registers $pin }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} { lappend macros $pin }
    }
  }
  return [list $registers $macros]
}

# count, least, mean and greatest arrival over pins
proc arrival_spread {clock pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $clock $pin $scene]
    if {$time ne ""} { lappend times $time }
  }
  if {[llength $times] == 0} { return {0 0 0 0} }
  set times [lsort -real $times]
  return [list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

# insertion delay of the registers and of the macros in each scene, the macros' lead on the registers, and skew
proc report_clock_tree {clock file} {
  lassign [clock_sinks $clock] registers macros
  set channel [open $file w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    lassign [arrival_spread $clock $registers $scene] count low mean high
    lassign [arrival_spread $clock $macros $scene] macro_count macro_low macro_mean macro_high
    puts $channel [format "%s: %d registers at %.1f to %.1f ps, mean %.1f; %d macro clock pins at %.1f to %.1f ps, mean %.1f; macros lead by %.1f ps" \
      $scene $count $low $high $mean $macro_count $macro_low $macro_high $macro_mean [expr {$mean - $macro_mean}]]
  }
  close $channel
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_clock_skew -setup -scenes $scene >> $file
    report_clock_skew -hold -scenes $scene >> $file
  }
  puts [exec cat $file]
}

# cells, slack in both scenes and the worst paths of a stage behind the tree
proc report_clocked_stage {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} { continue }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set file $::build/$name.report.txt
  set channel [open $file w]
  puts $channel "stage $name"
  puts $channel [format "cells %d, cell area %.1f um2" $cells $cell_area]
  puts $channel [format "setup wns %.1f ps, tns %.1f ps; hold worst %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $file
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} >> $file
  report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  puts [exec head -3 $file]
}
