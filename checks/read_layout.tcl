# sourced by the layout measurements: reads the kit's LEFs, any LEFS given and the DEF, or ends the run with
# CHECK_NAME CANNOT RUN

proc cannot_run {reason} {
  puts "$::check_name CANNOT RUN: $reason"
  exit 2
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# 81204 as 81,204
proc grouped {count} {
  set text [format %d $count]
  while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
  return $text
}

proc plural {count noun} {
  return [expr {$count == 1 ? $noun : "${noun}s"}]
}

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  cannot_run "DEF not given or not readable"
}
if {![info exists ::env(FLOW_HOME)]} {
  cannot_run "FLOW_HOME not set"
}

set lefs {}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach name {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
              asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64} {
  lappend lefs $lef_dir/$name.lef
}
if {[info exists ::env(LEFS)]} {
  set lefs [concat $lefs $::env(LEFS)]
}
foreach lef $lefs {
  if {![file readable $lef]} { cannot_run "LEF $lef missing" }
  if {[catch {read_lef $lef} message]} { cannot_run "LEF $lef unreadable: $message" }
}
if {[catch {read_def $::env(DEF)} message]} {
  cannot_run "DEF $::env(DEF) unreadable: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "no design in $::env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# every component of the file must have been read, or the counts below are short
proc check_components {} {
  set channel [open $::env(DEF)]
  set declared ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} { break }
  }
  close $channel
  if {$declared eq ""} {
    cannot_run "no COMPONENTS section in $::env(DEF)"
  }
  set read [llength [$::block getInsts]]
  if {$read != $declared} {
    cannot_run "$declared components in the DEF, $read read (masters missing from the LEFs?)"
  }
}
