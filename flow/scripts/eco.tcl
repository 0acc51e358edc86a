# timing ECO on the routed database
# The stage runs in nine sessions (ECO_STEP), since extract_parasitics drops the router's patches from the database
# in memory and one session reads one SDC:
#   measure        writes the database, extracts it and measures func;
#   measure_shift  measures hold in shift on that extraction;
#   repair         in func on the extraction: chooses far clock sinks' moves to a nearer leaf buffer, repairs slew,
#                  capacitance, setup with a margin and hold, legalizes, routes the changed nets globally, and lists
#                  the nets on paths near a func setup miss;
#   shift          moves the far clock sinks, repairs hold in shift on global-route parasitics, those nets left
#                  alone, legalizes, routes the whole design again in detail from the guides, and extracts it;
#   touchup        in func on the new extraction: chooses swaps of cells on paths that miss setup, and of the
#                  drivers of nets over their slew limit, to a faster threshold voltage of the same footprint, which
#                  changes no wire, so that the extraction stays exact; flow/scripts/eco_swap.py writes them into the
#                  database;
#   fix            on the new extraction: repairs slew and hold that the touch-up left, with new cells, legalizes
#                  and routes the changed nets globally;
#   fix_route      routes the changed nets in detail and extracts; the touch-up then runs once more;
#   after          measures func on the new extraction;
#   after_shift    measures hold in shift on it.
# repair, shift, touchup and the two last measurements run only when a measure session found a violation.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] shift_liberty.tcl]
set step $::env(ECO_STEP)
if {$step in {measure_shift shift}} {
  # the SEQ libraries without the clock gates' arc condition, as in shift_hold.tcl
  shift_liberty [file join $::env(OBJECTS_DIR) shift_liberty]
}
set ::report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set ::flag_file $::env(RESULTS_DIR)/5_4_eco.violations
set ::spef_file $::env(RESULTS_DIR)/5_4_eco.spef

proc violations {label report_file {checks {setup max hold min}}} {
  set report [open $report_file a]
  foreach corner $::env(CORNERS) {
    set line "$label $corner:"
    foreach {check min_max} $checks {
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
  if {[llength $checks] < 4} {
    close $report
    return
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

# A mode's SDC, sourced between two loads of the session's parasitics
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), which is chosen when
# the SDC is sourced. Sourced before any parasitics, as these sessions did up to run20, the choice rests on cell
# delays alone: on run20's rerouted database the shift SDC so took bank 2's capture_data[389], which the extraction
# puts 63 ps after the mean at SS and 51 ps after it at FF, and 84 outputs missed hold at FF by up to 14.8 ps; with
# the SDC sourced after the extraction, the register nearest the mean (u_integrity.stg_wr_data[339], 0.0 ps off at
# both corners) left the same outputs at +32.7 ps. The parasitics are loaded again after the SDC, since a load that
# the SDC sets after them is timed wrongly until they are read again. 'before' runs on the bare database ahead of
# the first load (the shift session's clock sink moves).
proc load_mode {odb sdc parasitics {before {}}} {
  set none $::env(RESULTS_DIR)/5_4_eco_none.sdc
  close [open $none w]
  load_design $odb [file tail $none]
  uplevel #0 $before
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  uplevel #0 $parasitics
}

# func: the func SDC, as the sign-off reads it
proc load_func {odb parasitics {before {}}} {
  load_mode $odb $::env(FUNC_SDC) $parasitics $before
}

# shift: the shift SDC alone, read over the routed tree
proc load_shift {odb parasitics {before {}}} {
  load_mode $odb $::env(SHIFT_SDC) $parasitics $before
}

# nets on func setup paths that the shift session leaves alone
# The shift session times shift alone, whose setup has a 10 ns period, so its hold buffers can go on a port path that
# misses func setup: on run12's database one went on dma_bvalid (32 ps), which took the path from -6.4 ps after the
# func repair to -32.5 ps after the reroute. The func session writes every net on the worst path to each endpoint
# whose setup slack at the slow corner is below the guard, and the shift session marks them dont_touch.
set ::func_critical_file $::env(RESULTS_DIR)/5_4_eco_func_critical.txt
# the database net of a timing pin: an instance pin's through the database, a port's by its name
proc pin_db_net {block pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && $iterm ne ""} {
    return [$iterm getNet]
  }
  set bterm [$block findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL"} {
    utl::error FLW 971 "func setup guard: no database pin for [get_full_name $pin]"
  }
  return [$bterm getNet]
}

proc write_func_critical {guard file_name} {
  set block [ord::get_db_block]
  set nets {}
  set endpoints 0
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $guard -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    incr endpoints
    foreach pin [[$end path] pins] {
      set net [pin_db_net $block $pin]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  set file [open $file_name w]
  foreach net [dict keys $nets] {
    puts $file $net
  }
  close $file
  set line [format "func setup guard: %d nets on the paths to %d endpoints with slack below %s ps at the slow corner" \
    [dict size $nets] $endpoints $guard]
  set report [open $::report_file a]
  puts $report $line
  close $report
  utl::info FLW 968 $line
}

# the listed nets, from the database, by their exact names
proc read_func_critical {block file_name} {
  set file [open $file_name]
  set text [string trim [read $file]]
  close $file
  set nets {}
  if {$text eq ""} {
    return $nets
  }
  foreach name [split $text "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 969 "func setup guard: net $name is not in the database"
    }
    lappend nets $net
  }
  return $nets
}

proc read_flag {} {
  set flag [open $::flag_file]
  set violations [string trim [read $flag]]
  close $flag
  return $violations
}

proc write_flag {violations} {
  set flag [open $::flag_file w]
  puts $flag $violations
  close $flag
}

# Each cell's master, so that only new and resized cells move in legalization.
proc cell_masters {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# legalize new and resized cells, the others locked, and route the changed nets globally
proc legalize {block cells} {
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
}

# far clock sinks
# On run16's routed layout five flop clock pins broke the clock slew limit at TT (76.6 ps against 60): each hung on a
# leaf buffer of its enable gate's tree some 80 um away (clkbuf_leaf_45__099595_ at x 117 um drove g_bank[0]
# entry_data[1170] at y 240 um and entry_data[1441] at y 100 um, beside it only a dummy load), so the wire, not the
# driver, set the slew: a BUFx24 in place of the BUFx8 still left 64.6 ps at TT. Each flop whose clock pin's slew at
# the slow corner exceeds ECO_CLOCK_SLEW ps moves to the nearest leaf buffer within ECO_CLOCK_NEAR um that is nearer
# than its own driver: if a leaf buffer drives it, one of the same tree (the same root net in the tree builder's leaf
# names), which stands at the same level; if a branch buffer drives it, one of the leaf buffers on that branch net,
# one stage lower, as its siblings are (the tree stage's rule for far sinks, flow/scripts/clock_finish.tcl), or,
# where none of those stands within ECO_CLOCK_NEAR um, a leaf buffer of the branch buffer's tree, which stands at the
# same level (run21: g_bank[3] entry_data[164] hung 126 um from clkbuf_3_4_0__104521_ at 98.9 ps at SS, with no
# leaf buffer on that net within 25 um).
# The repair session chooses the moves on the extraction (on global-route estimates no pin of run16's database
# exceeded 60 ps) and writes them to a file; the shift session makes them (move_clock_sinks). A move made in the
# repair session, after the extraction was read, stopped repair_design with EST-0104 (inconsistent parasitics),
# with or without a global route of the changed nets and a new estimate. The func repair therefore times these flops
# on their old nets: a move to a leaf buffer of the same tree drops the far wire, so the flop's clock comes a little
# earlier, and a move down a branch adds one leaf buffer. The after sessions measure both modes on the reroute's
# extraction.
set ::clock_sinks_file $::env(RESULTS_DIR)/5_4_eco_clock_sinks.txt
proc far_clock_sinks {block} {
  set dbu [$block getDbUnitsPerMicron]
  set near_limit [expr {$::env(ECO_CLOCK_NEAR) * $dbu}]
  # The tree builder names a leaf buffer clkbuf_leaf_N_ROOT, or clkbuf_L_N__f_ROOT where a branch level drives
  # flops itself, on a net named clknet_L_N__leaf_ROOT (run22: clkbuf_6_63__f_clock_branch_ungated_3_clk_regs).
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} $name -> root]} {
      dict lappend leaves $root $inst
    } elseif {[regexp {^clkbuf_[0-9]+_[0-9]+__f_(.+)$} $name -> root]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [string match clknet_*__leaf_* [$output getName]]} {
        dict lappend leaves $root $inst
      }
    }
  }
  set far {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {!([string match *DFF* $master] || [string match SDF* $master])} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
      lappend far [list $iterm $slew]
    }
  }
  set moves {}
  set report [open $::report_file a]
  foreach item $far {
    lassign $item iterm slew
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver ""
    set siblings {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[string match clkbuf_leaf_* [[$other getInst] getName]]} {
        lappend siblings [$other getInst]
      }
    }
    lassign [$inst getLocation] x y
    set line [format "far clock sink %s: %.1f ps at the slow corner on %s" [$inst getName] $slew [$net getName]]
    if {$driver eq ""} {
      puts $report "$line, no driver: left"
      utl::warn FLW 981 "$line, no driver: left"
      continue
    }
    if {[regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$driver getName] -> root]
        || [regexp {^clkbuf_[0-9]+_[0-9]+__f_(.+)$} [$driver getName] -> root]} {
      set candidates [expr {[dict exists $leaves $root] ? [dict get $leaves $root] : {}}]
      set kind "leaf buffer of its tree"
    } else {
      set candidates $siblings
      set kind "leaf buffer on its branch net"
    }
    lassign [$driver getLocation] driver_x driver_y
    set driver_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set best ""
    set best_distance [expr {min($near_limit, $driver_distance)}]
    foreach leaf $candidates {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$leaf ne $driver && $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "" && $kind eq "leaf buffer on its branch net"
        && [regexp {^clkbuf_[0-9]+_[0-9]+_[0-9]+_(.+)$} [$driver getName] -> root] && [dict exists $leaves $root]} {
      # no leaf buffer on the branch net near: one of the same tree's leaf buffers, which stand at the level of the
      # branch net's own leaf buffers
      set kind "leaf buffer of its tree"
      foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      append line [format ", %.1f um from %s, no %s nearer within %s um: left" \
        [expr {$driver_distance / double($dbu)}] [$driver getName] $kind $::env(ECO_CLOCK_NEAR)]
      puts $report $line
      utl::warn FLW 981 $line
      continue
    }
    lappend moves [list [$inst getName] [$best getName]]
    append line [format ", to move from %s (%.1f um) to %s, a %s (%.1f um)" [$driver getName] \
      [expr {$driver_distance / double($dbu)}] [$best getName] $kind [expr {$best_distance / double($dbu)}]]
    puts $report $line
    utl::info FLW 975 $line
  }
  puts $report "far clock sinks: [llength $moves] of [llength $far] to move"
  close $report
  utl::info FLW 976 "far clock sinks: [llength $moves] of [llength $far] to move"
  set file [open $::clock_sinks_file w]
  foreach move $moves {
    puts $file $move
  }
  close $file
}

