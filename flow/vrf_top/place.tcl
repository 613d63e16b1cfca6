source flow/common/stage.tcl
open_stage 3_1_stitch

# settings and steering that only the present router takes are kept with the tools
proc hook {step} {
  uplevel #0 [list source $::env(PNR_HOOKS)/vrf_top_$step.tcl]
}
hook place

global_placement -timing_driven -density $place_density
release_regions

# global placement leaves some cells over the slices, and repair would buffer their nets round the slice
detailed_placement
estimate_parasitics -placement

# long nets to and from slice pins (the chains to the west edge, where the floorplan check wants their ports, and
# the dispatch buses) get evenly spaced strong repeaters, held from repair: its strings of BUFx3 ran at about
# 0.95 ps/um, against 0.6 for these, and were longer than the check's chain trace follows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the far end of a slice pin's net through a string of buffers: the driver of an input, which may have other
# loads, or the loads of an output, one or several; {buffers far_end}
proc far_end {iterm} {
  set buffers {}
  set net [$iterm getNet]
  set arrived $iterm
  set input [$iterm isInputSignal]
  while {1} {
    set driver NULL
    set loads {}
    foreach other [$net getITerms] {
      if {$other eq $arrived} { continue }
      if {[$other isOutputSignal]} { set driver $other } else { lappend loads $other }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { set driver $port } else { lappend loads $port }
    }
    if {$input} {
      if {$driver eq "NULL"} { return {} }
      if {[llength $loads] > 0 || [string match *dbBTerm* $driver] ||
          ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [list $buffers $driver]
      }
      set inst [$driver getInst]
      set arrived [$inst findITerm A]
    } else {
      if {[llength $loads] == 0} { return {} }
      if {[llength $loads] > 1} { return [list $buffers $loads] }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load] || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        return [list $buffers $loads]
      }
      set inst [$load getInst]
      set arrived [$inst findITerm Y]
    }
    lappend buffers $inst
    set net [$arrived getNet]
  }
}

set pins {}
foreach name $slice_names {
  foreach iterm [[$block findInst $name] getITerms] {
    foreach pattern $repeated_pins {
      if {[string match $pattern [[$iterm getMTerm] getName]]} { lappend pins $iterm; break }
    }
  }
}
set removed {}
set ends {}
foreach iterm $pins {
  set path [far_end $iterm]
  if {[llength $path] == 0} { continue }
  lassign $path buffers end
  foreach inst $buffers { lappend removed [$inst getName] }
  lappend ends $iterm $end
}
if {[llength $removed] > 0} { remove_buffers {*}$removed }

