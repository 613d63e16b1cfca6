# openroad, with DEF, IMAGE and LEVEL in the environment
source flow/$::env(LEVEL)/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach {name lef liberty} $blocks {
  read_lef $lef
}
read_def $::env(DEF)

# the display controls need the GUI, so rows and supply wires leave this session's copy instead
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
foreach row [$block getRows] { odb::dbRow_destroy $row }

# without signal wires, cells, macros, channels and bands show
if {[info exists ::env(CELLS_ONLY)] && $::env(CELLS_ONLY)} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set width 360
if {[info exists ::env(WIDTH)]} { set width $::env(WIDTH) }
save_image -width $width $::env(IMAGE)