# The moves that far_clock_sinks chose, made at the start of the shift session, ahead of the estimate: there a move
# leaves the estimator consistent, and the shift hold repair times the moved flops on their new nets. Run18 made
# them just before the reroute instead, after the hold repairs: g_bank[0] entry_data[1170], moved to a leaf buffer
# 6 um away, then launched 20 ps earlier at FF, and its scan path into entry_data[665] missed hold by 15.7 ps.
# Returns the moved clock pins.
proc move_clock_sinks {block} {
  set file [open $::clock_sinks_file]
  set text [string trim [read $file]]
  close $file
  set moved {}
  if {$text eq ""} {
    return $moved
  }
  foreach move [split $text "\n"] {
    lassign $move flop leaf
    set inst [$block findInst $flop]
    set buffer [$block findInst $leaf]
    if {$inst eq "NULL" || $buffer eq "NULL"} {
      utl::error FLW 982 "far clock sink move $flop to $leaf: a cell is not in the database"
    }
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend moved $iterm
  }
  set report [open $::report_file a]
  puts $report "far clock sinks: [llength $moved] moved ahead of the shift session's estimate"
  close $report
  utl::info FLW 983 "far clock sinks: [llength $moved] moved ahead of the shift session's estimate"
  return $moved
}

# The moved pins' nets routed globally again before the reroute: each pin is connected once more inside an
# incremental global route, which then takes its net as changed and gives it guides that reach the pin.
proc route_clock_sink_nets {iterms} {
  if {![llength $iterms]} {
    return
  }
  global_route -start_incremental
  foreach iterm $iterms {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  utl::info FLW 984 "far clock sinks: [llength $iterms] nets routed globally again"
}

if {$step eq "measure"} {
  set none $::env(RESULTS_DIR)/5_4_eco_none.sdc
  close [open $none w]
  load_design 5_3_fillcell.odb [file tail $none]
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

  write_db $::env(RESULTS_DIR)/5_route.odb
  extract $::spef_file

  # the func SDC over the extraction (load_mode), written for the finish with the routed tree's mean arrivals
  set ::clock_tree_built 1
  source $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  read_spef_corners $::spef_file
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  file delete $::report_file
  violations before $::report_file
  write_flag [expr {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
  exit
}

if {$step eq "measure_shift"} {
  load_shift 5_route.odb {read_spef_corners $::spef_file}
  violations "before shift" $::report_file {hold min}
  write_flag [expr {[read_flag] || [sta::worst_slack -min] < 0}]
  exit
}

if {[read_flag] == 0} {
  utl::info FLW 941 "no timing violations on the routed database, no ECO"
  exit
}
if {!$::env(ECO_REPAIR)} {
  utl::info FLW 944 "timing violations on the routed database, left for the next pass (ECO_REPAIR is 0)"
  exit
}

if {$step eq "repair"} {
  # On a routed database repair_timing builds its buffer trees from the global routes, and a session without them
  # stops with RSZ-0074. Estimating from global routing loads the guides that the routed database keeps, and the
  # extracted parasitics then replace the estimate for every net that repair leaves alone.
  # The routing markers are counted and the fillers removed ahead of the first load.
  load_func 5_route.odb {estimate_parasitics -global_routing; read_spef_corners $::spef_file} {
    set markers [[ord::get_db_block] findMarkerCategory DRC]
    set file [open $::env(RESULTS_DIR)/5_4_eco.markers w]
    puts $file [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
    close $file
    remove_fillers
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  set cells [cell_masters $block]

  # far clock sinks, chosen on the extraction and moved in the shift session
  far_clock_sinks $block

  # shift hold at the register port's inputs
  # In shift scan_clk reaches the mgmt_clk flops through the delay line that shift_hold.tcl sizes on placement
  # estimates. On run9's routed layout they sat 175 ps after the mean clock arrival that the shift SDC's input
  # delays count from, and the register inputs missed hold into the held fields by 114.6 ps at SS and 36.1 ps at FF
  # (reg_wdata[17] into held_wdata[17]), while in func the same paths met it. This session times func alone, so the
  # register inputs get a second minimum input delay 175 ps before the mgmt_clk mean here, for repair only: the
  # written SDC keeps 0. These inputs have a 10 ns period and 4000 ps of input delay in both modes, so the added
  # delay costs no setup. The shift session below repairs the rest of shift's hold.
  source /opt/signoff/sdc.tcl
  set_input_delay {*}[at_mean_arrival mgmt_clk] -min -175 -add_delay \
    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]

  # repair
  # The setup margin stands for the full reroute: on run11 the repair met setup at +0.2 ps on its parasitics, and
  # the new wires took 50 endpoints back to -18.5 ps. A slew margin of 20% stopped repair_design with RSZ-0074 on a
  # net that it had just buffered (run11's database); the margin is now 10% with the limit as a fallback. Hold goes last, so that setup repair does
  # not undo it. Setup repair works on every violating endpoint: with 10% of them (-repair_tns 10) run10's database
  # kept 15 endpoints, down to -6.7 ps.
  # Setup repair removes no buffer. On run15's database it removed one (place29095, BUFx2, 27 loads), whose loads
  # joined place29096's net (BUFx5, now 78 loads over 17 x 23 um). The merged net has no global route of its own,
  # so the repair judged it on an estimate that met the slew limit, and after the reroute its loads saw up to 519 ps
  # against 320 (68 of the 111 slew pins after the reroute; another net of 78 loads held 16 more).
  # Slew is repaired with a 10% margin for the reroute: on run15's database a net of 78 loads that the repair left
  # alone (place26025) came back at 331 ps on 16 pins after it. If repair_design stops with the margin (a 20% margin
  # stopped it with RSZ-0074 on run11's database), the buffers placed so far stay and it runs again to the limit.
  if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose} message]} {
    utl::warn FLW 974 "slew repair with a $::env(ECO_SLEW_MARGIN)% margin stopped: $message"
    set report [open $::report_file a]
    puts $report "slew repair with a $::env(ECO_SLEW_MARGIN)% margin stopped, repaired to the limit: $message"
    close $report
    repair_design -verbose
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations 1000 -skip_last_gasp \
    -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 -verbose
  violations "repair func, on global-route estimates for changed nets" $::report_file
  legalize $block $cells
  write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb
  write_func_critical $::env(ECO_SHIFT_GUARD) $::func_critical_file
  exit
}

if {$step eq "shift"} {
  # The far clock sinks move ahead of the estimate, so that the hold repair below times them on their new nets.
  # The extraction no longer matches the nets that the repair session changed, so this session estimates every net
  # from its global route, and repairs with ECO_SHIFT_HOLD_MARGIN ps over the flow's hold margin for the difference.
  # Setup in shift has a 10 ns period.
  load_shift 5_4_eco_repair.odb {estimate_parasitics -global_routing} {
    set ::moved_clock_pins [move_clock_sinks [ord::get_db_block]]
  }
  set moved_clock_pins $::moved_clock_pins
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  set cells [cell_masters $block]

  # hold in shift
  violations "shift, on global-route estimates" $::report_file {hold min}
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + $::env(ECO_SHIFT_HOLD_MARGIN)}]
  set guarded [read_func_critical $block $::func_critical_file]
  foreach net $guarded {
    $net setDoNotTouch 1
  }
  utl::info FLW 970 "func setup guard: [llength $guarded] nets dont_touch for the shift hold repair"
  if {[sta::worst_slack -min] < $margin} {
    # At a 10 ps margin on run11's database the repair reached the buffer limit (RSZ-0060) after 1,405 buffers, which
    # stopped the session. The buffers placed up to the limit stay, and the stop is reported.
    if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent 2 -verbose} message]} {
      utl::warn FLW 967 "shift hold repair stopped: $message"
      set report [open $::report_file a]
      puts $report "shift hold repair stopped: $message"
      close $report
    }
    legalize $block $cells
    violations "shift repaired, on global-route estimates" $::report_file {hold min}
  }
  foreach net $guarded {
    $net setDoNotTouch 0
  }
  route_clock_sink_nets $moved_clock_pins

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
  set report [open $::report_file a]
  puts $report "reroute: the whole design routed again from the guides"
  close $report
  if {![design_is_routed -verbose]} {
    utl::error FLW 946 "nets left unrouted by the ECO's reroute"
  }
  set drc [open $drc_file]
  set markers_after [regexp -all -line {^violation type:} [read $drc]]
  close $drc
  set file [open $::env(RESULTS_DIR)/5_4_eco.markers]
  set markers_before [string trim [read $file]]
  close $file
  set report [open $::report_file a]
  puts $report "after: $markers_after routing markers, against $markers_before on the routed database"
  close $report
  if {$markers_after > $markers_before} {
    utl::error FLW 947 "the ECO's reroute left $markers_after routing markers, against $markers_before before it"
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_route.odb

  extract $::spef_file
  violations "after shift" $::report_file {hold min}
  exit
}

