[tasks]
proof
variant

[options]
mode prove
multiclock on
variant: expect fail

[engines]
abc pdr

[script]
plugin -i slang
proof: read_slang --top rxdp_reset_sync rxdp_reset_sync.sv
variant: read_slang --top rxdp_reset_sync rxdp_reset_sync_variant.sv
read_verilog -formal -sv reset_sync_check.sv
prep -top reset_sync_check

[files]
reset_sync_check.sv
proof: ../../rtl/rxdp_reset_sync.sv
variant: ../../build/formal/rxdp_reset_sync_variant.sv
