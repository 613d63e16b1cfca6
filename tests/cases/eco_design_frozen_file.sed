# an ECO design description that still names the frozen regroup RTL, not its patched copy
s|"build/eco/rtl/vrf_regroup.sv"|"rtl/vrf_regroup.sv"|