# Slew after the reroute
# The repair session repairs slew on estimates with ECO_SLEW_MARGIN, and the full reroute still moves some nets over
# the limit: on run17's database 6 pins came back at up to 323.3 ps against 320 (_129020_/A1 and five of bank 3's
# entry_data D pins). A buffer would need new wires, so the driver of each such net goes to its twin of the next
# faster threshold voltage (RVT to LVT, LVT to SLVT), which drives the same wire harder, keeps its footprint and so
# leaves the extraction exact. Each round reads the extraction back, up to three rounds. A faster driver also
# shortens the hold paths through it: if hold at either corner falls below zero and below its value before, every
# swap of this part is taken back and the report says so.
# pin names of the violators in report_check_types -max_slew -violators
proc slew_report_pins {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {VIOLATED} $line]} {
      utl::error FLW 982 "slew touch-up: unparsed line in the slew report: $line"
    }
  }
  return $names
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach name [slew_report_pins $text] {
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 981 "slew touch-up: no single pin named $name"
    }
    lappend pins $pin
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    utl::error FLW 983 "slew touch-up: [llength $pins] pins parsed, [sta::max_slew_violation_count] over their limit"
  }
  return $pins
}

proc faster_twin {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[regsub "${from}\$" $master_name $to twin]} {
      if {[llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
      }
      return $twin
    }
  }
  return ""
}

proc worst_hold {} {
  set worst {}
  foreach corner $::env(CORNERS) {
    lappend worst [sta::worst_slack -corner $corner -min]
  }
  return $worst
}

proc touchup_slew {} {
  set block [ord::get_db_block]
  set hold_before [worst_hold]
  set undo {}
  set round 0
  while {[sta::max_slew_violation_count] > 0 && $round < 3} {
    incr round
    set drivers {}
    foreach pin [slew_violators] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        utl::warn FLW 984 "slew touch-up: no single cell output drives [get_full_name $pin]"
        continue
      }
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
    set swapped 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      set twin [faster_twin $master]
      if {$twin eq ""} {
        continue
      }
      lappend undo [list $cell $master]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      incr swapped
      set report [open $::report_file a]
      puts $report "slew touch-up round $round: $name $master -> $twin"
      close $report
    }
    if {$swapped == 0} {
      break
    }
    read_spef_corners $::spef_file
    violations "slew touch-up round $round, on the extraction" $::report_file
  }
  set hold_after [worst_hold]
  foreach before $hold_before after $hold_after {
    if {$after < 0 && $after < $before} {
      foreach item [lreverse $undo] {
        lassign $item cell master
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      read_spef_corners $::spef_file
      set report [open $::report_file a]
      puts $report "slew touch-up: hold fell from [join $hold_before /] to [join $hold_after /] ps, [llength $undo] swaps taken back"
      close $report
      violations "slew touch-up taken back, on the extraction" $::report_file
      return
    }
  }
}

# the same cell in another threshold voltage: the name up to the library's suffix and the size
proc vt_twins {master other} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] "" base
  regsub {_ASAP7_75t_[A-Z]+$} [$other getName] "" other_base
  return [expr {$base eq $other_base && [$master getWidth] == [$other getWidth]
                && [$master getHeight] == [$other getHeight]}]
}

