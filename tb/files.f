model/mfsr_model_pkg.sv
tb/mfsr_tb_pkg.sv
tb/mfsr_fetch_check.sv
tb/mfsr_lane_check.sv
tb/mfsr_ahb_master.sv
tb/mfsr_stream_source.sv
tb/mfsr_stream_sink.sv
tb/mfsr_tb.sv
tests/gates/mfsr_gate_check.sv
