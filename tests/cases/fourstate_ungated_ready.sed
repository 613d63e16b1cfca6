s/assign op_ready = ready_q & {GLOBAL_WARPS{port_rst_n}};/assign op_ready = ready_q;/
