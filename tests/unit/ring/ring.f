${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/models/fakeram7_256x256.v
rtl/ptc_clock_gate.sv
rtl/ptc_reset_fanout.sv
rtl/ptc_ring_sram.sv
rtl/ptc_ring_bank.sv
rtl/ptc_ring_camera.sv
rtl/ptc_ring.sv
rtl/ptc_ring_interpolate.sv
rtl/ptc_filter.sv
tests/unit/ring/ring_tb.sv