# the stages between the two ends of each net run level at a height of their own in the north band: on the straight
# line they stood over the slices, and legalizing piled them all into the rows just above the slices, where their
# routes then filled M6
set slice_box [[$block findInst [lindex $slice_names 0]] getBBox]
set lane_low [expr {[$slice_box yMax] + $slice_halo * $dbu}]
set lane_high [expr {[[$block getDieArea] yMax] - 2 * $core_margin * $dbu}]
set lane_count [expr {[llength $ends] / 2}]
# the chains whose logic end stands lowest get the lowest lanes, so that their climb to the band is short (run t48:
# 222 um from the far slice's decision logic, 113 um below its lane, to the first level stage)
set pairs {}
foreach {iterm end} $ends {
  set y 0.0
  foreach pin $end {
    lassign [centre $pin] px py
    set y [expr {$y + $py / [llength $end]}]
  }
  lappend pairs [list $iterm $end $y]
}
set ends {}
foreach pair [lsort -real -index 2 $pairs] { lappend ends [lindex $pair 0] [lindex $pair 1] }
set lane 0
set repeaters 0
set chains {}
foreach {iterm end} $ends {
  set y_lane [expr {$lane_low + ($lane + 0.5) * ($lane_high - $lane_low) / $lane_count}]
  incr lane
  # the load end: the slice pin for an input, the port or cell pins for an output, from their centre
  if {[$iterm isOutputSignal]} {
    set load $end
    set x0 0.0
    set y0 0.0
    foreach pin $end {
      lassign [centre $pin] x y
      set x0 [expr {$x0 + $x / [llength $end]}]
      set y0 [expr {$y0 + $y / [llength $end]}]
    }
    lassign [centre $iterm] x1 y1
  } else {
    set load $iterm
    lassign [centre $iterm] x0 y0
    lassign [centre $end] x1 y1
  }

  # one repeater at each end and one every pitch between, placed from the load end back
  set chain {}
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $dbu / $repeater_pitch)) + 1}]
  for {set stage 0} {$stage < $count} {incr stage} {
    set share [expr {0.01 + 0.98 * $stage / double($count - 1)}]
    set load_pin {}
    foreach pin $load {
      if {[string match *dbBTerm* $pin]} {
        lappend load_pin [get_ports [$pin getName]]
      } else {
        lappend load_pin [get_pins [pin_name $pin]]
      }
    }
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    if {$stage > 0 && $stage < $count - 1} { set y $y_lane }
    insert_buffer -load_pins $load_pin -buffer_cell $repeater \
      -location [list [expr {($x0 + $share * ($x1 - $x0)) / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name repeater -net_name repeated
    foreach pin [[[lindex $load 0] getNet] getITerms] {
      if {[$pin isOutputSignal]} { set inst [$pin getInst] }
    }
    lappend chain $inst
    set load [$inst findITerm A]
    incr repeaters
  }
  foreach inst $chain {
    $inst setDoNotTouch 1
    [[$inst findITerm A] getNet] setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  lappend chains [list $chain $y_lane]
}
puts "repeaters on slice pin nets: $repeaters for [expr {[llength $ends] / 2}] nets, in place of [llength $removed] buffers"
hook repeaters

# the test inputs stand under case analysis, which buffer_ports passes over: each gets its port buffer here, and
# its buffer tree from the hook's repair
buffer_ports
foreach port $test_ports {
  lassign [centre [$block findBTerm $port]] x y
  insert_buffer -net [get_nets $port] -buffer_cell $test_port_buffer -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name test_port -net_name test_port
}

# each north-edge data input reaches its register next to its pin, and its delay counts from the registers' mean
# arrival through the early derate while the register captures through the late one: with about 600 ps of tree
# that wants some 80 ps of padding at SS. Its port buffer becomes a delay cell here, while the north band still
# has room for it (hold repair after global routing found the rows there packed). One cell takes about 80 ps at SS
# and 35 ps at FF; two (runs t32 to t37) took 165 ps at SS, beyond the need, on paths such as ld_warp[3] to
# load_send[3] that missed setup by 168 ps in run t37, and the repairs may not take them out
set port_hold 0
foreach port [get_ports $port_hold_ports] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
  if {[llength $loads] != 1} { continue }
  set buffer [get_cells -of_objects $loads]
  if {![string match input* [get_name $buffer]]} { continue }
  replace_cell $buffer $port_hold_cell
  incr port_hold
}

# so does every other input whose port buffer feeds register data pins alone, as it has no logic on its way and
# the full period less its budget for setup: in run t41 the repairs could not pad the scan inputs of the top's own
# chains (scan_in[147] to u_regs.ops[107], -84.2 ps at global route), and on the extracted wires of run t42
# br_taken reached the stack's outcome register through its port buffer alone, 66 ps short of hold at SS, and
# op_data the dispatch's, 75 ps. A second delay cell on the north inputs (run t43) crowded the north band so that
# the routes stretched the tree over 143 ps
set direct_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
  if {[lsearch -exact $clock_ports $name] >= 0 || [lsearch -exact $test_ports $name] >= 0} { continue }
  if {[string match apb_* $name] || $name eq "presetn" || $name eq "pclk"} { continue }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { continue }
  set buffer [[lindex $loads 0] getInst]
  if {![string match input* [$buffer getName]] || [[$buffer getMaster] getName] eq $port_hold_cell} { continue }
  set registers 1
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ni {D SI}} {
      set registers 0
      break
    }
  }
  if {!$registers} { continue }
  replace_cell [$buffer getName] $port_hold_cell
  incr direct_inputs
}
set_dont_touch [get_cells {input*} -filter "ref_name==$port_hold_cell"]
puts "inputs with a delay cell: $port_hold by name, $direct_inputs more that feed registers alone"

