include = ["signoff/hyrax_rxdp.toml", "$flow/chip_feed.toml"]
name = "hyrax_rxdp-chip_feed"

# the same folder as the main configuration's, where the flow writes the chip's feed points
[vars]
flow = "build/orfs/results/asap7/hyrax_rxdp/base"
