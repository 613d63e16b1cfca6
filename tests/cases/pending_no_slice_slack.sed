/^vrf_slice:slack /d
