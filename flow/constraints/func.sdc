# times in ps, loads in fF

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan_mode low selects core_clk and mgmt_clk in the two clock muxes and puts the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# Functional capture holds scan_en low. The scan flops keep their SI setup and hold checks with scan_en low, so the
# shift paths between neighbouring flops are still timed, on the same clock tree as in shift.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays and their setup and hold checks carry 10% at every
# corner. A check derate of 1.10 on both sides lengthens setup (late) and hold (early) alike.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# ingress stream
set ingress_inputs [get_ports {ing_tvalid ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser[*]}]
set_input_delay {*}$core_outside -max 425 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 425 [get_ports ing_tready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_tready]

# DMA write address, data and response
set dma_inputs [get_ports {dma_awready dma_wready dma_bvalid dma_bresp[*]}]
set dma_outputs [get_ports {dma_awvalid dma_awaddr[*] dma_awlen[*] dma_awsize[*] dma_awburst[*] dma_wvalid dma_wdata[*] dma_wstrb[*] dma_wlast dma_bready}]
set_input_delay {*}$core_outside -max 470 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 470 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# completion link
set_input_delay {*}$core_outside -max 375 [get_ports cpl_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_ready]
set_output_delay {*}$core_outside -max 375 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cpl_valid cpl_data[*]}]

# scan ports, static or unused in this mode
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 425 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# register port on mgmt_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$mgmt_outside -max 4000 $register_inputs
set_input_delay {*}$mgmt_outside -min 0 $register_inputs
set_output_delay {*}$mgmt_outside -max 4000 $register_outputs
set_output_delay {*}$mgmt_outside -min 0 $register_outputs

# resets
# Both resets are asserted asynchronously and reach only the clear pins of their synchronizers, whose release is
# synchronous. The bound of one core_clk period keeps the raw reset short without tying it to a clock edge.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# mgmt_clk to core_clk
# The register port hands its request to core_clk through a two-stage synchronizer, with the write flag, address
# and data held in mgmt_clk registers from before the request rises. One core_clk period keeps the held fields ahead
# of the synchronized request.
set_max_delay 941 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The held fields do not change while the core copies them, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# core_clk to mgmt_clk
# The acknowledge returns through a two-stage synchronizer, and the read data is held in core_clk registers until
# the mgmt side has taken it. One core_clk period keeps the read data ahead of the synchronized acknowledge.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# The read data does not change while the mgmt side copies it, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
