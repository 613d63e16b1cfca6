source flow/common/stage.tcl
open_stage 2_2_pdn

# each DFFHQNx<n> becomes SDFHx<n>: the same QN polarity, D kept, SE on the scan enable, SI left for stitching
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master_name -> size]} { continue }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_L]
  if {$scan_master eq "NULL"} { error "no scan twin for $master_name" }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$group ne "NULL"} { $group addInst $scan_inst }
  incr swapped
}
puts "flops swapped for scan flops: $swapped"

# the reset synchronizers' asynchronous flops have no scan twin and stay out of the chains
set plain 0
set exempt 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} { continue }
  set kept 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [$inst getName]]} { set kept 1 }
  }
  if {$kept} { incr exempt } else { incr plain }
}
puts "registers left without scan: $exempt"
if {$plain > 0} { error "$plain registers have no scan flop" }

global_connect
save_stage 2_3_scan