# SRAM clock leads on the extraction
# The tree stage sets each staging SRAM's clock lead over the mean of its bank's flops on placement estimates, with
# delay stages of 25 to 40 ps, and run22's routed layout read leads of 13 to 64 ps at SS, 7 of 16 within 20 to 40
# ps at each corner (clock_figures.tcl). The repeater beside each macro's clock pin (sram_clock_<id>, BUFx6f SLVT)
# has LVT and RVT twins of the same footprint, which delay the pin by 12.1 and 33.2 ps at SS on run22's final
# database (g_bank[2] macro 0), and a swap changes no wire. The first touch-up (ECO_LEAD_TRIM=1), after its setup
# and slew swaps, gives each macro whose lead exceeds 40 ps at a corner the twin that brings the most corners within
# 20 to 40 ps, and of those the one whose leads lie nearest 30 ps, as long as the macro's func setup slack through
# its outputs and its hold slack at its inputs keep ECO_LEAD_SLACK ps beyond the delay added. The fix session that
# follows repairs hold with the swaps in place.
# The leads come from the project's clock figures on this database and extraction (ECO_LEADS, one session per
# corner), since this session's arrivals are the latest over both corners and the earliest: at SS its late lead
# equals the figures' (checked to 1 ps), while run22's early FF leads scaled by the derates (1.05 / 0.95) read 3.5
# to 4.5 ps below the figures' late FF leads. A swap's added delay at FF is read as its early delay so scaled.
proc sram_lead_pins {} {
  set macros {}
  foreach bank {0 1 2 3} {
    foreach macro {0 1 2 3} {
      lappend macros $bank "u_writeout.g_bank\\\[$bank\\\].u_bank.g_macro\\\[$macro\\\].u_sram.u_macro"
    }
  }
  return $macros
}

proc bank_flop_means {block bank} {
  # late SS and early FF means of the flops below the bank's regional gate, through buffers and clock gates
  set total_max 0.0
  set total_min 0.0
  set count 0
  set pending [list u_gate_bank$bank.gated_clk]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1001 "lead trim: no net $name"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {abs($late) > 1e6 || abs($early) > 1e6} {
          utl::error FLW 1002 "lead trim: no clock arrival at [get_full_name $pin]"
        }
        set total_max [expr {$total_max + $late}]
        set total_min [expr {$total_min + $early}]
        incr count
      } elseif {[[$inst getMaster] isBlock] == 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [[$output getNet] getName]
          }
        }
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 1003 "lead trim: no flops below u_gate_bank$bank"
  }
  return [list [expr {$total_max / $count}] [expr {$total_min / $count}]]
}

proc sram_clock_arrivals {names} {
  set arrivals {}
  foreach name $names {
    set pin [get_pins $name/clk]
    dict set arrivals $name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

proc lead_score {leads} {
  # corners within 20 to 40 ps, then the farthest distance from 30 ps
  set inside 0
  set distance 0.0
  foreach lead $leads {
    if {$lead >= 20.0 && $lead <= 40.0} {
      incr inside
    }
    set distance [expr {max($distance, abs($lead - 30.0))}]
  }
  return [list $inside $distance]
}

proc better_score {a b} {
  lassign $a inside_a distance_a
  lassign $b inside_b distance_b
  return [expr {$inside_a > $inside_b || ($inside_a == $inside_b && $distance_a < $distance_b - 0.5)}]
}

proc clock_figure_leads {file_name} {
  # staging SRAM leads of one corner from the clock figures' report, by the database's instance names
  if {![file readable $file_name]} {
    utl::error FLW 1007 "lead trim: no clock figures report $file_name"
  }
  set leads {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[regexp {^lead (u_writeout\.g_bank\[(\d)\]\.u_bank\.g_macro\[(\d)\]\.u_sram\.u_macro)/clk\s+(-?[0-9.]+) ps\s+20\.\.40\s+(PASS|FAIL)$} \
          $line -> name bank macro value]} {
      dict set leads "u_writeout.g_bank\\\[$bank\\\].u_bank.g_macro\\\[$macro\\\].u_sram.u_macro" $value
    } elseif {[string match "lead u_writeout*" $line]} {
      utl::error FLW 1008 "lead trim: unparsed line in $file_name: $line"
    }
  }
  close $file
  if {[dict size $leads] != 16} {
    utl::error FLW 1009 "lead trim: [dict size $leads] staging SRAM leads in $file_name, 16 expected"
  }
  return $leads
}

proc sram_lead_trim {block} {
  set ratio [expr {1.05 / 0.95}]
  set figure_ss [clock_figure_leads $::env(ECO_LEADS)/clock_figures_slow.rpt]
  set figure_ff [clock_figure_leads $::env(ECO_LEADS)/clock_figures_fast.rpt]
  set margin $::env(ECO_LEAD_SLACK)
  set means {}
  foreach bank {0 1 2 3} {
    dict set means $bank [bank_flop_means $block $bank]
  }
  set names {}
  set bank_of {}
  set tails {}
  foreach {bank name} [sram_lead_pins] {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
      utl::error FLW 1004 "lead trim: no macro $name"
    }
    set driver ""
    foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sram_clock_* [$driver getName]]} {
      utl::error FLW 1005 "lead trim: the clock pin of $name has no sram_clock repeater"
    }
    lappend names $name
    dict set bank_of $name $bank
    dict set tails $name $driver
  }
  set report [open $::report_file a]
  set base [sram_clock_arrivals $names]
  set leads {}
  set candidates {}
  foreach name $names {
    lassign [dict get $means [dict get $bank_of $name]] mean_max mean_min
    lassign [dict get $base $name] late early
    if {![dict exists $figure_ss $name]} {
      utl::error FLW 1010 "lead trim: no clock figure for $name"
    }
    set lead_ss [expr {$mean_max - $late}]
    if {abs($lead_ss - [dict get $figure_ss $name]) > 1.0} {
      utl::error FLW 1011 [format "lead trim: %s leads by %.1f ps at SS here and %.1f ps in the clock figures" $name \
        $lead_ss [dict get $figure_ss $name]]
    }
    set lead [list $lead_ss [dict get $figure_ff $name]]
    dict set leads $name $lead
    puts $report [format "lead trim: %s at %.1f ps SS, %.1f ps FF with %s" $name {*}$lead \
      [[[dict get $tails $name] getMaster] getName]]
    if {[lindex $lead 0] > 40.0 || [lindex $lead 1] > 40.0} {
      lappend candidates $name
    }
  }
  if {[llength $candidates] == 0} {
    puts $report "lead trim: no macro leads by more than 40 ps"
    close $report
    return
  }
  # slack on each candidate's paths before any swap
  set slacks {}
  # (worst over the corners: setup through the macro's outputs, hold at its data and control inputs)
  foreach name $candidates {
    set setup_from 1e9
    set hold_to 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set setup_from [expr {min($setup_from, [get_property $pin slack_max])}]
      } elseif {$direction eq "input" && [get_property $pin lib_pin_name] ne "clk"} {
        set hold_to [expr {min($hold_to, [get_property $pin slack_min])}]
      }
    }
    dict set slacks $name [list $setup_from $hold_to]
  }
  # each slower twin in turn on every candidate, timed on the extraction
  set options {}
  foreach suffix {L R} {
    set swapped {}
    foreach name $candidates {
      set tail [dict get $tails $name]
      set master [[$tail getMaster] getName]
      if {![regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$suffix" twin] || $twin eq $master} {
        continue
      }
      if {[lsearch -exact {SL L R} [string range $master [expr {[string last _ $master] + 1}] end]] >=
          [lsearch -exact {SL L R} $suffix]} {
        continue
      }
      replace_cell [get_cells [$tail getName]] [lindex [get_lib_cells */$twin] 0]
      lappend swapped $name $master
    }
    if {[llength $swapped] == 0} {
      continue
    }
    read_spef_corners $::spef_file
    set arrivals [sram_clock_arrivals [dict keys $swapped]]
    dict for {name master} $swapped {
      dict lappend options $name [list [[[dict get $tails $name] getMaster] getName] [dict get $arrivals $name]]
      replace_cell [get_cells [[dict get $tails $name] getName]] [lindex [get_lib_cells */$master] 0]
    }
  }
  # choice
  set chosen {}
  foreach name $candidates {
    lassign [dict get $means [dict get $bank_of $name]] mean_max mean_min
    lassign [dict get $base $name] late early
    lassign [dict get $slacks $name] setup_from hold_to
    set best_score [lead_score [dict get $leads $name]]
    set best ""
    if {![dict exists $options $name]} {
      continue
    }
    foreach option [dict get $options $name] {
      lassign $option twin arrival
      lassign $arrival twin_late twin_early
      set added_late [expr {$twin_late - $late}]
      set added_early [expr {$twin_early - $early}]
      set lead [list [expr {$mean_max - $twin_late}] [expr {[lindex [dict get $leads $name] 1] - $added_early * $ratio}]]
      set score [lead_score $lead]
      set fits [expr {$setup_from - $added_late >= $margin && $hold_to - $added_early >= $margin}]
      puts $report [format "lead trim: %s with %s: %.1f ps SS, %.1f ps FF, %.1f ps later at SS, %.1f ps at FF early;\
        setup from it %.1f ps, hold into it %.1f ps%s" $name $twin {*}$lead $added_late $added_early $setup_from \
        $hold_to [expr {$fits ? "" : ", short of the slack margin"}]]
      if {$fits && [better_score $score $best_score]} {
        set best_score $score
        set best $twin
      }
    }
    if {$best ne ""} {
      dict set chosen $name $best
    }
  }
  dict for {name twin} $chosen {
    replace_cell [get_cells [[dict get $tails $name] getName]] [lindex [get_lib_cells */$twin] 0]
    puts $report "lead trim: [[dict get $tails $name] getName] of $name to $twin"
  }
  if {[dict size $chosen] > 0} {
    read_spef_corners $::spef_file
  }
  set after [sram_clock_arrivals $names]
  set inside {0 0}
  foreach name $names {
    lassign [dict get $means [dict get $bank_of $name]] mean_max mean_min
    lassign [dict get $after $name] late early
    lassign [dict get $base $name] base_late base_early
    set lead [list [expr {$mean_max - $late}] [expr {[lindex [dict get $leads $name] 1] - ($early - $base_early) * $ratio}]]
    foreach index {0 1} {
      if {[lindex $lead $index] >= 20.0 && [lindex $lead $index] <= 40.0} {
        lset inside $index [expr {[lindex $inside $index] + 1}]
      }
    }
  }
  puts $report [format "lead trim: %d repeaters swapped; %d of 16 leads within 20 to 40 ps at SS and %d at FF\
    (FF from the clock figures and the scaled early delays added)" [dict size $chosen] {*}$inside]
  close $report
  utl::info FLW 1006 [format "lead trim: %d repeaters swapped; %d of 16 leads within 20 to 40 ps at SS and %d at FF" \
    [dict size $chosen] {*}$inside]
}

