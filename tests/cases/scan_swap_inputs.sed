s/(scan_in\[5\])/(scan_in_six)/
s/(scan_in\[6\])/(scan_in[5])/
s/(scan_in_six)/(scan_in[6])/
