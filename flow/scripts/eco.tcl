# timing ECO on the routed database
# extract_parasitics drops the router's patches from the database in memory, so the stage runs in two sessions. The
# first writes the database, then extracts and measures. The second reads the database and the first's SPEF, and
# repairs and reroutes when the first found a violation.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set flag_file $::env(RESULTS_DIR)/5_4_eco.violations
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef

proc violations {label report_file} {
  set report [open $report_file a]
  foreach corner $::env(CORNERS) {
    set line "$label $corner:"
    foreach {check min_max} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -path_delay $min_max -corner $corner -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -format end
      set endpoints [regexp -all -line {\(VIOLATED\)\s*$} [sta::redirect_string_end]]
      append line [format " %s WNS %.1f ps, TNS %.1f ps, %d endpoints;" $check \
        [sta::worst_slack -corner $corner -$min_max] [sta::total_negative_slack -corner $corner -$min_max] \
        $endpoints]
    }
    set line [string trimright $line ";"]
    puts $report $line
    utl::info FLW 940 $line
  }
  set line [format "%s: %d pins over their slew limit, %d over their capacitance limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $report $line
  utl::info FLW 945 $line
  close $report
}

proc extract {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef_corners $spef_file
}

proc read_spef_corners {spef_file} {
  # one read for each corner: a single read left fast-corner hold some 6 ps off sign-off's in other flows
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

if {$step eq "measure"} {
  load_design 5_3_fillcell.odb 5_1_grt.sdc
  set block [ord::get_db_block]

  # Verilog keeps cells and nets in one name space, and the clock scripts gave some repeaters' output nets their
  # repeater's name. Those nets are renamed before any netlist is written.
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  utl::info FLW 943 "$renamed nets renamed apart from their cells"

  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

  extract $spef_file
  file delete $report_file
  violations before $report_file
  set violations [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
  set flag [open $flag_file w]
  puts $flag $violations
  close $flag
  exit
}

set flag [open $flag_file]
set violations [string trim [read $flag]]
close $flag
if {$violations == 0} {
  utl::info FLW 941 "no timing violations on the routed database, no ECO"
  exit
}
if {!$::env(ECO_REPAIR)} {
  utl::info FLW 944 "timing violations on the routed database, left for the next pass (ECO_REPAIR is 0)"
  exit
}

load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Each cell's master and each net's pins are noted first, so that only new and resized cells move and only the
# nets whose pins changed or moved lose their wires.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
  }
  return [lsort $pins]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [[$inst getMaster] getName]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set markers [$block findMarkerCategory DRC]
set markers_before [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]

# parasitics for repair
# On a routed database repair_timing builds its buffer trees from the global routes, and a session without them
# stops with RSZ-0074. Estimating from global routing loads the guides that the routed database keeps, and the
# extracted parasitics then replace the estimate for every net that repair leaves alone.
remove_fillers
estimate_parasitics -global_routing
read_spef_corners $spef_file

# shift hold at the register port's inputs
# In shift scan_clk reaches the mgmt_clk flops through the delay line that shift_hold.tcl sizes on placement
# estimates. On run9's routed layout they sat 175 ps after the mean clock arrival that the shift SDC's input
# delays count from, and the register inputs missed hold into the held fields by 114.6 ps at SS and 36.1 ps at FF
# (reg_wdata[17] into held_wdata[17]), while in func the same paths met it. This session times func alone, so the
# register inputs get a second minimum input delay 175 ps before the mgmt_clk mean here, for repair only: the
# written SDC keeps 0. These inputs have a 10 ns period and 4000 ps of input delay in both modes, so the added
# delay costs no setup.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival mgmt_clk] -min -175 -add_delay \
  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]

# repair
# Hold goes last, so that setup repair does not undo it. Setup repair works on every violating endpoint: with 10%
# of them (-repair_tns 10) run10's database kept 15 endpoints, down to -6.7 ps.
repair_design -verbose
repair_timing -setup -repair_tns 100 -max_iterations 1000 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2 -verbose

# legalize new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets changed by the ECO
set touched 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      incr touched
    }
  }
}
utl::info FLW 942 "$touched nets changed by the ECO"

# reroute
# An incremental reroute stopped at DRT-1231 (a pin without an access point) on a net that the ECO had not touched
# in each of three trials, some 20 minutes in: twice on run9's database (entry_data[1063]/D of bank 1, then, with
# that net's wires removed, entry_data[1655]/SE of bank 0) and once on run10's (capture_data[473]/SE of bank 2).
# Every signal net therefore loses its wires, and the whole design is routed again in detail from the guides that
# global routing left in the database, as in the first detailed routing.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 948 "reroute from the guides, without the wires of all $cleared routed nets"
set drc_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $drc_file {*}$route_args -verbose 1
set report [open $report_file a]
puts $report "reroute: $touched nets changed by the ECO, the whole design routed again from the guides"
close $report
if {![design_is_routed -verbose]} {
  utl::error FLW 946 "nets left unrouted by the ECO's reroute"
}
set drc [open $drc_file]
set markers_after [regexp -all -line {^violation type:} [read $drc]]
close $drc
set report [open $report_file a]
puts $report "after: $markers_after routing markers, against $markers_before on the routed database"
close $report
if {$markers_after > $markers_before} {
  utl::error FLW 947 "the ECO's reroute left $markers_after routing markers, against $markers_before before it"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

extract $spef_file
violations after $report_file
