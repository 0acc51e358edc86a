# timing ECO on the routed database
# extract_parasitics drops the router's patches from the database in memory, so the stage runs in two sessions. The
# first writes the database, then extracts and measures. The second reads the database and the first's SPEF, and
# repairs and reroutes when the first found a violation.
source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set flag_file $::env(RESULTS_DIR)/5_4_eco.violations
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef

proc routed_slack {label report_file} {
  set report [open $report_file a]
  foreach corner $::env(CORNERS) {
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
    puts $report $line
    utl::info FLW 940 $line
  }
  close $report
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

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
  file delete $report_file
  routed_slack before $report_file
  set violations [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0}]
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
set block [ord::get_db_block]
read_spef $spef_file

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

remove_fillers
global_route -start_incremental
# Each round is bounded, so that the reroute stays incremental. The worst hold endpoints go first, since they fail
# at every clock rate.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 500 -max_buffer_percent 1 -verbose
repair_timing -setup -repair_tns 10 -max_iterations 300 -skip_last_gasp -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 942 "$touched nets changed by the ECO lose their wires"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef $spef_file
routed_slack after $report_file
