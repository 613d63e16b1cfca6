source flow/common/stage.tcl
open_stage 3_2_place
source flow/vrf_slice/clock_report.tcl

# fast corner beside the slow one, for hold
set slow_libs {}
set fast_libs {}
foreach group {AO_LVT_%s_nldm_211120.lib.gz INVBUF_LVT_%s_nldm_220122.lib.gz OA_LVT_%s_nldm_211120.lib.gz
               SIMPLE_LVT_%s_nldm_211120.lib.gz SEQ_LVT_%s_nldm_220123.lib} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group SS]
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[format $group FF]
}
foreach lib $fast_libs { read_liberty $lib }
set macro_libs [lmap macro $macros { string cat $platform/lib/NLDM/$macro.lib }]
define_scene slow -liberty [concat $slow_libs $macro_libs]
define_scene fast -liberty [concat $fast_libs $macro_libs]
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $clock_port] getNet]
set_wire_rc -clock -layer M5

# bank clock gates: off the register tree, each midway between the clock pins of its two macros
set bank_gates {}
set gate_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![[[$iterm getInst] getMaster] isBlock]} { incr registers; continue }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$registers > 0 || [llength $xs] == 0} { continue }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [[$inst getMaster] getWidth]) / 2}]
  $inst setLocation $x [tcl::mathfunc::min {*}$ys]
  lappend bank_gates $inst
  lappend gate_nets [$net getName]
}
set branch_net [odb::dbNet_create $block ${clock_port}_banks]
foreach inst $bank_gates {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $branch_net
}
detailed_placement
puts "bank clock gates off the register tree: [llength $bank_gates]"

# register tree; options that bound skew come from CTS_ARGS
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} { set cts_args $::env(CTS_ARGS) }
estimate_parasitics -placement
clock_tree_synthesis {*}$cts_args

# bank branch: a root buffer amid the gates, leaf buffers at the macro pins, then a tree to the gates
set xs [lmap inst $bank_gates { lindex [$inst getLocation] 0 }]
set ys [lmap inst $bank_gates { lindex [$inst getLocation] 1 }]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_banks]
$root setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $branch_net
clock_tree_synthesis -clk_nets $gate_nets {*}$cts_args
clock_tree_synthesis -clk_nets [$branch_net getName] {*}$cts_args
detailed_placement

# register tree nets that carry the clock upright, with their drivers' output pins
set taps {}
set work [list $clock_net 0]
while {[llength $work] > 0} {
  set next {}
  foreach {net inverted} $work {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {$inst eq $root || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
      set out_net NULL
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { set out_net [$out getNet]; set out_pin [$inst getName]/[[$out getMTerm] getName] }
      }
      if {$out_net eq "NULL"} { continue }
      set flipped [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
      lappend next $out_net $flipped
      if {!$flipped} { lappend taps [list $out_net $out_pin] }
    }
  }
  set work $next
}

# the branch hangs where its macros come out ahead of the registers by the lead: read data leaves a macro
# 218 ps after its edge, and its inputs need 50 ps of hold
set macro_lead 50.0
set macro_lead_tolerance 8.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_sinks $clock_port] registers macro_pins
set tried {}
for {set round 0} {$round < 4} {incr round} {
  set tap_net [[$root findITerm A] getNet]
  set register_mean [lindex [arrival_spread $clock_port $registers slow] 2]
  set macro_mean [lindex [arrival_spread $clock_port $macro_pins slow] 2]
  set lead [expr {$register_mean - $macro_mean}]
  puts [format "branch on %s: macros lead the registers by %.1f ps" [$tap_net getName] $lead]
  dict set tried [$tap_net getName] [list $tap_net $lead]
  if {abs($lead - $macro_lead) <= $macro_lead_tolerance} { break }

  set driver [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == output"]
  if {[llength $driver] == 0} { set driver [get_ports $clock_port] }
  set wanted [expr {[clock_arrival $clock_port $driver slow] + $lead - $macro_lead}]
  set best {}
  set best_gap 1e9
  foreach tap $taps {
    lassign $tap net pin
    if {[dict exists $tried [$net getName]]} { continue }
    set time [clock_arrival $clock_port [get_pins $pin] slow]
    if {$time ne "" && abs($time - $wanted) < $best_gap} {
      set best_gap [expr {abs($time - $wanted)}]
      set best $net
    }
  }
  if {$best eq ""} { break }
  [$root findITerm A] disconnect
  [$root findITerm A] connect $best
  estimate_parasitics -placement
}

# the latest tap that still leads enough, then buffers in front of the root for the rest
set chosen {}
dict for {name entry} $tried {
  set lead [lindex $entry 1]
  if {$lead < $macro_lead - $macro_lead_tolerance} { continue }
  if {$chosen eq "" || $lead < [lindex $chosen 1]} { set chosen $entry }
}
if {$chosen eq ""} {
  dict for {name entry} $tried {
    if {$chosen eq "" || [lindex $entry 1] > [lindex $chosen 1]} { set chosen $entry }
  }
}
lassign $chosen tap_net lead
if {$tap_net ne [[$root findITerm A] getNet]} {
  [$root findITerm A] disconnect
  [$root findITerm A] connect $tap_net
}
lassign [$root getLocation] root_x root_y
set pads 0
while {$lead > $macro_lead + $macro_lead_tolerance && $pads < 4} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$root getName]/A] -buffer_name clkbuf_banks_pad \
    -net_name clk_banks_pad -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  incr pads
  estimate_parasitics -placement
  set lead [expr {[lindex [arrival_spread $clock_port $registers slow] 2] - [lindex [arrival_spread $clock_port $macro_pins slow] 2]}]
}
detailed_placement
puts [format "bank branch on %s behind %d buffers: macros lead the registers by %.1f ps" [$tap_net getName] $pads $lead]

# the window's registers that take op_ and op_mask straight from the pins, and the clock gates of its entries, whose
# enables come from op_data: their budgets count from the late mean clock arrival, while the register tree clocks them
# ahead of it (about 50 ps for the registers and 160 ps for the gates in run r23) and the early derate takes about
# 40 ps more; each leaf that reaches them gets buffers of its own, ahead of timing repair. The match registers take
# one buffer only, since the select loop behind them starts there too. Paths out of the entries' registers had more
# than 200 ps to spare (run s28)
set late_capture {
  {u_regroup.g_match_row*.same*} 1
  {u_regroup.loaded_nonempty* u_regroup.loaded_pairs* u_regroup.tail* u_regroup.occupied*} 2
  {u_regroup.g_entry*.u_gate.u_icg} 2
}
set late_capture_buffer BUFx2_ASAP7_75t_L
foreach {patterns stages} $late_capture {
  set skewed 0
  set late_leaves [dict create]
  foreach inst [$block getInsts] {
    set late 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { set late 1 }
    }
    if {!$late} { continue }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    dict lappend late_leaves [[$pin getNet] getName] [get_pins "[$inst getName]/CLK"]
  }
  dict for {net pins} $late_leaves {
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell $late_capture_buffer -load_pins $pins -buffer_name clkbuf_late -net_name clk_late
    }
    incr skewed [llength $pins]
  }
  puts "clocked $stages buffers later: $skewed sinks of $patterns on [dict size $late_leaves] leaves"
}
detailed_placement

# port budgets against the built tree
set clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# hold repair runs with the scan enable free, so that shift paths (QN to SI) are mended too, and with a margin
# for extracted wires and for flat timing at the top
set hold_margin 6.0
repair_timing -setup
unset_case_analysis [get_ports $scan_enable]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_tree $clock_port $build/4_cts.clock.txt
report_clocked_stage 4_cts
save_stage 4_cts
