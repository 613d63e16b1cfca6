# the reset's false path names an output that does not exist
/^set_false_path -from \[get_ports rst_n\]/s/\[get_ports opnd_valid\]/[get_ports opnd_vaild]/
