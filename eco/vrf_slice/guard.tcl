# environment: LEVEL, BUILD_DIR (the ECO's stages), BASE_DB (the routed base), SDC
set clock_tree_built 1
source flow/common/stage.tcl
read_db $env(BASE_DB)
read_sdc $env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set warps 8
set columns 16
set depth 4
set added {}
set added_names {}
set flops {}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

# registers by their RTL names, from the instance names that synthesis gave
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_[^$]+)\$_} [$inst getName] -> name]} { dict set registers [string map {\\ {}} $name] $inst }
}

# each register is a scan flop with QN alone, so its net carries the complement of the stored bit
proc register_complement {name} {
  if {![dict exists $::registers $name]} { error "no register $name" }
  set inst [dict get $::registers $name]
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} { error "$name is a [[$inst getMaster] getName]" }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "$name drives no net" }
  return $net
}

# a cell of the guard in the regroup's name space, with brackets escaped as the netlist reader keeps them
proc add_cell {cell name output} {
  set master [$::db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} { error "no cell $cell" }
  set inst [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} u_regroup.$name]]
  if {$inst eq "NULL"} { error "u_regroup.$name exists already" }
  lappend ::added $inst
  dict set ::added_names [$inst getName] 1
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} u_regroup.$output]]
  if {$net eq "NULL"} { error "net u_regroup.$output exists already" }
  return [list $inst $net]
}

# a gate, named after the net that it drives
proc gate {cell name args} {
  lassign [add_cell $cell $name $name] inst output
  foreach {pin net} $args { [$inst findITerm $pin] connect $net }
  [$inst findITerm Y] connect $output
  return $output
}

# a register of the guard, whose QN net carries its complement; clock and scan are joined once it is placed
proc flop {name} {
  lassign [add_cell SDFHx1 $name ${name}_n] inst output
  lappend ::flops $inst
  [$inst findITerm QN] connect $output
  return $output
}

proc any_of {name nets} {
  set count [llength $nets]
  if {$count == 1} { return [lindex $nets 0] }
  if {$count > 4} {
    set parts {}
    for {set first 0} {$first < $count} {incr first 4} {
      lappend parts [any_of ${name}_[expr {$first / 4}] [lrange $nets $first [expr {$first + 3}]]]
    }
    return [any_of $name $parts]
  }
  set pins {}
  foreach pin {A B C D} net $nets {
    if {$net ne ""} { lappend pins $pin $net }
  }
  return [gate OR${count}x[expr {$count == 2 ? 2 : 1}] $name {*}$pins]
}

proc none_of {name nets} {
  switch [llength $nets] {
    1 { return [gate INVx1 $name A [lindex $nets 0]] }
    2 { return [gate NOR2x1 $name A [lindex $nets 0] B [lindex $nets 1]] }
    3 { return [gate NOR3x1 $name A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2]] }
  }
  error "none_of takes up to three nets"
}

proc not_all {name nets} {
  switch [llength $nets] {
    1 { return [gate INVx1 $name A [lindex $nets 0]] }
    2 { return [gate NAND2x1 $name A [lindex $nets 0] B [lindex $nets 1]] }
    3 { return [gate NAND3x1 $name A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2]] }
  }
  error "not_all takes up to three nets"
}

proc all_of {name nets} {
  switch [llength $nets] {
    1 { return [lindex $nets 0] }
    2 { return [gate AND2x2 $name A [lindex $nets 0] B [lindex $nets 1]] }
    3 { return [gate AND3x1 $name A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2]] }
    4 { return [gate AND4x1 $name A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3]] }
  }
  error "all_of takes up to four nets"
}

# an and of many nets in levels of up to five inputs, evenly grouped, the last gate strong for a wide load
proc all_wide {name nets {level 0}} {
  set count [llength $nets]
  if {$count == 1} { return [lindex $nets 0] }
  set groups [expr {($count + 4) / 5}]
  set outputs {}
  set first 0
  for {set group 0} {$group < $groups} {incr group} {
    set size [expr {$count / $groups + ($group < $count % $groups)}]
    set part [lrange $nets $first [expr {$first + $size - 1}]]
    incr first $size
    set cell AND${size}x1
    if {$groups == 1} { set cell [dict get {2 AND2x6 3 AND3x4 4 AND4x2 5 AND5x2} $size] }
    set pins {}
    foreach pin {A B C D E} net $part {
      if {$net ne ""} { lappend pins $pin $net }
    }
    lappend outputs [gate $cell [expr {$groups == 1 ? $name : "${name}_$level\[$group\]"}] {*}$pins]
  }
  return [all_wide $name $outputs [expr {$level + 1}]]
}

