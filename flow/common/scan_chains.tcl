# a first placement, for the flops' places only
global_placement -density $place_density

set block [ord::get_db_block]

# clock root of a flop: through clock gates, buffers and inverters back to a port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return none }
    set net [$next getNet]
  }
  return none
}

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [clock_root [$inst findITerm CLK]]]
}
# chain ends at the pins: a chain of this level starts and ends on a flop of its domain next to its scan_in and
# scan_out pins, and a chain through a block ends on one, because the scan budget holds in the functional mode too
# and the far end of the die is out of its reach. A block's scan inputs stay on their ports, so that the
# equivalence check sees them unchanged
set heads {}
set tails {}
set through 0
set dbu [$block getDbUnitsPerMicron]
proc take_nearest {port domain excluded} {
  upvar flops flops
  set box [$port getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set nearest 0
  for {set position 0} {$position < [llength $flops]} {incr position} {
    lassign [lindex $flops $position] inst x y flop_domain
    if {$flop_domain ne $domain} { continue }
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} { set skip 1 }
    }
    if {$skip} { continue }
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $nearest} {
      set best $position
      set nearest $distance
    }
  }
  if {$best < 0} { error "no $domain flop left for [$port getName]" }
  set inst [lindex $flops $best 0]
  set flops [lreplace $flops $best $best]
  return [list $inst [format %.1f [expr {$nearest / double([$::block getDbUnitsPerMicron])}]]]
}
if {[info exists scan_end_ports]} {
  lassign $scan_end_ports first last
  for {set index $first} {$index <= $last} {incr index} {
    set domain $scan_end_domain
    dict for {name indices} $scan_domain_ports {
      if {$index in $indices} { set domain $name }
    }
    set out_port [$block findBTerm "$scan_out\[$index\]"]
    if {$out_port eq "NULL"} { error "no port $scan_out\[$index\]" }
    lassign [take_nearest $out_port $domain $scan_no_chain_end] tail tail_um
    dict set tails $index $tail
    if {$index >= $scan_first} {
      set in_port [$block findBTerm "$scan_in\[$index\]"]
      if {$in_port eq "NULL"} { error "no port $scan_in\[$index\]" }
      lassign [take_nearest $in_port $domain {}] head head_um
      dict set heads $index $head
      puts "  ends $index: [$head getName] $head_um um from scan_in, [$tail getName] $tail_um um from scan_out"
      continue
    }

    # a chain through a block: its scan_out -> tail -> scan_out
    set block_out [$out_port getNet]
    if {$block_out eq "NULL"} { error "$scan_out\[$index\] has no net" }
    [$tail findITerm SI] connect $block_out
    $out_port disconnect
    set tail_out [[$tail findITerm QN] getNet]
    if {$tail_out eq "NULL"} {
      set tail_out [odb::dbNet_create $block [$tail getName]_scan]
      [$tail findITerm QN] connect $tail_out
    }
    $out_port connect $tail_out
    incr through
    puts "  through $index: 1 flop added, [$tail getName] $tail_um um from scan_out"
  }
  puts "scan chains through blocks: $through"
}

set count [llength $flops]
if {$count > $scan_chains * $scan_chain_limit} {
  error "$count flops need more than $scan_chains chains of $scan_chain_limit"
}

# chains by clock domain: each domain gets the chains that its flops need at the limit, and the chains left over
# go by flop count
set domains {}
foreach flop $flops { dict lappend domains [lindex $flop 3] $flop }
if {[dict exists $domains none]} {
  error "[llength [dict get $domains none]] flops have no clock root"
}
set names [lsort [dict keys $domains]]
set chain_plan {}
set left $scan_chains
foreach domain $names {
  set members [llength [dict get $domains $domain]]
  set share [expr {int(ceil($members / double($scan_chain_limit)))}]
  dict set chain_plan $domain $share
  incr left -$share
}
if {$left < 0} { error "clock domains need more than $scan_chains chains" }
while {$left > 0} {
  set best ""
  foreach domain $names {
    set load [expr {[llength [dict get $domains $domain]] / double([dict get $chain_plan $domain])}]
    if {$best eq "" || $load > $best_load} { set best $domain; set best_load $load }
  }
  dict incr chain_plan $best
  incr left -1
}

# chains in strips from west to east; each runs down the west half of its strip and up the east half
proc by_x {a b} { expr {[lindex $a 1] - [lindex $b 1]} }
proc by_y {a b} { expr {[lindex $a 2] - [lindex $b 2]} }
set chains {}
dict for {domain share} $chain_plan {
  set members [lsort -command by_x [dict get $domains $domain]]
  set total [llength $members]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $total / $share}]
    set last [expr {($strip + 1) * $total / $share - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    set down [lreverse [lsort -command by_y [lrange $part 0 [expr {$half - 1}]]]]
    set up [lsort -command by_y [lrange $part $half end]]
    lappend chains [list $domain [concat $down $up]]
  }
}

# a chain may not end on a first synchronizer stage: such a flop moves to the chain's start
set ordered {}
foreach item $chains {
  lassign $item domain chain
  set tail [lindex $chain end]
  foreach pattern $scan_no_chain_end {
    if {[string match $pattern [[lindex $tail 0] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 $tail]
      break
    }
  }
  lappend ordered [list $domain $chain]
}

# port numbers: a domain named in scan_domain_ports takes those, the rest go in order from scan_first
set free {}
set reserved [concat {*}[dict values $scan_domain_ports]]
for {set index $scan_first} {$index < $scan_first + $scan_chains} {incr index} {
  if {$index ni $reserved} { lappend free $index }
}
set numbered {}
foreach item $ordered {
  set domain [lindex $item 0]
  if {[dict exists $scan_domain_ports $domain] && [llength [dict get $scan_domain_ports $domain]] > 0} {
    set ports [dict get $scan_domain_ports $domain]
    lappend numbered [list [lindex $ports 0] {*}$item]
    dict set scan_domain_ports $domain [lrange $ports 1 end]
  } else {
    if {[llength $free] == 0} { error "no scan port left for a chain of $domain" }
    lappend numbered [list [lindex $free 0] {*}$item]
    set free [lrange $free 1 end]
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch: scan_in[k] -> SI .. QN -> SI .. QN -> scan_out[k]
set longest 0
set stitched 0
foreach item $numbered {
  lassign $item index domain chain
  if {[dict exists $heads $index]} {
    set chain [concat [list [list [dict get $heads $index]]] $chain [list [list [dict get $tails $index]]]]
  } elseif {[dict exists $tails $index]} {
    error "chain $index of this level has a tail flop but no head"
  }
  set in [$block findBTerm "$scan_in\[$index\]"]
  if {$in eq "NULL"} { error "no port $scan_in\[$index\]" }
  set old_in [$in getNet]
  if {$old_in ne "NULL" && [llength [$old_in getITerms]] > 0} {
    error "$scan_in\[$index\] already drives [llength [$old_in getITerms]] pins"
  }
  set net [port_net $block "$scan_in\[$index\]"]
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  set out [$block findBTerm "$scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net

  # the RTL ties the scan outputs low; the tie cell goes once it drives nothing
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  set longest [expr {max($longest, [llength $chain])}]
  incr stitched [llength $chain]
  puts "  chain $index: $domain, [llength $chain] flops"
}
puts "scan chains: [llength $numbered], flops: $stitched, longest chain: $longest"
dict for {domain share} $chain_plan { puts "  clock $domain: $share chains" }
