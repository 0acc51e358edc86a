[tasks]
proof
variant

[options]
mode prove
variant: expect fail

[engines]
abc pdr

[script]
plugin -i slang
proof: read_slang --top response_ready_check rxdp_response_ready.sv response_ready_check.sv
variant: read_slang --top response_ready_check rxdp_response_ready_variant.sv response_ready_check.sv
hierarchy -top response_ready_check
proc
chformal -lower
prep -top response_ready_check

[files]
response_ready_check.sv
proof: ../../rtl/rxdp_response_ready.sv
variant: ../../build/formal/rxdp_response_ready_variant.sv
