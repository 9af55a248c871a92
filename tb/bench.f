tb/voq_ref_model.sv
tb/voq_framer_model.sv
tb/voq_protocol_checker.sv
tb/voq_tb.sv