# an or on the select path: NOR gates over groups of up to three and NAND gates over those, short levels where an
# OR4 tree takes two long ones. The NAND outputs are returned, for a gate that takes them as separate terms
proc some_soon {name nets} {
  set count [llength $nets]
  set groups [expr {($count + 2) / 3}]
  set none {}
  set first 0
  for {set group 0} {$group < $groups} {incr group} {
    set size [expr {$count / $groups + ($group < $count % $groups)}]
    lappend none [none_of ${name}_none\[$group\] [lrange $nets $first [expr {$first + $size - 1}]]]
    incr first $size
  }
  set some {}
  for {set first 0} {$first < $groups} {incr first 3} {
    lappend some [not_all ${name}_some\[[expr {$first / 3}]\] [lrange $none $first [expr {$first + 2}]]]
  }
  return $some
}

proc any_soon {name nets} {
  return [any_of $name [some_soon $name $nets]]
}

# an input port's net behind the port's buffers
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { break }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# a load moves to another net; both nets are rerouted
set touched {}
proc move_load {iterm net} {
  dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
  dict set ::touched [$net getName] $net
  $iterm disconnect
  $iterm connect $net
}

proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# the select loop's kept nets, by the names that the netlist reader keeps
set kept_nets {^u_regroup\.(ready|lead|in_group)\\\[[0-9]+\\\]$}

# the guard joins the loop at the lead and the group. Synthesis or repair can merge or rebuild such a net away,
# and the guard cannot join the loop without it, so every missing one is listed before any edit
set missing {}
foreach name {lead in_group} {
  for {set warp 0} {$warp < $warps} {incr warp} {
    if {[$block findNet u_regroup.$name\[$warp\]] eq "NULL"} { lappend missing u_regroup.$name\[$warp\] }
  }
}
if {[llength $missing] > 0} { error "kept nets missing on the base: [join $missing {, }]" }

# kept nets that the base holds against change are released while the guard joins them, and held again after
set kept {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [regexp $kept_nets [$net getName]]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}
puts "kept nets released: [llength $kept]"

# the group's fan-in cone, back to registers and kept nets
set cone {}
set work [lmap warp {0 1 2 3 4 5 6 7} { driver [named_net u_regroup.in_group\[$warp\]] }]
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL" || [dict exists $cone [$inst getName]] || [sequential $inst]} { continue }
  dict set cone [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [regexp $kept_nets [$net getName]]} { continue }
    lappend work [driver $net]
  }
}
puts "cells in the group's fan-in cone: [dict size $cone]"

# fillers out, and incremental routing over every edit from here on
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
remove_fillers
set_routing_layers -signal $routing_layers -clock M4-M6
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental

# guard registers
set count_n {}
set pointer_n {}
for {set bit 0} {$bit < 3} {incr bit} { lappend count_n [flop guard_count\[$bit\]] }
for {set bit 0} {$bit < 3} {incr bit} { lappend pointer_n [flop guard_pointer\[$bit\]] }
set reset [port_net rst_n]
set reset_high [gate INVx1 guard_reset A $reset]

# ready heads by their kept nets, or from their registers where synthesis or repair has not kept the net
set loaded_nonempty_n [register_complement u_regroup.loaded_nonempty]
set ready {}
for {set warp 0} {$warp < $warps} {incr warp} {
  set net [$block findNet u_regroup.ready\[$warp\]]
  if {$net eq "NULL"} {
    set net [gate OAI21x1 guard_ready\[$warp\] A1 [register_complement u_regroup.loaded\[$warp\]] \
      A2 $loaded_nonempty_n B [register_complement u_regroup.ready_kept\[$warp\]]]
    puts "u_regroup.ready\[$warp\] formed from its registers"
  }
  lappend ready $net
}

# merge
set issue_valid [gate INVx1 guard_issue_valid A [register_complement u_regroup.iss_valid]]
set step [gate AOI21x1 guard_step A1 $issue_valid A2 [register_complement u_regroup.iss_last] \
  B [register_complement u_operand_out.go]]