# Flop skew trim on the extraction
# core_clk skew is the latest less the earliest flop clock arrival (clock_figures.tcl). On run25's tree database at
# FF (placement estimate) both ends sat in single regions: the earliest on two BUFx8 SLVT leaves of bank 0's capture
# gate (19 flops within 1 ps), the latest on three leaves of one bank 3 write queue entry gate, and every clock cell
# from bank 0's trunk branch down to those leaves had flops near the earliest arrival and none near the latest. A
# clock cell's twin of another threshold voltage keeps its footprint and pins, so a swap changes no wire.
# After the lead trim, each round marks every buffer or inverter of the tree whose flops reach within
# ECO_SKEW_TRIM_WINDOW ps of the earliest arrival at a corner and not of the latest (to go slower: SLVT to LVT to
# RVT), or the reverse (to go faster). Cells above a regional gate's clock pin stay as the gate balance set them
# (run25's first touch-up: its first round's four cells, above gates, widened the SS gate spread from 42.6 to
# 49.7 ps). Such a cell may move when it has that twin and every flop below it has
# ECO_LEAD_SLACK ps of setup and hold slack; the topmost movable cell on each path from the root is swapped. The
# extraction is read back, and a cell's swap is put back (and the cell held) when one of its flops ends below its
# setup or hold slack before the swap, or below ECO_LEAD_SLACK ps where it had more. A round is put back when the
# sum of the two corners' skews falls by less than 0.1 ps, when either corner's skew ends more than 0.5 ps above
# its value before the trim (on run25's tree database one round took FF from 123.6 to 120.7 ps and SS from 127.2
# to 127.3 ps), when the regional gates' clock pins spread wider at a corner (a move above a gate moves its pin),
# or when a pin more is over its slew limit; the cells of a round put back are held, and the next round takes the
# cells below them. The trim ends after ECO_SKEW_TRIM_ROUNDS rounds or when no cell may move. On that database (placement estimate) three rounds took
# the skew from 141.6 to 127.2 ps at SS and from 129.5 to 123.6 ps at FF with 7 cells swapped.
# Arrivals are this session's: the late arrival is the slow corner's and the early one the fast corner's, scaled
# by the derates (1.05 / 0.95) for the FF figure. Both are checked against the project's clock figures on this
# database (ECO_LEADS) before the lead trim, to 1 ps at SS and ECO_SKEW_FF_TOLERANCE ps at FF (FLW-1021; seen to
# fail with the FF figure 12 ps off, and FLW-1020 with its line missing).
proc clock_figure_skew {file_name} {
  if {![file readable $file_name]} {
    utl::error FLW 1019 "skew trim: no clock figures report $file_name"
  }
  set file [open $file_name]
  set text [read $file]
  close $file
  set values [regexp -all -inline -line {^skew over \d+ core_clk flops\s+(-?[0-9.]+) ps\s} $text]
  if {[llength $values] != 2} {
    utl::error FLW 1020 "skew trim: [expr {[llength $values] / 2}] skew lines in $file_name, 1 expected"
  }
  return [lindex $values 1]
}

proc clock_cell_flops {block} {
  # core_clk flop instances below each buffer and inverter of the tree, through buffers, inverters and clock gates,
  # and each such cell's nearest buffer or inverter above it: {cell -> flops} {cell -> parent}
  set root [$block findNet core_root_clk]
  if {$root eq "NULL"} {
    utl::error FLW 1023 "skew trim: no net core_root_clk"
  }
  set below {}
  set parent {}
  set ::skew_trim_above_gates {}
  set pending [list [list $root ""]]
  set order {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net above
    set pending [lreplace $pending end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK" && $above ne ""} {
          dict lappend below $above [$inst getName]
        }
        continue
      }
      set next $above
      if {[regexp {^u_gate_(bank\d|integrity)\.u_icg$} [$inst getName]] && $above ne ""} {
        dict set ::skew_trim_above_gates $above 1
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set next [$inst getName]
        dict set parent $next $above
        lappend order $next
      } elseif {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  # cells above a regional gate's clock pin stay as the tree stage's gate balance set them
  foreach cell [dict keys $::skew_trim_above_gates] {
    set above [dict get $parent $cell]
    while {$above ne ""} {
      dict set ::skew_trim_above_gates $above 1
      set above [dict get $parent $above]
    }
  }
  # each cell's flops include those of the cells below it (children come after their parents in the walk)
  foreach cell [lreverse $order] {
    set above [dict get $parent $cell]
    if {$above ne "" && [dict exists $below $cell]} {
      dict lappend below $above {*}[dict get $below $cell]
    }
  }
  if {[dict size $below] == 0} {
    utl::error FLW 1023 "skew trim: no core_clk flop below a clock buffer"
  }
  return [list $below $parent]
}

proc flop_arrivals {block} {
  # late (SS) and early (FF) clock arrival in ps of every core_clk flop: flop -> {late early}
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    dict set arrivals [$inst getName] [list [expr {[sta::time_ui_sta $late] * 1e12}] \
      [expr {[sta::time_ui_sta $early] * 1e12}]]
  }
  return $arrivals
}

