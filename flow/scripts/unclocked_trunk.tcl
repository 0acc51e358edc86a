set lines {}
set missed 0

proc stop {message} {
  set line "FAIL unclocked: $message"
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

# A count against zero, with the first few pins named.
proc judge {label pins} {
  global missed
  set status PASS
  if {[llength $pins]} {
    set status FAIL
    incr missed
  }
  say [format "%-44s %6d  <= 0  %s" $label [llength $pins] $status]
  foreach pin [lrange [lsort $pins] 0 9] {
    say "  $pin"
  }
  if {[llength $pins] > 10} {
    say "  and [expr {[llength $pins] - 10}] more"
  }
}

proc edge_arrives {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value]} {
    stop "unreadable arrival '$value' at [get_full_name $pin]"
  }
  return [expr {abs($value) < 1e6}]
}

# inputs
foreach name {DATABASE SDC MODE LIB_FILES REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
foreach path [list $::env(DATABASE) $::env(SDC) {*}$::env(LIB_FILES)] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# design and mode
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
if {[llength [all_clocks]] == 0} {
  stop "$::env(SDC) defines no clock"
}

# OpenSTA disables an ICG cell's CLK to GCLK arc for the rising edge once a constant on its enable or test enable
# fixes the arc's condition, although a gate whose test enable is held at 1 passes every clock edge. In shift the
# mode holds scan_en at 1 on the test enable of every clock gate, so the ports named in FREE_PORTS lose their case
# value here. scan_en reaches only test enables and scan selects, so no clock can reach a pin through it.
set free_ports {}
if {[info exists ::env(FREE_PORTS)]} {
  set free_ports [string trim $::env(FREE_PORTS)]
}
foreach name $free_ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    stop "FREE_PORTS names $name, which is no port"
  }
  unset_case_analysis $port
}

# Reading an arrival from a graph that was never timed crashes this OpenROAD, so the design is timed first.
sta::find_timing -full_update

# clock pins
set block [ord::get_db_block]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set groups {register {} SRAM {} {clock gate} {}}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict lappend groups SRAM $pin
  } else {
    dict lappend groups register $pin
  }
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
  dict lappend groups {clock gate} [get_pins [get_full_name $cell]/CLK]
}
if {[llength [dict get $groups SRAM]] != $macro_count} {
  stop "[llength [dict get $groups SRAM]] of the $macro_count SRAMs have a register clock pin in the timing graph"
}

say "clock pins in mode $mode, database $::env(DATABASE), constraints $::env(SDC)"
if {[llength $free_ports]} {
  say "case analysis lifted from: [join $free_ports {, }] (an ICG passes every edge with its test enable at 1)"
}
set no_clock {}
set several_clocks {}
set one_edge {}
dict for {group pins} $groups {
  set per_clock {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set clock_objects [get_property $pin clocks]
    if {[llength $clock_objects] == 0} {
      lappend no_clock "$group $name"
      continue
    }
    set clocks {}
    foreach clock $clock_objects {
      lappend clocks [get_property $clock name]
    }
    set clocks [lsort $clocks]
    if {[llength $clocks] > 1} {
      lappend several_clocks "$group $name ([join $clocks {, }])"
    }
    dict incr per_clock [join $clocks +]
    if {![edge_arrives $pin rise] || ![edge_arrives $pin fall]} {
      lappend one_edge "$group $name"
    }
  }
  set spread {}
  dict for {clock count} $per_clock {
    lappend spread "$clock $count"
  }
  say [format "%-44s %6d  %s" "$group clock pins" [llength $pins] [join $spread {, }]]
}

# No pin is meant to carry two clocks in either mode, because the clock muxes are held by scan_mode.
judge "clock pins without a clock" $no_clock
judge "clock pins with two or more clocks" $several_clocks

# OpenSTA drops the unconditional CLK to GCLK arc of an ICG cell whose enable or test enable is constant, which
# leaves the pins behind it with the falling edge alone and their registers untimed. A register-enable gate whose
# enable synthesis tied high shows here in every mode.
judge "clock pins that only one clock edge reaches" $one_edge

set clean [check_setup -verbose -no_clock -multiple_clock]
if {$clean ne "1"} {
  incr missed
}
say [format "%-44s %6s  %s" "check_setup -no_clock -multiple_clock" [expr {$clean eq "1" ? "clean" : "errors"}] \
  [expr {$clean eq "1" ? "PASS" : "FAIL"}]]

if {$missed} {
  say "FAIL unclocked $mode: $missed of 4 checks failed"
} else {
  say "PASS unclocked $mode"
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$missed > 0}]