set ready_low [any_of guard_ready_low [lrange $ready 0 3]]
set ready_high [any_of guard_ready_high [lrange $ready 4 7]]
set merge [gate OA21x2 merge A1 $ready_low A2 $ready_high B $step]
set merge_n [gate INVx1 merge_n A $merge]
set seventh [gate NOR3x1 guard_seventh A [lindex $count_n 0] B [lindex $count_n 1] C [lindex $count_n 2]]

# round counter
set carry $merge
set count_next {}
for {set bit 0} {$bit < 3} {incr bit} {
  if {$bit > 0} {
    set carry [none_of guard_carry\[$bit\] [concat [list $merge_n] [lrange $count_n 0 [expr {$bit - 1}]]]]
  }
  set toggled [gate XNOR2x1 guard_toggle\[$bit\] A [lindex $count_n $bit] B $carry]
  lappend count_next [gate AND2x2 guard_count_next\[$bit\] A $toggled B $reset]
}

# full masks of the window entries, one flag each behind the entry's clock gate
set mask {}
for {set bit 0} {$bit < 2 * $columns} {incr bit} { lappend mask [port_net op_mask\[$bit\]] }
set full_mask [all_wide guard_full_mask $mask]
set flags {}
set flags_n {}
for {set entry 0} {$entry < $warps * $depth} {incr entry} {
  lassign [add_cell SDFHx1 g_entry\[$entry\].full g_entry\[$entry\].full_n] flag flag_n
  [$flag findITerm D] connect $full_mask
  [$flag findITerm QN] connect $flag_n
  lappend flags $flag
  lappend flags_n $flag_n
}

# diverged heads: pending threads neither none nor all 32. A head whose entry holds a full mask lacks threads
# only once a pair has been issued, which a head loaded at the last edge cannot have
set diverged {}
for {set warp 0} {$warp < $warps} {incr warp} {
  set kept_n {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend kept_n [register_complement u_regroup.pending_kept\[$warp\]\[$column\]]
  }
  lassign [some_soon guard_kept_gap\[$warp\] $kept_n] kept_gap_low kept_gap_high
  set entry [expr {$warp * $depth}]
  set entry_gap {}
  foreach {low high} {0 1 2 3} {
    lappend entry_gap [gate OA22x2 guard_mask_gap\[$warp\]\[[expr {$low / 2}]\] \
      A1 [register_complement u_regroup.read_head\[$warp\]\[$low\]] A2 [lindex $flags_n [expr {$entry + $low}]] \
      B1 [register_complement u_regroup.read_head\[$warp\]\[$high\]] B2 [lindex $flags_n [expr {$entry + $high}]]]
  }
  set loaded_n [register_complement u_regroup.pending_loaded\[$warp\]]
  set head_ready [lindex $ready $warp]
  lappend diverged [gate AO333x2 diverged\[$warp\] A1 $head_ready A2 [lindex $entry_gap 0] A3 [lindex $entry_gap 1] \
    B1 $head_ready B2 $loaded_n B3 $kept_gap_low C1 $head_ready C2 $loaded_n C3 $kept_gap_high]
}

# guard: the eighth merge with a diverged warp. A diverged warp is ready, so the step stands for the merge here,
# which takes the ready warps' or off the select path
set any_diverged [any_soon guard_any_diverged $diverged]
set eighth [gate AND2x6 guard_eighth A $seventh B $step]
set guard [gate AND2x2 guard A $eighth B $any_diverged]
set keep [dict create lead [gate NAND2x2 guard_keep_lead A $eighth B $any_diverged] \
  in_group [gate NAND2x2 guard_keep_group A $eighth B $any_diverged]]

# warps after the pointer, from the pointer's complement
lassign $pointer_n pointer0_n pointer1_n pointer2_n
set after [list {} \
  [gate AND3x1 after_pointer\[1\] A $pointer0_n B $pointer1_n C $pointer2_n] \
  [gate AND2x2 after_pointer\[2\] A $pointer1_n B $pointer2_n] \
  [gate OA21x2 after_pointer\[3\] A1 $pointer0_n A2 $pointer1_n B $pointer2_n] \
  $pointer2_n \
  [gate AO21x1 after_pointer\[5\] A1 $pointer0_n A2 $pointer1_n B $pointer2_n] \
  [gate OR2x2 after_pointer\[6\] A $pointer1_n B $pointer2_n] \
  [gate OR3x1 after_pointer\[7\] A $pointer0_n B $pointer1_n C $pointer2_n]]

