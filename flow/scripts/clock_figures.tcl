set lines {}
set judged 0
set missed 0

proc stop {message} {
  set line "FAIL clock figures: $message"
  puts $line
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report [open $::env(REPORT) w]
    puts $report [join [concat $::lines [list $line]] \n]
    close $report
  }
  exit 1
}

proc say {line} {
  global lines
  lappend lines $line
  puts $line
}

proc judge {label value low high {unit ps}} {
  global judged missed
  incr judged
  if {$value >= $low && $value <= $high} {
    set status PASS
  } else {
    set status FAIL
    incr missed
  }
  if {$low == -Inf} {
    set target "<= $high"
  } else {
    set target "$low..$high"
  }
  if {$unit eq "ps"} {
    set value [format %.1f $value]
  }
  say [format "%-72s %8s %-4s %-8s %s" $label $value $unit $target $status]
}

proc note {label value} {
  say [format "%-72s %8.1f ps" $label $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Late arrival of the rising edge in ps, or empty where that edge never arrives.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "unreadable arrival '$value' at [get_full_name $pin]"
  }
  if {abs($value) > 1e6} {
    return ""
  }
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# inputs
foreach name {DATABASE SDC CORNER LIB_FILES PLATFORM_DIR REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
foreach path [list $::env(DATABASE) $::env(SDC) {*}$::env(LIB_FILES) {*}$spef] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# one corner per session
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[get_clocks -quiet core_clk] eq ""} {
  stop "$::env(SDC) defines no core_clk"
}

# parasitics
set block [ord::get_db_block]
set root_net [$block findNet core_root_clk]
if {$root_net eq "NULL"} {
  stop "the database has no net core_root_clk"
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
  if {[$root_net getWire] ne "NULL"} {
    append parasitics " on a routed database, no SPEF given"
  }
}

# Reading an arrival from a graph that was never timed crashes this OpenROAD, so the design is timed first.
sta::find_timing -full_update

# sinks
set sinks {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set sinks [[sta::sta_to_db_pin $pin] getId] $pin
}

# Walk the tree from the clock mux output through buffers, inverters and clock gates, and label every sink with
# the regional gate above it. A gate that clock tree synthesis cloned counts as its original.
set region_of {}
set gate_pins {}
set tree_cells 0
set pending [list [list $root_net ungated]]
while {[llength $pending]} {
  lassign [lindex $pending end] net region
  set pending [lreplace $pending end end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $sinks [$iterm getId]]} {
      dict set region_of [$iterm getId] $region
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next $region
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[regexp {u_gate_(bank\d|integrity)\.u_icg$} [$inst getName] -> gate]} {
        set next $gate
        dict set gate_pins [$inst getName]/CLK $gate
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      incr tree_cells
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] $next]
      }
    }
  }
}
if {$tree_cells == 0} {
  stop "no clock tree below core_root_clk"
}
set outside {}
dict for {id pin} $sinks {
  if {![dict exists $region_of $id]} {
    lappend outside [get_full_name $pin]
  }
}
if {[llength $outside]} {
  stop "[llength $outside] core_clk clock pins, such as [lindex $outside 0], are not reached from core_root_clk\
    through buffers, inverters and clock gates"
}

say "clock figures, corner $corner, mode func"
say "database $::env(DATABASE), constraints $::env(SDC)"
say "parasitics: $parasitics"
say "late arrivals of the rising edge with propagated clocks, in ps from the core_clk port"

# arrivals
set flop_times {}
set region_times {}
set srams {}
set unreached {}
set sram_sinks 0
dict for {id pin} $sinks {
  set is_sram [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
  incr sram_sinks $is_sram
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unreached [get_full_name $pin]
  } elseif {$is_sram} {
    dict set srams [get_full_name $pin] [list $time [dict get $region_of $id] [get_property [get_cells -of_objects $pin] ref_name]]
  } else {
    lappend flop_times $time
    dict lappend region_times [dict get $region_of $id] $time
  }
}
if {$sram_sinks != $macro_count} {
  stop "core_clk reaches $sram_sinks of the $macro_count SRAM clock pins"
}
set sram_count [dict size $srams]
set flop_count [llength $flop_times]
if {$flop_count == 0} {
  stop "no core_clk flop has a rising clock arrival"
}
# OpenSTA drops the unconditional CLK to GCLK arc of an ICG cell whose enable or test enable is constant, so the
# flops behind such a gate see only the falling edge. They are counted here and left out of the figures below.
if {[llength $unreached]} {
  say "no rising arrival at [llength $unreached] core_clk clock pins, such as [lindex [lsort $unreached] 0]"
}
judge "core_clk clock pins without a rising arrival" [llength $unreached] -Inf 0 pins

# insertion and skew
set root_time [arrival [get_pins -of_objects [get_nets core_root_clk] -filter "direction == output"]]
if {$root_time eq ""} {
  stop "no rising arrival at the driver of core_root_clk"
}
set sram_times {}
dict for {name entry} $srams {
  lappend sram_times [lindex $entry 0]
}
set sink_times [concat $flop_times $sram_times]
set latest [tcl::mathfunc::max {*}$sink_times]
judge "insertion from core_clk, max over $flop_count flops and $sram_count SRAMs" $latest -Inf 350
note "insertion from core_clk, min" [tcl::mathfunc::min {*}$sink_times]
note "insertion from core_root_clk, max" [expr {$latest - $root_time}]
judge "skew over $flop_count core_clk flops" \
  [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}] -Inf 80

# regional gates
foreach gate {u_gate_integrity u_gate_bank0 u_gate_bank1 u_gate_bank2 u_gate_bank3} {
  if {![dict exists $gate_pins $gate.u_icg/CLK]} {
    stop "$gate.u_icg is not below core_root_clk"
  }
}
set gate_times {}
foreach name [lsort [dict keys $gate_pins]] {
  set time [arrival [get_pins $name]]
  if {$time eq ""} {
    stop "no rising arrival at $name"
  }
  lappend gate_times $time
  note "gate $name" $time
}
judge "spread of the [dict size $gate_pins] regional gate clock pins" \
  [expr {[tcl::mathfunc::max {*}$gate_times] - [tcl::mathfunc::min {*}$gate_times]}] -Inf 25

# SRAM clock lead
foreach region [lsort [dict keys $region_times]] {
  note "mean of [llength [dict get $region_times $region]] flops, $region" [mean [dict get $region_times $region]]
}
if {![dict exists $region_times ungated]} {
  stop "every core_clk flop is behind a regional gate"
}
set staging 0
foreach name [lsort [dict keys $srams]] {
  lassign [dict get $srams $name] time region master
  if {$master eq "fakeram_256x128"} {
    incr staging
    if {![regexp {g_bank\[(\d)\]} $name -> bank]} {
      stop "no bank index in $name"
    }
    if {$region ne "bank$bank"} {
      stop "$name is clocked from $region, not through u_gate_bank$bank"
    }
    if {![dict exists $region_times $region]} {
      stop "no flop is clocked through u_gate_bank$bank"
    }
    judge "lead $name" [expr {[mean [dict get $region_times $region]] - $time}] 20 40
  } else {
    set label "lead $name against ungated flops"
    if {$region ne "ungated"} {
      append label " ($region)"
    }
    note $label [expr {[mean [dict get $region_times ungated]] - $time}]
  }
}
if {$staging != 16} {
  stop "$staging staging SRAMs have a rising clock arrival, 16 expected"
}

# verdict
if {$missed} {
  say "FAIL clock figures $corner: $missed of $judged targets missed"
} else {
  say "PASS clock figures $corner: $judged targets met"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$missed > 0}]
