[tasks]
proof
variant
gate_variant

[options]
mode prove
multiclock on
variant: expect fail
gate_variant: expect fail

[engines]
abc pdr

[script]
plugin -i slang
proof: read_slang --top rxdp_reg_port --top rxdp_reset_sync rxdp_sync.sv rxdp_reg_port.sv rxdp_reset_sync.sv
variant: read_slang --top rxdp_reg_port --top rxdp_reset_sync rxdp_sync.sv rxdp_reg_port.sv rxdp_reset_sync_variant.sv
gate_variant: read_slang --top rxdp_reg_port --top rxdp_reset_sync rxdp_sync.sv rxdp_reg_port.sv rxdp_reset_sync_gate_variant.sv
read_verilog -formal -sv reg_port_reset_check.sv
prep -top reg_port_reset_check

[files]
reg_port_reset_check.sv
../../rtl/rxdp_sync.sv
../../rtl/rxdp_reg_port.sv
proof: ../../rtl/rxdp_reset_sync.sv
variant: ../../build/formal/rxdp_reset_sync_variant.sv
gate_variant: ../../build/formal/rxdp_reset_sync_gate_variant.sv
