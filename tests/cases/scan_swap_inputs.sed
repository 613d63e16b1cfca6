s/\.SI(scan_in\[5\])/.SI(scan_in_six)/
s/\.SI(scan_in\[6\])/.SI(scan_in[5])/
s/\.SI(scan_in_six)/.SI(scan_in[6])/