# no diverged warp after the pointer, as NAND2 terms of single warps and AOI22 terms of pairs from warp 1 on
set after_single {}
set after_pair {}
foreach warp {1 3 5 7} {
  set pins [list [lindex $diverged $warp] [lindex $after $warp]]
  dict set after_single $warp [gate NAND2x1 guard_none_after_at\[$warp\] A [lindex $pins 0] B [lindex $pins 1]]
  if {$warp + 1 < $warps} {
    dict set after_pair $warp [gate AOI22x1 guard_none_after_pair\[$warp\] A1 [lindex $pins 0] A2 [lindex $pins 1] \
      B1 [lindex $diverged [expr {$warp + 1}]] B2 [lindex $after [expr {$warp + 1}]]]
  }
}
proc after_terms {warp} {
  set parts {}
  for {set first 1} {$first + 1 < $warp} {incr first 2} { lappend parts [dict get $::after_pair $first] }
  if {$warp % 2 == 0} { lappend parts [dict get $::after_single [expr {$warp - 1}]] }
  return $parts
}

# no diverged warp, as inverters of single warps and NOR2 terms of pairs from warp 0 on
set below_single {}
set below_pair {}
foreach warp {0 2 4 6} {
  dict set below_single $warp [gate INVx1 guard_none_at\[$warp\] A [lindex $diverged $warp]]
  if {$warp + 2 < $warps} {
    dict set below_pair $warp [gate NOR2x1 guard_none_pair\[$warp\] A [lindex $diverged $warp] \
      B [lindex $diverged [expr {$warp + 1}]]]
  }
}
proc below_terms {warp} {
  set parts {}
  for {set first 0} {$first + 1 < $warp} {incr first 2} { lappend parts [dict get $::below_pair $first] }
  if {$warp % 2} { lappend parts [dict get $::below_single [expr {$warp - 1}]] }
  return $parts
}

# chosen: the lowest diverged warp after the pointer, else the lowest diverged warp
set none_after [all_of guard_none_after [after_terms $warps]]
set chosen [list [gate AND2x2 chosen\[0\] A [lindex $diverged 0] B $none_after]]
lappend chosen [gate AO32x1 chosen\[1\] A1 [lindex $diverged 1] A2 $none_after \
  A3 [all_of guard_none_below\[1\] [below_terms 1]] \
  B1 [lindex $diverged 1] B2 [lindex $after 1]]
for {set warp 2} {$warp < $warps} {incr warp} {
  lappend chosen [gate AO33x2 chosen\[$warp\] A1 [lindex $diverged $warp] A2 $none_after \
    A3 [all_of guard_none_below\[$warp\] [below_terms $warp]] \
    B1 [lindex $diverged $warp] B2 [lindex $after $warp] \
    B3 [all_of guard_none_after_below\[$warp\] [after_terms $warp]]]
}

# pointer: the chosen warp at a guard merge, 7 in reset
set pointer_next {}
for {set bit 0} {$bit < 3} {incr bit} {
  set members {}
  for {set warp 0} {$warp < $warps} {incr warp} {
    if {($warp >> $bit) & 1} { lappend members [lindex $chosen $warp] }
  }
  set index [any_of chosen_warp\[$bit\] $members]
  set stay [gate NOR2x1 guard_pointer_stay\[$bit\] A $guard B [lindex $pointer_n $bit]]
  lappend pointer_next [gate AO211x2 guard_pointer_next\[$bit\] A1 $guard A2 $index B $stay C $reset_high]
}

foreach inst [lrange $flops 0 2] next $count_next { [$inst findITerm D] connect $next }
foreach inst [lrange $flops 3 5] next $pointer_next { [$inst findITerm D] connect $next }

# lead and group of the issue: the chosen warp at a guard merge, else the kept nets. Each mux is an AOI22, which
# gives the complement, and an inverter, or the AOI22 alone where that serves.
proc issue_mux {select warp} {
  set pins [list A1 $::eighth A2 [lindex $::chosen $warp] B1 [dict get $::keep $select] \
    B2 [named_net u_regroup.$select\[$warp\]]]
  set name [dict get {lead issue_lead in_group issue_group} $select]
  return [gate AOI22x1 ${name}_n\[$warp\] {*}$pins]
}

# the group's loads all move behind its mux
for {set warp 0} {$warp < $warps} {incr warp} {
  set old [named_net u_regroup.in_group\[$warp\]]
  set loads {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0 || [llength [$old getBTerms]] > 0} { error "[$old getName] has no loads, or a port" }
  set new [gate INVx6 issue_group\[$warp\] A [issue_mux in_group $warp]]
  foreach iterm $loads { move_load $iterm $new }
  puts "[$old getName]: [llength $loads] loads moved to [$new getName]"
}