# an input whose port buffer feeds registers and logic gets its delay cell on the registers' branch alone, where
# their setup has room for it: hold repair on the routed database padded such a port's whole net, ahead of the
# stack's compare (run t46: three hold buffers on op_data[31], whose compare into g_probe[0].below_hit_q[3] went
# from -92.6 to -102.7 ps in flat timing)
set branch_holds 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
  if {[lsearch -exact $clock_ports $name] >= 0 || [lsearch -exact $test_ports $name] >= 0} { continue }
  if {[string match apb_* $name] || $name eq "presetn" || $name eq "pclk"} { continue }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} { continue }
  set buffer [[lindex $loads 0] getInst]
  if {![string match input* [$buffer getName]] || [[$buffer getMaster] getName] eq $port_hold_cell} { continue }
  set registers {}
  set logic 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}} {
      set pin [get_pins [pin_name $iterm]]
      set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$path ne "" && [get_property $path slack] > $branch_hold_setup} { lappend registers $iterm }
    } else {
      set logic 1
    }
  }
  if {!$logic || ![llength $registers]} { continue }
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $registers {
    lassign [centre $iterm] px py
    set x [expr {$x + $px / [llength $registers]}]
    set y [expr {$y + $py / [llength $registers]}]
    lappend pins [get_pins [pin_name $iterm]]
  }
  insert_buffer -load_pins $pins -buffer_cell $port_hold_cell -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name branch_hold -net_name branch_hold
  incr branch_holds
}
set_dont_touch [get_cells -quiet {branch_hold*}]
puts "inputs with a delay cell on their registers' branch: $branch_holds"

# the repeaters stand on straight lines over the slices until they are legalized
detailed_placement
estimate_parasitics -placement
hook ports
repair_design
repair_timing -setup
detailed_placement

# each chain is spaced evenly again between its ends as they now stand, and its stages are fixed: the ends move
# after the chain is drawn, legalizing pushes stages out of the crowded west column, and the tree's repair moves
# them further (run t47: 257 um from the far slice's decision logic to the second stage into
# u_slice3/op_mask[25], 189 ps on global routes)
foreach record $chains {
  lassign $record chain y_lane
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set x0 0.0
  set y0 0.0
  set ends {}
  foreach pin [[[$first findITerm Y] getNet] getITerms] {
    if {![$pin isOutputSignal]} { lappend ends $pin }
  }
  foreach pin [[[$first findITerm Y] getNet] getBTerms] { lappend ends $pin }
  foreach pin $ends {
    lassign [centre $pin] x y
    set x0 [expr {$x0 + $x / [llength $ends]}]
    set y0 [expr {$y0 + $y / [llength $ends]}]
  }
  set source NULL
  foreach pin [[[$last findITerm A] getNet] getITerms] {
    if {[$pin isOutputSignal]} { set source $pin }
  }
  foreach pin [[[$last findITerm A] getNet] getBTerms] { set source $pin }
  if {$source eq "NULL" || [llength $ends] == 0} { continue }
  lassign [centre $source] x1 y1
  set count [llength $chain]
  for {set stage 0} {$stage < $count} {incr stage} {
    set share [expr {$count > 1 ? 0.01 + 0.98 * $stage / double($count - 1) : 0.5}]
    set y [expr {$y0 + $share * ($y1 - $y0)}]
    if {$stage > 0 && $stage < $count - 1} { set y $y_lane }
    [lindex $chain $stage] setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y)}]
  }
}
detailed_placement
foreach record $chains {
  foreach inst [lindex $record 0] { $inst setPlacementStatus FIRM }
}
check_placement
estimate_parasitics -placement

source flow/common/reports.tcl
report_stage 3_2_place
save_stage 3_2_place
