proc stop {message} {
  set line "FAIL vt share: $message"
  puts $line
  if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set report [open $::env(REPORT) w]
    puts $report $line
    close $report
  }
  exit 1
}

foreach name {DATABASE REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(DATABASE)]} {
  stop "$::env(DATABASE) can't be read"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(DATABASE) holds no block"
}

# Every standard cell of the netlist counts, tie cells and clock tree buffers included. Fill, decap, tap, end cap
# and antenna cells carry no logic and are left out, as are the macros.
set counts {RVT 0 LVT 0 SLVT 0}
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict incr excluded $type
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { stop "no threshold flavour in the name [$master getName]" }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  stop "no standard cell in $::env(DATABASE)"
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set status [expr {$share <= 25.0 ? "PASS" : "FAIL"}]
set lines [list "threshold flavours in $::env(DATABASE)"]
dict for {flavour count} $counts {
  lappend lines [format "%-6s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%-6s %7d" total $total]
dict for {type count} $excluded {
  lappend lines [format "left out: %d of type %s" $count $type]
}
lappend lines [format "%s vt share: SLVT %.1f%% of %d standard cells, target <= 25%%" $status $share $total]
puts [join $lines \n]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
exit [expr {$status ne "PASS"}]