# the group is still worked out from the kept lead, as in the RTL, so only the lead's loads outside the group's
# cone move. Repair leaves buffers and inverters of the lead inside the cone that also feed other logic; their
# loads outside the cone move to the issue's lead, or to its complement behind an odd count of inverters. Any
# other cell of that kind would need a copy, which is refused
proc issue_lead {warp inverted} {
  if {![dict exists $::issue_leads $warp,1]} { dict set ::issue_leads $warp,1 [issue_mux lead $warp] }
  if {!$inverted && ![dict exists $::issue_leads $warp,0]} {
    dict set ::issue_leads $warp,0 [gate INVx2 issue_lead\[$warp\] A [dict get $::issue_leads $warp,1]]
  }
  return [dict get $::issue_leads $warp,$inverted]
}
set issue_leads {}
for {set warp 0} {$warp < $warps} {incr warp} {
  set work [list [named_net u_regroup.lead\[$warp\]] 0]
  set moved 0
  while {[llength $work] > 0} {
    set work [lassign $work net inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $cone [$inst getName]]} {
        if {[dict exists $added_names [$inst getName]]} { continue }
        move_load $iterm [issue_lead $warp $inverted]
        incr moved
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend work [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
      }
    }
  }
  puts "u_regroup.lead\[$warp\]: $moved loads moved behind its mux"
}

# no cell behind those that stay on the lead may feed logic outside the group's cone
set work {}
foreach warp {0 1 2 3 4 5 6 7} {
  foreach iterm [[named_net u_regroup.lead\[$warp\]] getITerms] {
    if {[$iterm isInputSignal]} { lappend work [$iterm getInst] }
  }
}
set seen {}
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  if {![dict exists $cone [$inst getName]] || [dict exists $seen [$inst getName]]} { continue }
  dict set seen [$inst getName] 1
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [regexp $kept_nets [$net getName]]} { continue }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} { continue }
      if {![dict exists $cone [[$load getInst] getName]]} {
        error "[$inst getName] takes the kept lead and feeds [[$load getInst] getName] outside the group's cone"
      }
      lappend work [$load getInst]
    }
  }
}

foreach net $kept { $net setDoNotTouch 1 }
puts "guard: [llength $added] cells, [expr {[llength $flops] + [llength $flags]}] of them registers"
set channel [open $build/1_guard.cells w]
foreach inst $added { puts $channel [$inst getName] }
close $channel

