# core_clk arrival at each stage of the tree, by region, at one corner: the trunk's repeaters, the regional gate's
# clock and output pins, the register-enable gate's clock and output pins and the flops. A report for the
# specification's stage budget (section Stage budget), not a check; it exits non-zero when it cannot run.
# Inputs: DATABASE, SDC, LIB_FILES (one corner), PLATFORM_DIR, REPORT; SPEF (optional, else the flow's placement
# estimate with clock wires on M5, as the tree stage sets it).
proc stop {message} {
  puts "FAIL clock stages: $message"
  exit 1
}
foreach name {DATABASE SDC LIB_FILES PLATFORM_DIR REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? [string trim $::env(SPEF)] : ""}]
foreach path [list $::env(DATABASE) $::env(SDC) {*}$::env(LIB_FILES) {*}$spef] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M5"
}
sta::find_timing -full_update
set block [ord::get_db_block]

proc arrival {inst pin} {
  set value [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "unreadable arrival '$value' at [$inst getName]/$pin"
  }
  return [expr {abs($value) > 1e6 ? "" : $value}]
}
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set lines {}
lappend lines "clock stages on $::env(DATABASE), $parasitics"
# trunk repeaters in order of arrival
set trunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_trunk_* $name] || [string match clock_branch_* $name]} {
    set value [arrival $inst Y]
    if {$value eq ""} {
      stop "no arrival at $name/Y"
    }
    lassign [$inst getLocation] x y
    lappend trunk [list $name $value [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
if {![llength $trunk]} {
  stop "no trunk repeaters (clock_trunk_*, clock_branch_*)"
}
foreach row [lsort -real -index 1 $trunk] {
  lappend lines [format "trunk %-32s at (%6.1f, %6.1f) um  output %7.1f ps" [lindex $row 0] [lindex $row 2] \
    [lindex $row 3] [lindex $row 1]]
}

# per core_clk flop, walking up to core_root_clk; flops that do not reach it (mgmt_clk) are left out
set groups {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {!([string match *DFF* $master] || [string match SDF* $master])} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set flop [arrival $inst CLK]
  if {$flop eq ""} {
    continue
  }
  set region ungated
  set gate_in ""
  set gate_out ""
  set enable_in ""
  set enable_out ""
  set leaf_levels 0
  set net [$clock getNet]
  set steps 0
  while {[$net getName] ne "core_root_clk"} {
    if {[incr steps] > 200} {
      stop "no way from [$inst getName] to core_root_clk"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[regexp {^u_gate_([a-z0-9]+)\.u_icg$} $name -> region]} {
        set gate_in [arrival $driver CLK]
        set gate_out [arrival $driver GCLK]
      } elseif {$enable_in eq ""} {
        set enable_in [arrival $driver CLK]
        set enable_out [arrival $driver GCLK]
      }
    } elseif {$enable_in eq "" && $gate_in eq ""} {
      incr leaf_levels
    }
    set input [clock_input $driver]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {[$net getName] ne "core_root_clk"} {
    # a mgmt_clk flop
    continue
  }
  set key "$region/[expr {$enable_in ne {} ? {enable} : {direct}}]"
  dict lappend groups $key [list $flop $gate_in $gate_out $enable_in $enable_out $leaf_levels]
  incr flops
}
if {$flops == 0} {
  stop "no flop with a core_clk arrival"
}
proc mean {values} {
  return [expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]] : "-"}]
}
lappend lines [format "%-18s %6s %8s %8s %8s %8s %8s %8s %8s %6s" region/flops count flop_min flop_mean flop_max \
  gate_clk gate_out en_clk en_out levels]
foreach key [lsort [dict keys $groups]] {
  set columns {{} {} {} {} {} {}}
  foreach row [dict get $groups $key] {
    for {set i 0} {$i < 6} {incr i} {
      if {[lindex $row $i] ne ""} {
        lset columns $i [concat [lindex $columns $i] [list [lindex $row $i]]]
      }
    }
  }
  set flop [lindex $columns 0]
  lappend lines [format "%-18s %6d %8.1f %8s %8.1f %8s %8s %8s %8s %6s" $key [llength $flop] \
    [tcl::mathfunc::min {*}$flop] [mean $flop] [tcl::mathfunc::max {*}$flop] [mean [lindex $columns 1]] \
    [mean [lindex $columns 2]] [mean [lindex $columns 3]] [mean [lindex $columns 4]] [mean [lindex $columns 5]]]
}
lappend lines "levels: buffers between the flop and the nearest clock gate above it, or core_root_clk for ungated flops; times in ps"
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
