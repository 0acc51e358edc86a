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
proof: read_slang --top rxdp_qp_context context_ram_stub.sv rxdp_qp_context.sv reload_state_check.sv
variant: read_slang --top rxdp_qp_context context_ram_stub.sv rxdp_qp_context_variant.sv reload_state_check.sv
hierarchy -top rxdp_qp_context
proc
async2sync
chformal -lower
chformal -remove t:$assert a:src=*rxdp_qp_context* %i
flatten
setundef -undriven -anyseq
prep -top rxdp_qp_context

[files]
context_ram_stub.sv
reload_state_check.sv
proof: ../../rtl/rxdp_qp_context.sv
variant: ../../build/formal/rxdp_qp_context_variant.sv
