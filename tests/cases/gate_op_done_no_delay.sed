# op_done loses its output delays
/^set_output_delay .*\[get_ports op_done\]$/d
