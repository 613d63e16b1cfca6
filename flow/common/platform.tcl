set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach {name lef liberty} $blocks {
  read_lef $lef
}

# LVT at the slow corner, unless a view of another is being written
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
foreach group [list AO_LVT_${corner}_nldm_211120.lib.gz INVBUF_LVT_${corner}_nldm_220122.lib.gz \
                 OA_LVT_${corner}_nldm_211120.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                 SEQ_LVT_${corner}_nldm_220123.lib] {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach {name lef liberty} $blocks {
  read_liberty $liberty
}