proc arrival_bounds {arrivals} {
  # {late min, late max, early min, early max}
  set bounds {1e9 -1e9 1e9 -1e9}
  dict for {flop value} $arrivals {
    lassign $value late early
    lassign $bounds late_min late_max early_min early_max
    set bounds [list [expr {min($late_min, $late)}] [expr {max($late_max, $late)}] [expr {min($early_min, $early)}] \
      [expr {max($early_max, $early)}]]
  }
  if {[lindex $bounds 0] > [lindex $bounds 1]} {
    utl::error FLW 1024 "skew trim: no core_clk flop with a clock arrival"
  }
  return $bounds
}

proc gate_spread {} {
  # late (SS) and early (FF, scaled by the derates) spread of the five regional gates' clock pins in ps
  set late {}
  set early {}
  foreach gate {integrity bank0 bank1 bank2 bank3} {
    set pin [get_pins u_gate_$gate.u_icg/CLK]
    lappend late [expr {[sta::time_ui_sta [get_property $pin arrival_max_rise]] * 1e12}]
    lappend early [expr {[sta::time_ui_sta [get_property $pin arrival_min_rise]] * 1e12}]
  }
  return [list [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [expr {([tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]) * 1.05 / 0.95}]]
}

proc flop_slacks {flops} {
  # worst setup and hold slack in ps over the pins of each flop
  set slacks {}
  foreach flop $flops {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells $flop]] {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set setup [expr {min($setup, [sta::time_ui_sta $value] * 1e12)}]
      }
      set value [get_property $pin slack_min]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set hold [expr {min($hold, [sta::time_ui_sta $value] * 1e12)}]
      }
    }
    dict set slacks $flop [list $setup $hold]
  }
  return $slacks
}

proc next_twin {master_name direction} {
  # the next slower (up) or faster (down) threshold voltage of the same cell, or empty
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> base vt]} {
    return ""
  }
  set index [lsearch -exact $order $vt]
  if {$index < 0} {
    return ""
  }
  incr index [expr {$direction eq "up" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin $base[lindex $order $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc skew_figures_check {block} {
  # this session's skew at both corners against the project's clock figures on the same database and extraction
  set ratio [expr {1.05 / 0.95}]
  set figure_ss [clock_figure_skew $::env(ECO_LEADS)/clock_figures_slow.rpt]
  set figure_ff [clock_figure_skew $::env(ECO_LEADS)/clock_figures_fast.rpt]
  lassign [arrival_bounds [flop_arrivals $block]] late_min late_max early_min early_max
  set skew_ss [expr {$late_max - $late_min}]
  set skew_ff [expr {($early_max - $early_min) * $ratio}]
  set report [open $::report_file a]
  puts $report [format "skew trim: %.1f ps at SS and %.1f ps at FF (early, scaled) in this session; clock figures %.1f and\
    %.1f ps" $skew_ss $skew_ff $figure_ss $figure_ff]
  close $report
  if {abs($skew_ss - $figure_ss) > 1.0 || abs($skew_ff - $figure_ff) > $::env(ECO_SKEW_FF_TOLERANCE)} {
    utl::error FLW 1021 [format "skew trim: this session reads %.1f ps at SS and %.1f ps at FF, the clock figures %.1f and\
      %.1f ps" $skew_ss $skew_ff $figure_ss $figure_ff]
  }
}

proc flop_skew_trim {block} {
  set ratio [expr {1.05 / 0.95}]
  set window $::env(ECO_SKEW_TRIM_WINDOW)
  set margin $::env(ECO_LEAD_SLACK)
  lassign [clock_cell_flops $block] below parent
  set arrivals [flop_arrivals $block]
  lassign [arrival_bounds $arrivals] late_min late_max early_min early_max
  set skew_ss [expr {$late_max - $late_min}]
  set skew_ff [expr {($early_max - $early_min) * $ratio}]
  set report [open $::report_file a]
  puts $report [format "skew trim: %.1f ps at SS and %.1f ps at FF (early, scaled) over %d flops below %d clock cells" \
    $skew_ss $skew_ff [dict size $arrivals] [dict size $below]]
  close $report
  set start_ss $skew_ss
  set start_ff $skew_ff
  lassign [gate_spread] gates_ss gates_ff
  set kept {}
  set held {}
  set slew_count [sta::max_slew_violation_count]
  for {set round 1} {$round <= $::env(ECO_SKEW_TRIM_ROUNDS)} {incr round} {
    set early_ss [expr {$late_min + $window}]
    set late_ss [expr {$late_max - $window}]
    set early_ff [expr {$early_min + $window / $ratio}]
    set late_ff [expr {$early_max - $window / $ratio}]
    # each cell's side: up (slower) where its flops reach the early tail and not the late one, down where the reverse
    set side {}
    dict for {cell flops} $below {
      set is_early 0
      set is_late 0
      foreach flop $flops {
        if {![dict exists $arrivals $flop]} {
          continue
        }
        lassign [dict get $arrivals $flop] late early
        if {$late < $early_ss || $early < $early_ff} {
          set is_early 1
        }
        if {$late > $late_ss || $early > $late_ff} {
          set is_late 1
        }
      }
      if {$is_early != $is_late} {
        dict set side $cell [expr {$is_early ? "up" : "down"}]
      }
    }
    # A sided cell may move when it has a twin, is not held, and every flop below it has ECO_LEAD_SLACK ps of setup
    # and hold slack; of those, the topmost on each path from the root moves.
    set sided_flops {}
    dict for {cell direction} $side {
      lappend sided_flops {*}[dict get $below $cell]
    }
    set slacks [flop_slacks [lsort -unique $sided_flops]]
    set movable {}
    dict for {cell direction} $side {
      if {[dict exists $held $cell] || [string match sram_clock_* $cell]
          || [dict exists $::skew_trim_above_gates $cell]} {
        continue
      }
      set master [[[$block findInst $cell] getMaster] getName]
      set twin [next_twin $master $direction]
      if {$twin eq ""} {
        continue
      }
      set fits 1
      foreach flop [dict get $below $cell] {
        lassign [dict get $slacks $flop] setup hold
        if {$setup < $margin || $hold < $margin} {
          set fits 0
          break
        }
      }
      if {$fits} {
        dict set movable $cell [list $master $twin]
      }
    }
    set swaps {}
    dict for {cell swap} $movable {
      set above [dict get $parent $cell]
      while {$above ne "" && !([dict exists $movable $above]
          && [dict get $side $above] eq [dict get $side $cell])} {
        set above [dict get $parent $above]
      }
      if {$above eq ""} {
        dict set swaps $cell $swap
      }
    }
    if {[dict size $swaps] == 0} {
      break
    }
    set flops {}
    dict for {cell swap} $swaps {
      lappend flops {*}[dict get $below $cell]
    }
    set before [flop_slacks [lsort -unique $flops]]
    dict for {cell swap} $swaps {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */[lindex $swap 1]] 0]
    }
    read_spef_corners $::spef_file
    set after [flop_slacks [lsort -unique $flops]]
    set undone {}
    dict for {cell swap} $swaps {
      foreach flop [dict get $below $cell] {
        lassign [dict get $before $flop] setup hold
        lassign [dict get $after $flop] new_setup new_hold
        if {$new_setup < min($setup, $margin) - 0.05 || $new_hold < min($hold, $margin) - 0.05} {
          lappend undone $cell
          break
        }
      }
    }
    foreach cell $undone {
      replace_cell [get_cells $cell] [lindex [get_lib_cells */[lindex [dict get $swaps $cell] 0]] 0]
      dict set held $cell 1
      dict unset swaps $cell
    }
    if {[llength $undone] > 0} {
      read_spef_corners $::spef_file
    }
    set new_arrivals [flop_arrivals $block]
    lassign [arrival_bounds $new_arrivals] new_late_min new_late_max new_early_min new_early_max
    set new_ss [expr {$new_late_max - $new_late_min}]
    set new_ff [expr {($new_early_max - $new_early_min) * $ratio}]
    set report [open $::report_file a]
    puts $report [format "skew trim round %d: %d clock cells swapped, %d put back for slack; %.1f ps at SS, %.1f ps at FF" \
      $round [dict size $swaps] [llength $undone] $new_ss $new_ff]
    close $report
    if {[dict size $swaps] == 0} {
      # every swap put back for slack: those cells are held, and the next round takes the cells below them
      continue
    }
    lassign [gate_spread] new_gates_ss new_gates_ff
    if {$new_ss + $new_ff > $skew_ss + $skew_ff - 0.1 || $new_ss > $start_ss + 0.5 || $new_ff > $start_ff + 0.5
        || $new_gates_ss > $gates_ss + 0.05 || $new_gates_ff > $gates_ff + 0.05
        || [sta::max_slew_violation_count] > $slew_count} {
      # no gain over both corners, or a corner over its skew before the trim: the round's swaps are put back
      dict for {cell swap} $swaps {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */[lindex $swap 0]] 0]
        dict set held $cell 1
      }
      read_spef_corners $::spef_file
      set report [open $::report_file a]
      puts $report [format "skew trim round %d put back (%.1f ps at SS, %.1f ps at FF, gate spread %.1f and %.1f ps): no\
        gain over both corners, a corner over its skew before the trim, a wider gate spread, or a pin more over its\
        slew limit; its cells held" $round $new_ss $new_ff $new_gates_ss $new_gates_ff]
      close $report
      continue
    }
    dict for {cell swap} $swaps {
      dict set kept $cell 1
    }
    set arrivals $new_arrivals
    lassign [list $new_late_min $new_late_max $new_early_min $new_early_max] late_min late_max early_min early_max
    set skew_ss $new_ss
    set skew_ff $new_ff
    set gates_ss $new_gates_ss
    set gates_ff $new_gates_ff
  }
  set report [open $::report_file a]
  dict for {cell value} $kept {
    puts $report "skew trim: $cell to [[[$block findInst $cell] getMaster] getName]"
  }
  puts $report [format "skew trim: %d clock cells swapped; %.1f ps at SS and %.1f ps at FF (early, scaled); gate spread\
    %.1f and %.1f ps" [dict size $kept] $skew_ss $skew_ff $gates_ss $gates_ff]
  close $report
  utl::info FLW 1022 [format "skew trim: %d clock cells swapped; skew %.1f ps at SS, %.1f ps at FF" [dict size $kept] \
    $skew_ss $skew_ff]
}

