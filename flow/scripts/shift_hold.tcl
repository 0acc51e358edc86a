# hold repair in shift, after the tree and its repair in func
# The flow times func alone (its SDC holds scan_en and scan_mode low). In shift scan_clk clocks both domains through
# the clock muxes, so the register port's crossings into core_clk, the reset inputs past their synchronizers and the
# register port's outputs become hold paths of one clock, which func never times (run3: -514.8 ps on the request
# synchronizer, -378 ps on reg_rdata, -93 ps removal at the reset synchronizers). This session reads the tree
# database with the shift SDC alone, repairs hold at both corners and writes the database back. Setup in shift has a
# 10 ns period and is not repaired here.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# as in clock_trunk.tcl: clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

proc shift_hold {label} {
  foreach corner $::env(CORNERS) {
    set line [format "shift %s %s: hold WNS %.1f ps, TNS %.1f ps, setup WNS %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] \
      [sta::worst_slack -corner $corner -max]]
    utl::info FLW 960 $line
  }
}

shift_hold before
if {[sta::worst_slack -min] < 0} {
  report_checks -path_delay min -group_path_count 5 -format end
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(SHIFT_HOLD_BUFFER_PERCENT) \
    -verbose
  detailed_placement
  check_placement
  estimate_parasitics -placement
  shift_hold after
  report_checks -path_delay min -group_path_count 5 -format end
}
write_db $::env(RESULTS_DIR)/4_cts.odb
