s|^slice_views = "build/vrf_slice_eco/routed"|slice_views = "build/eco/vrf_slice/routed"|
