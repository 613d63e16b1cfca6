set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach {name lef liberty} $blocks {
  read_lef $lef
}

# slow corner, LVT
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach {name lef liberty} $blocks {
  read_liberty $liberty
}
