# hold repair in shift, after the tree and its repair in func
# The flow times func alone (its SDC holds scan_en and scan_mode low). In shift scan_clk clocks both domains through
# the clock muxes, so the register port's crossings into core_clk, the reset inputs past their synchronizers and the
# register port's outputs become hold paths of one clock, which func never times (run3: -514.8 ps on the request
# synchronizer, -378 ps on reg_rdata, -93 ps removal at the reset synchronizers). This session reads the tree
# database with the shift SDC alone, repairs hold at both corners and writes the database back. Setup in shift has a
# 10 ns period and is not repaired here.
#
# The session reads the SEQ libraries without the clock gates' arc condition (shift_liberty.tcl): with it, OpenSTA
# left every register behind a clock gate without a clock in shift, so the balance below counted the ungated flops
# alone and the repair missed hold into gated registers (run11: -23.5 ps at FF into u_reg_file.access_addr on the
# routed layout, where the flow had timed none of those paths in shift).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] shift_liberty.tcl]
shift_liberty [file join $::env(OBJECTS_DIR) shift_liberty]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# as in clock_trunk.tcl: clock wires on M5
set_wire_rc -clock -layer M5
# The SDC chooses its port budgets' reference register from the clock arrivals when it is sourced. It is sourced once
# for its clocks, which the estimate needs to give clock nets their layer, and once more over the placement estimate:
# on cell delays alone it would choose another register.
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# scan_clk balance between the domains
# In shift scan_clk reaches the mgmt_clk tree through its clock mux some 500 ps before the core_clk trees (run3:
# reg_rdata flops at 237 ps against a mean of 766 ps), so the register port's crossings, its outputs and the end of
# scan chain 0 miss hold there. Delay stages in front of the mgmt mux's scan_clk input move the mgmt_clk tree to
# the core trees' mean in shift alone: in func scan_mode closes that input.
proc flops_below {net_name} {
  # flop clock pins below a net, through buffers, inverters and clock gates
  set pins {}
  set pending [list [[ord::get_db_block] findNet $net_name]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 962 "no clock arrival at the flops of a domain in shift"
  }
  return [expr {$total / $count}]
}
set block [ord::get_db_block]
set mgmt_mux [$block findInst u_mgmt_clock_mux.u_clock_select]
set core_pins [flops_below [[[[$block findInst u_core_clock_mux.u_clock_select] findITerm Y] getNet] getName]]
set mgmt_pins [flops_below [[[$mgmt_mux findITerm Y] getNet] getName]]
utl::info FLW 963 "shift: [llength $core_pins] core_clk and [llength $mgmt_pins] mgmt_clk flop clock pins"
set scan_input [$mgmt_mux findITerm B1]
set stage_delay 0.0
set stages 0
foreach round {0 1 2} {
  set gap [expr {[mean_arrival $core_pins] - [mean_arrival $mgmt_pins]}]
  utl::info FLW 961 [format "shift: mgmt_clk flops %.1f ps before the core_clk flops, %d delay stages" $gap $stages]
  if {$gap < 15.0 || ($round > 0 && $stage_delay <= 0.0)} {
    break
  }
  set count [expr {$round == 0 ? 2 : max(1, int(round($gap / $stage_delay)))}]
  set location [$mgmt_mux getLocation]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name shift_clock_delay_[incr stages]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm A] connect [$scan_input getNet]
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $scan_input disconnect
    $scan_input connect $output
  }
  estimate_parasitics -placement
  if {$round == 0} {
    set stage_delay [expr {($gap - ([mean_arrival $core_pins] - [mean_arrival $mgmt_pins])) / 2.0}]
  }
}
if {$stages > 0} {
  # the stages sit on the mux's site until the legalizer moves them
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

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
