# gatesyn tools/synth.tcl key=value ..
# keys: design (json), sdc, out (folder), threads, macros (kit macro names, comma separated),
# blocks (hardened blocks as name:liberty:lef, comma separated)
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: '$word' is not key=value"
  }
  set arg($key) $value
}
foreach key {design sdc out threads} {
  if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
set macros {}
if {[info exists arg(macros)] && $arg(macros) ne ""} {
  set macros [split $arg(macros) ,]
}
set blocks {}
if {[info exists arg(blocks)] && $arg(blocks) ne ""} {
  foreach item [split $arg(blocks) ,] { lappend blocks [split $item :] }
}

# design description
set channel [open $arg(design)]
set text [read $channel]
close $channel
proc json_strings {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} { return {} }
  set items {}
  foreach {all item} [regexp -all -inline {"([^"]*)"} $body] { lappend items $item }
  return $items
}
if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top]} {
  error "synth.tcl: no top in $arg(design)"
}
set files [json_strings $text files]
set includes [json_strings $text inc]
set defines [json_strings $text defines]
if {[llength $files] == 0} { error "synth.tcl: no files in $arg(design)" }

set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $arg(threads)

# libraries: LVT at SS, macros last
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach item $blocks {
  read_liberty [lindex $item 1]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach item $blocks {
  read_lef [lindex $item 2]
}
flow_source $platform/setRC.tcl

# cells left to layout or without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

set read_options {}
foreach dir $includes { lappend read_options -include $dir }
foreach define $defines { lappend read_options -define $define }
# a hardened block comes from its timing view, so its RTL is left out
foreach item $blocks {
  set files [lsearch -all -inline -not $files */[lindex $item 0].sv]
}
read_rtl -top $top {*}$read_options {*}$files
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize

file mkdir $arg(out)
write_netlist -flat -paths $arg(out)/1_synth.v
report_results > $arg(out)/1_synth.results.txt
report_cell_usage > $arg(out)/1_synth.cells.txt
report_estimate > $arg(out)/1_synth.estimate.txt
report_checks -path_count 20 > $arg(out)/1_synth.paths.txt
write_register_record -flat $arg(out)/1_synth.registers.tsv

# cells, registers and area by instance of the top
set channel [open $arg(out)/1_synth.v]
array set cells {}
array set registers {}
array set area {}
array set cell_area {}
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+([A-Za-z0-9_]+) (\S+) +\($} $line -> master name]} { continue }
  set name [string trimleft $name \\]
  set unit (top)
  regexp {^([^.]+)\.} $name -> unit
  if {![info exists cell_area($master)]} {
    set cell_area($master) [get_property [lindex [get_lib_cells */$master] 0] area]
  }
  incr cells($unit)
  if {![info exists area($unit)]} { set area($unit) 0.0; set registers($unit) 0 }
  set area($unit) [expr {$area($unit) + $cell_area($master)}]
  if {[regexp {^(DFF|SDF)} $master]} { incr registers($unit) }
}
close $channel
set channel [open $arg(out)/1_synth.modules.txt w]
puts $channel [format "%-24s %8s %10s %12s" instance cells registers area_um2]
set total_cells 0
set total_registers 0
set total_area 0.0
foreach unit [lsort [array names cells]] {
  puts $channel [format "%-24s %8d %10d %12.1f" $unit $cells($unit) $registers($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_registers $registers($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $channel [format "%-24s %8d %10d %12.1f" total $total_cells $total_registers $total_area]
close $channel
