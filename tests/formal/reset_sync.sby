[tasks]
proof
variant
open_variant

[options]
mode prove
multiclock on
variant: expect fail
open_variant: expect fail

[engines]
abc pdr

[script]
plugin -i slang
proof: read_slang --top rxdp_reset_sync rxdp_reset_sync.sv
variant: read_slang --top rxdp_reset_sync rxdp_reset_sync_variant.sv
open_variant: read_slang --top rxdp_reset_sync rxdp_reset_sync_open_variant.sv
read_verilog -formal -sv reset_sync_check.sv
prep -top reset_sync_check

[files]
reset_sync_check.sv
proof: ../../rtl/rxdp_reset_sync.sv
variant: ../../build/formal/rxdp_reset_sync_variant.sv
open_variant: ../../build/formal/rxdp_reset_sync_open_variant.sv
