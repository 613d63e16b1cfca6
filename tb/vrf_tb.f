+incdir+tb
rtl/vrf_pkg.sv
rtl/vrf_apb_regs.sv
rtl/vrf_bank_array.sv
rtl/vrf_bank_column.sv
rtl/vrf_clock_gate.sv
rtl/vrf_collector.sv
rtl/vrf_dispatch.sv
rtl/vrf_lane_map.sv
rtl/vrf_load_scatter.sv
rtl/vrf_operand_out.sv
rtl/vrf_read_xbar.sv
rtl/vrf_reconv_stack.sv
rtl/vrf_regroup.sv
rtl/vrf_reset_sync.sv
rtl/vrf_slice.sv
rtl/vrf_sram_128x64.sv
rtl/vrf_sync.sv
rtl/vrf_top.sv
rtl/vrf_write_path.sv
rtl/vrf_write_xbar.sv
macros/fakeregfile_128x64.sv
tb/cells/DFFASRHQNx1_ASAP7_75t_L.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
model/vrf_model_pkg.sv
tb/vrf_tb_pkg.sv
tb/vrf_tb.sv
