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
proof: read_slang --top bank_gate_check rxdp_bank_arbiter.sv bank_gate_check.sv
variant: read_slang --top bank_gate_check rxdp_bank_arbiter_variant.sv bank_gate_check.sv
hierarchy -top bank_gate_check
proc
async2sync
chformal -lower
chformal -remove t:$assert a:src=*rxdp_bank_arbiter* %i
flatten
prep -top bank_gate_check

[files]
bank_gate_check.sv
proof: ../../rtl/rxdp_bank_arbiter.sv
variant: ../../build/formal/rxdp_bank_arbiter_variant.sv
