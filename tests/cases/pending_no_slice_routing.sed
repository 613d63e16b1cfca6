/^vrf_slice:routing /d
