# shift hold after the ECO stage
# The ECO stage repairs shift hold once, in its shift session, on global-route estimates ahead of the full reroute,
# and its fix session after the reroute repairs func alone. On run24's rerouted database shift hold read -35.2 ps at
# SS on 20 endpoints (+12.2 ps on the estimates before the reroute): the core register file's read data
# (u_reg_file.core_rdata) into the mgmt register port's reg_rdata, whose capture clock in shift runs through the
# shift session's 26 delay stages ahead of the mgmt clock mux. This session repairs shift hold on the ECO's last
# extraction, with every net but those of the endpoints below ECO_SHIFT_FIX_MARGIN dont_touch, legalizes the new
# cells and removes the wires of the changed nets; eco.tcl's fix_route session then routes them, fills and extracts,
# and the after sessions measure both modes again (Makefile). Without a shift hold miss below the margin it writes
# nothing.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] shift_liberty.tcl]
shift_liberty [file join $::env(OBJECTS_DIR) shift_liberty]

# eco.tcl's procedures, without its sessions
set file [open [file join [file dirname [info script]] eco.tcl]]
set text [read $file]
close $file
set command ""
set procs 0
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[string match "proc *" $command]} {
      eval $command
      incr procs
    }
    set command ""
  }
}
if {$procs < 20 || [info procs load_shift] eq "" || [info procs legalize] eq "" || [info procs changed_nets] eq ""
    || [info procs neighbour_nets] eq "" || [info procs write_fix_nets] eq ""} {
  utl::error FLW 1012 "shift fix: eco.tcl's procedures not found ($procs read)"
}
set ::report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set ::spef_file $::env(RESULTS_DIR)/5_4_eco.spef
set ::fix_nets_file $::env(RESULTS_DIR)/5_4_eco_fix_nets.txt

load_shift 5_route.odb {estimate_parasitics -global_routing; read_spef_corners $::spef_file} {remove_fillers}
violations "before the shift fix" $::report_file {hold min}
set margin $::env(ECO_SHIFT_FIX_MARGIN)
set hold [worst_hold]
if {[lindex $hold 0] >= $margin && [lindex $hold 1] >= $margin} {
  utl::info FLW 1013 "shift hold at least $margin ps at both corners, no shift fix"
  exit
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set cells [cell_masters $block]
set locations {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
set open_nets {}
foreach corner $::env(CORNERS) {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set net [pin_db_net $block [get_property $path_end endpoint]]
    dict set open_nets [$net getName] $net
  }
}
set touched {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend touched $net
  }
}
set report [open $::report_file a]
puts $report "shift fix: [dict size $open_nets] nets open to the repair: [lsort [dict keys $open_nets]]"
close $report
utl::info FLW 1014 "shift fix: [dict size $open_nets] nets open to the repair, [llength $touched] dont_touch"
repair_timing -hold -hold_margin $margin -max_buffer_percent 1 -verbose
foreach net $touched {
  $net setDoNotTouch 0
}
violations "shift fix, on the extraction and global-route estimates for changed nets" $::report_file {hold min}
legalize $block $cells
set nets [changed_nets $block $cells $locations]
set neighbours [neighbour_nets $block $cells $locations $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $::report_file a]
puts $report "shift fix: [llength $nets] nets with a new, moved or resized cell routed again, and [llength $neighbours] neighbour nets"
close $report
utl::info FLW 1015 "shift fix: [llength $nets] nets with a new, moved or resized cell routed again, and [llength $neighbours] neighbour nets"
write_db $::env(RESULTS_DIR)/5_4_eco_fix.odb
write_fix_nets $neighbours
