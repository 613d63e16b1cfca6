# the flow's synthesis script, with the inner stages written to stages=DIR as hints for the equivalence checker.
# The stages leave the netlist unchanged.
foreach word $argv {
  if {[regexp {^stages=(.*)$} $word -> stages_dir]} { break }
}
if {![info exists stages_dir]} { error "stages.tcl: stages= is missing" }

rename synthesize synthesize_plain
proc synthesize {args} {
  file mkdir $::stages_dir
  synthesize_plain {*}$args -stages $::stages_dir
}

source tools/synth.tcl