# places: each cell at the mean of the placed cells that it shares a net with, reset and wide nets left out, first
# in the order made and then a few times over, which draws cells such as the step's towards their loads
proc peer_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $::reset || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} { continue }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# each entry's flag stays at the mean of the entry's mask registers, which sit beside the pending pairs and
# under leaves of the entry's clock gate
set entry_registers {}
dict for {name inst} $registers {
  if {[regexp {^u_regroup\.g_entry\[([0-9]+)\]\.mask\[} $name -> entry]} { dict lappend entry_registers $entry $inst }
}
if {[dict size $entry_registers] != [llength $flags]} { error "[dict size $entry_registers] entries for [llength $flags] flags" }
set anchored {}
foreach flag $flags entry [lsort -integer [dict keys $entry_registers]] {
  set members [dict get $entry_registers $entry]
  set xs [lmap inst $members { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $members { lindex [$inst getLocation] 1 }]
  $flag setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $flag setPlacementStatus PLACED
  dict set anchored [$flag getName] 1
}
set movable [lmap inst $added { if {[dict exists $anchored [$inst getName]]} { continue }; set inst }]

set unplaced $movable
while {[llength $unplaced] > 0} {
  set left {}
  foreach inst $unplaced {
    set place [peer_mean $inst]
    if {$place eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} { error "[llength $left] cells of the guard have no placed neighbour" }
  set unplaced $left
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $movable { $inst setLocation {*}[peer_mean $inst] }
}

# legalize the guard alone: every other placed cell is locked meanwhile, and a free site beside each cell of the
# guard spreads its pins, which the router otherwise finds too close together around the counter
set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
set targets {}
foreach inst $added { dict set targets [$inst getName] [$inst getLocation] }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $targets [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set farthest 0
foreach inst $added {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "guard legalized, [llength $locked] cells locked meanwhile, farthest move [format %.2f [expr {double($farthest) / $dbu}]] um"

# clock and scan enable: each flop of the guard takes those of the nearest regroup register on the clock
# port through buffers alone, since the window entries and the issue fields have gated clocks
proc on_clock_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::clock_port} { return 1 }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set neighbours {}
dict for {name inst} $registers {
  if {[string match u_regroup.* $name] && [on_clock_tree $inst]} { lappend neighbours $inst }
}
proc nearest {x y candidates} {
  set best NULL
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach inst $flops {
  set neighbour [nearest {*}[$inst getLocation] $neighbours]
  foreach pin {CLK SE} { [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet] }
  puts "[$inst getName]: clock [[[$inst findITerm CLK] getNet] getName] and scan enable of [$neighbour getName]"
}
foreach flag $flags entry [lsort -integer [dict keys $entry_registers]] {
  set neighbour [nearest {*}[$flag getLocation] [dict get $entry_registers $entry]]
  foreach pin {CLK SE} { [$flag findITerm $pin] connect [[$neighbour findITerm $pin] getNet] }
  puts "[$flag getName]: clock [[[$flag findITerm CLK] getNet] getName] and scan enable of [$neighbour getName]"
}

# scan chain: its flops from scan input to output and the inverters that repair put between them, traced back
# from the output through buffers and inverters
proc scan_chain {index} {
  set net [[$::block findBTerm $::scan_out\[$index\]] getNet]
  set chain {}
  set inverters 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "$::scan_in\[$index\]"} { return [list $chain $inverters] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { error "chain $index breaks at [$net getName]" }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {INV} $master]} { incr inverters }
      set net [[$driver findITerm A] getNet]
    } else {
      error "chain $index passes [$driver getName], a $master"
    }
  }
}

# flops go into a chain ahead of the regroup register nearest to them, the guard's registers as one group and the
# flags of each warp as another, so that each chain gains an even count of flops and keeps its inversion
set inner {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex [scan_chain $index] 0]
  foreach inst [lrange $chain 1 end] { dict set inner $inst $index }
}
set linked {}
foreach inst $neighbours {
  if {[dict exists $inner $inst]} { lappend linked $inst }
}
# a chain that has not gained flops yet is taken where one passes within 20 um of the nearest register, to keep
# the chains even
set lengthened {}
proc join_chain {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap inst $group { lindex [$inst getLocation] 0 }]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap inst $group { lindex [$inst getLocation] 1 }]] / [llength $group]}]
  set next [nearest $x $y $::linked]
  lassign [$next getLocation] next_x next_y
  set reach [expr {abs($next_x - $x) + abs($next_y - $y) + 20 * $::dbu}]
  set candidates {}
  foreach inst $::linked {
    lassign [$inst getLocation] cx cy
    if {![dict exists $::lengthened [dict get $::inner $inst]] && abs($cx - $x) + abs($cy - $y) <= $reach} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] > 0} { set next [nearest $x $y $candidates] }
  set chain_index [dict get $::inner $next]
  dict set ::lengthened $chain_index 1
  lassign [scan_chain $chain_index] chain inverters
  set link [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  foreach inst $group {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  [$next findITerm SI] connect $link
  lassign [scan_chain $chain_index] longer inverters_after
  if {[llength $longer] != [llength $chain] + [llength $group] || $inverters_after != $inverters} {
    error "chain $chain_index: [llength $longer] flops and $inverters_after inverters, from [llength $chain] and $inverters"
  }
  puts "scan chain $chain_index: [llength $group] flops added ahead of [$next getName], [llength $longer] in all,\
    $inverters inverters between flops"
}
join_chain $flops
for {set warp 0} {$warp < $warps} {incr warp} {
  join_chain [lrange $flags [expr {$warp * $depth}] [expr {($warp + 1) * $depth - 1}]]
}

global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName] [[$iterm getMTerm] getName] is open" }
  }
}

# wires of every net at a pin of the guard, and of those that lost loads, go; the router takes them anew
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "nets touched: [dict size $touched], wires removed: $destroyed"
global_route -end_incremental -allow_congestion -congestion_report_file $build/1_guard.congestion.rpt
save_stage 1_guard

detailed_route -output_drc $build/2_route.drc.rpt -verbose 1
check_antennas -report_file $build/2_route.antenna.rpt
save_stage 2_route

filler_placement $filler_cells
global_connect
check_placement
save_stage 3_fill
