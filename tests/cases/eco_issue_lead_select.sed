# the ECO's mux on the lead of warp 3 takes the chosen warp outside a guard merge and the lead at one
/ \\u_regroup\.issue_lead_n\[3\]  (/,/;$/ {
  s/\.A1(/.SELECT(/
  s/\.B1(/.A1(/
  s/\.SELECT(/.B1(/
}
