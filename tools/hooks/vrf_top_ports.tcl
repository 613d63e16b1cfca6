# the router's repair leaves ports under case analysis (scan_en, test_mode) with all their loads unless asked
repair_design -case_ports
