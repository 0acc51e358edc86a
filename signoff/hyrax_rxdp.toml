include = "signoff/hyrax_rxdp.limits.toml"
design = "design.json"
# A flat layout of some 123,000 cells: every tool gets four times its usual time.
patience = 4

[vars]
flow = "build/orfs/results/asap7/hyrax_rxdp/base"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = "models/fakeram7_128x64.v"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "register port request from mgmt_clk into core_clk, through u_reg_port.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "register port fields, loaded with the request and held until the core copies them on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_acknowledge"]
reason = "register port acknowledge from core_clk back into mgmt_clk, through u_reg_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
reason = "read data, held in core_clk until the acknowledge falls and loaded into reg_rdata on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset pin clears its synchronizer's first stages at once, and both its assertion and its release reach the registers through the synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "scan_mode hands both resets to the tester past their synchronizers, and the tester keeps them inactive while it shifts"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the scan outputs are built on the placed database"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the last core_clk flop of chain 0 and the register port's mgmt_clk flops"

[[allow]]
what = "constant_output"
names = ["dma_awaddr[0]", "dma_awaddr[1]", "dma_awaddr[2]", "dma_awaddr[3]", "dma_awaddr[4]", "dma_awaddr[5]", "dma_awaddr[6]", "dma_awaddr[7]", "dma_awaddr[8]", "dma_awlen", "dma_awsize", "dma_awburst"]
reason = "every write is one burst of eight 64-byte beats (awlen 7, awsize 6, INCR) to a 512-byte block, so these bits are fixed"

[[coverage.exclude]]
module = "rxdp_reset_sync"
text = ["assign reset = scan_mode"]
reason = "the scan_mode arm hands reset to the tester; every functional run holds scan_mode low, as the functional ports have no meaning with it high"

[[coverage.exclude]]
module = "rxdp_qp_access"
text = ["default: begin"]
reason = "step_t names seven of the eight codes of step, and step leaves reset as IDLE and is only ever assigned named steps, so the default item of the step case is never taken"