if {$step eq "touchup"} {
  # Setup after the reroute
  # The repair session meets its setup margin on estimates for the nets that it changed, and the full reroute moves
  # every path: on run16's database the paths from each bank's head_select register to the macros' write data came
  # back at -29.3 ps on 30 endpoints (func at SS). A cell swapped for its twin of another threshold voltage keeps
  # its footprint and its pins (the kit's three libraries differ only in the implant layers), so no wire changes and
  # the extraction stays exact. repair_timing swaps only threshold voltages here (-sequence vt_swap); on run16's
  # routed database 12 swaps took setup from -29.3 to +5.0 ps. Hold is measured after it in both modes.
  # The swap calls the global router's callbacks, which crash without its data (signal 11 in addDirtyNet): the
  # estimate loads the guides, and the extraction then replaces it for every net.
  load_func 5_route.odb {estimate_parasitics -global_routing; read_spef_corners $::spef_file}
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  # The swaps go to a list, which flow/scripts/eco_swap.py writes into the database with OpenDB alone: this
  # session's repair runs under the global-route estimate, whose incremental global route dropped the detailed wires
  # of every net on a swapped cell when run17's touch-up wrote its own database (27 cells, 93 nets, which sign-off's
  # lvs and parasitics groups failed). This session's database is therefore not written.
  set swaps_file $::env(RESULTS_DIR)/5_4_eco_touchup.txt
  close [open $swaps_file w]
  violations "before touch-up" $::report_file {setup max}
  if {[sta::worst_slack -max] >= 0} {
    utl::info FLW 977 "setup met after the reroute, no setup touch-up"
  }
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
  }
  # A swap makes the estimator time the cell's nets on their global routes again, in place of the extraction: on
  # run18's database the touch-up read +5.1 ps after 9 swaps, and the extraction alone -17.4 ps. Each round
  # therefore reads the extraction back and repairs again from it, up to ECO_TOUCHUP_ROUNDS rounds.
  # The vt_swap move takes any cell of the same footprint class: on run20's database it turned an SLVT NOR2x1 into
  # an SLVT NOR2x2, whose pins differ from the routed ones. Each round puts such a cell back and leaves it alone.
  set round 0
  while {[sta::worst_slack -max] < 0 && $round < $::env(ECO_TOUCHUP_ROUNDS)} {
    incr round
    repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_TOUCHUP_MARGIN) -max_iterations 1000 -verbose
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells $name]} {
        continue
      }
      set master [lindex [dict get $cells $name] 0]
      set new [$inst getMaster]
      if {$new eq $master || [vt_twins $master $new]} {
        continue
      }
      $inst swapMaster $master
      $inst setDoNotTouch 1
      utl::info FLW 985 "touch-up: $name put back from [$new getName] to [$master getName], not a threshold-voltage twin"
    }
    read_spef_corners $::spef_file
    violations "touch-up round $round, on the extraction" $::report_file {setup max}
  }
  touchup_slew
  # The lead trim comes last: a repair_timing after a swap made here stopped with EST-0104 (inconsistent parasitics
  # state) in run24's first touch-up, and on run22's database with the trim ahead of a repair.
  if {[info exists ::env(ECO_LEAD_TRIM)] && $::env(ECO_LEAD_TRIM) == 1} {
    skew_figures_check $block
    sram_lead_trim $block
    violations "after the lead trim, on the extraction" $::report_file
    flop_skew_trim $block
    violations "after the skew trim, on the extraction" $::report_file
  }
  set swapped 0
  set swaps {}
  set report [open $::report_file a]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      utl::error FLW 978 "touch-up added cell $name"
    }
    lassign [dict get $cells $name] master location orient
    set new [$inst getMaster]
    if {$new eq $master} {
      continue
    }
    if {![vt_twins $master $new] || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::error FLW 979 "touch-up changed $name from [$master getName] to [$new getName] beyond its threshold voltage"
    }
    incr swapped
    puts $report "touch-up: $name [$master getName] -> [$new getName]"
    lappend swaps "$name [$new getName]"
  }
  set file [open $swaps_file w]
  foreach line $swaps {
    puts $file $line
  }
  close $file
  puts $report "touch-up: $swapped cells swapped to another threshold voltage"
  close $report
  utl::info FLW 980 "touch-up: $swapped cells swapped to another threshold voltage"
  violations "after touch-up, before the swaps are written" $::report_file
  exit
}

# Slew and hold after the touch-up
# The touch-up changes no wire, so a net over its slew limit whose driver has no faster twin, and a hold miss, stay:
# on run21's database 33 pins stayed over the slew limit after the reroute and the touch-up (their drivers already
# SLVT), and one endpoint missed hold at FF by 0.4 ps (arbiter input_data[273] into g_bank[1] entry_data[273]).
# This session repairs them on the extraction with new cells, legalizes them with every other cell locked, routes
# the changed nets globally and removes the wires of every net with a new, moved or resized cell on it; the
# fix_route session then routes those in detail, keeping every other wire. A second touch-up and the two
# measurements follow it.
proc changed_nets {block cells locations} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]
        && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Neighbour nets of a fix. The fix route on run21's and run24's databases stopped with DRT-1231 (a pin without an
# access point) on scan enable pins of nets that the fix had not touched, one pin a stop (run24: three stops, the
# scan enable leaf nets 55 and 134, then g_bank[2] entry_data[1493]/SE), and each such net, its wires removed,
# routed clean in the next attempt. A new, moved or resized cell changes the access of the pins beside it, which the
# router does not route again while their nets keep their wires. The nets of every pin of a placed cell within
# ECO_FIX_HALO_X um across and one row up or down of a changed cell therefore lose their wires too, clock nets
# excepted (the tree's wires stay as built). The names go to the fix's net list, which the fix route reads.
proc neighbour_nets {block cells locations changed} {
  set dbu [$block getDbUnitsPerMicron]
  set halo_x [expr {round($::env(ECO_FIX_HALO_X) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin [expr {5 * $dbu}]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName]
        && [dict get $locations $name] eq [$inst getLocation]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    incr count
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set skip {}
  foreach net $changed {
    dict set skip [$net getName] 1
  }
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    set keys {}
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        lappend keys "$bx,$by"
      }
    }
    foreach key $keys {
      if {![dict exists $boxes $key]} {
        continue
      }
      foreach halo [dict get $boxes $key] {
        lassign $halo x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
          || [dict exists $skip [$net getName]]} {
        continue
      }
      dict set names [$net getName] 1
    }
  }
  utl::info FLW 1016 "neighbour nets: [dict size $names] routed nets on the cells beside $count changed cells"
  return [lsort [dict keys $names]]
}

