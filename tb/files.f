tb/vaduz_prs_protocol.sv
tb/vaduz_prs_tb.sv
