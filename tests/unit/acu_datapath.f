tests/unit/acu_datapath_tb.sv
rtl/acu_lsu_port.v
rtl/acu_bank_slice.v
rtl/acu_return.v
rtl/acu_pending_table.v
rtl/acu_bank_ram.v
rtl/acu_regfile.v
rtl/acu_clock_gate.v
model/macros/fakeram7_256x256.v
model/macros/fakeregfile_128x64.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