proc write_fix_nets {names} {
  set file [open $::fix_nets_file w]
  puts $file [join $names "\n"]
  close $file
}

set ::fix_nets_file $::env(RESULTS_DIR)/5_4_eco_fix_nets.txt
proc route_args {} {
  set args {}
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

if {$step eq "fix"} {
  load_func 5_route.odb {estimate_parasitics -global_routing; read_spef_corners $::spef_file} {remove_fillers}
  violations "before the fix" $::report_file
  set hold [worst_hold]
  if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
      && [lindex $hold 0] >= 0 && [lindex $hold 1] >= 0} {
    utl::info FLW 986 "no slew, capacitance or hold violation after the touch-up, no fix"
    exit
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  set cells [cell_masters $block]
  set locations {}
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  # Only the nets of the pins over the slew limit and of the hold endpoints below the margin may change; every other
  # net is dont_touch for the repair. A repair free over the whole design stopped with RSZ-0074 on run21's database
  # (net22916: its global route reached 37 of its 38 pins), a net without a violation.
  set open_nets {}
  set slew_nets {}
  foreach pin [slew_violators] {
    set net [pin_db_net $block $pin]
    dict set open_nets [$net getName] $net
    dict set slew_nets [$net getName] [llength [$net getITerms]]
  }
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_FIX_HOLD_MARGIN) \
        -group_path_count 100000 -endpoint_path_count 1] {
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
  puts $report "fix: [dict size $open_nets] nets open to the repair: [lsort [dict keys $open_nets]]"
  close $report
  utl::info FLW 991 "fix: [dict size $open_nets] nets open to the repair, [llength $touched] dont_touch"
  if {[catch {repair_design -verbose} message]} {
    utl::warn FLW 992 "fix: slew repair stopped: $message"
    set report [open $::report_file a]
    puts $report "fix: slew repair stopped: $message"
    close $report
  }

  # far loads split off
  # repair_design judges a net on its global-route estimate, which read run21's net25274 (a BUFx24 with 55 loads, up
  # to 331 ps on the extraction against 320) under the limit, so the net was left as it was. A slew net whose pins
  # the repair left unchanged gets a BUFx12f of its driver's threshold voltage for the half of its loads farther
  # from the driver, placed at their centre.
  set dbu [$block getDbUnitsPerMicron]
  set splits {}
  dict for {name count} $slew_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] != $count || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || [llength $loads] < 4
        || ![regexp {_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> vt]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach load $loads {
      lassign $load iterm x y
      lappend ranked [list [expr {hypot($x - $driver_x, $y - $driver_y)}] $iterm $x $y]
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign $load distance iterm x y
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend pins [get_pins [string map {\[ \\\[ \] \\\]} $pin_name]]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
    insert_buffer -net $name -load_pins $pins -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$vt] 0] \
      -location $location -buffer_name eco_fix_split -net_name eco_fix_split
    lappend splits "$name ([llength $far] of [llength $loads] loads)"
  }
  set report [open $::report_file a]
  puts $report "fix: far loads split off by hand on [llength $splits] nets: $splits"
  close $report
  utl::info FLW 994 "fix: far loads split off by hand on [llength $splits] nets"

  repair_timing -hold -hold_margin $::env(ECO_FIX_HOLD_MARGIN) -max_buffer_percent 1 -verbose
  foreach net $touched {
    $net setDoNotTouch 0
  }
  violations "fix, on the extraction and global-route estimates for changed nets" $::report_file
  legalize $block $cells
  set nets [changed_nets $block $cells $locations]
  set neighbours [neighbour_nets $block $cells $locations $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report [open $::report_file a]
  puts $report "fix: [llength $nets] nets with a new, moved or resized cell routed again, and [llength $neighbours] neighbour nets"
  close $report
  utl::info FLW 987 "fix: [llength $nets] nets with a new, moved or resized cell routed again, and [llength $neighbours] neighbour nets"
  write_db $::env(RESULTS_DIR)/5_4_eco_fix.odb
  write_fix_nets $neighbours
  exit
}

# The detailed route of the fix, in sessions of its own: after a detailed route that stopped, a second one in the
# same session kept the first one's state (run21: 109 markers in both, after the whole design had lost its wires).
# The session removes the wires of the neighbour nets that the fix listed. A route that still stops with DRT-1231
# names the pin in the session's log; the next session adds that pin's net to the list and routes again. The
# recipe allows ECO_FIX_ROUTE_ATTEMPTS sessions and stops early when a stop is no DRT-1231, or names a net already
# listed, since another attempt would then route the same.
if {$step eq "fix_route"} {
  set none $::env(RESULTS_DIR)/5_4_eco_none.sdc
  close [open $none w]
  load_design 5_4_eco_fix.odb [file tail $none]
  set block [ord::get_db_block]
  set file [open $::fix_nets_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set log_name $::env(LOG_DIR)/5_4_eco_fix_route.log
  if {[file exists $log_name.previous]} {
    set file [open $log_name.previous]
    set text [read $file]
    close $file
    set stops [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$stops eq ""} {
      utl::error FLW 1017 "fix route: the last attempt stopped without a DRT-1231, so routing again cannot help"
    }
    foreach {line pin} $stops {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 993 "fix route: no net on $pin, the pin of the last DRT-1231"
      }
      set name [[$iterm getNet] getName]
      if {[lsearch -exact $names $name] >= 0} {
        utl::error FLW 1018 "fix route: $pin of the last DRT-1231 is on $name, whose wires the last attempt had removed"
      }
      lappend names $name
    }
  }
  set names [lsort -unique [lsearch -all -inline -not $names ""]]
  set file [open $::fix_nets_file w]
  puts $file [join $names "\n"]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report [open $::report_file a]
  puts $report "fix route: the wires of [llength $names] neighbour nets and nets of DRT-1231 stops removed"
  close $report
  set drc_file $::env(REPORTS_DIR)/5_4_eco_fix_drc.rpt
  detailed_route -output_drc $drc_file {*}[route_args] -verbose 1
  if {![design_is_routed -verbose]} {
    utl::error FLW 989 "nets left unrouted by the fix"
  }
  set drc [open $drc_file]
  set markers_after [regexp -all -line {^violation type:} [read $drc]]
  close $drc
  set report [open $::report_file a]
  puts $report "fix: $markers_after routing markers"
  close $report
  if {$markers_after > 0} {
    utl::error FLW 990 "the fix's detailed route left $markers_after routing markers"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_route.odb
  close [open $::env(RESULTS_DIR)/5_4_eco_fixed w]
  extract $::spef_file
  exit
}

if {$step eq "after"} {
  load_func 5_route.odb {read_spef_corners $::spef_file}
  violations after $::report_file
  exit
}

if {$step eq "after_shift"} {
  load_shift 5_route.odb {read_spef_corners $::spef_file}
  violations "after, shift" $::report_file {hold min}
  exit
}

utl::error FLW 966 "unknown ECO_STEP $step"
