s/^\(    - u_slice0 vrf_slice + [A-Z]* ( \)[0-9]* /\140000 /
