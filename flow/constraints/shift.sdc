# times in ps, loads in fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan_mode high routes scan_clk through both clock muxes and hands the resets to the tester past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, which also opens every regional clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
set scan_outside [at_mean_arrival scan_clk]

# every port but the clocks is timed on scan_clk in shift
set shift_inputs [get_ports -filter "direction == input" {ing_* dma_* cpl_* reg_* scan_en scan_mode scan_in[*] core_rst_n mgmt_rst_n}]
set_input_delay {*}$scan_outside -max 3000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
