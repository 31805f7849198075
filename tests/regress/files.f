model/mfsr_model_pkg.sv
tb/mfsr_tb_pkg.sv
tests/cases/mfsr_frame_pkg.sv
tb/mfsr_ahb_master.sv
tb/mfsr_stream_source.sv
tb/mfsr_stream_sink.sv
tests/regress/mfsr_frame_tb.sv
