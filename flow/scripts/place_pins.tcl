# pins from the committed pin order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set order [dict create west {} north {}]
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge pin
  if {![dict exists $order $edge]} {
    utl::error FLW 901 "pin order: unknown edge $edge for $pin"
  }
  dict lappend order $edge $pin
}
close $file

# every port exactly once
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $listed $name] < 0} {
    utl::error FLW 902 "pin order: port $name is not listed"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  utl::error FLW 903 "pin order: a pin is listed twice"
}
foreach name $listed {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 904 "pin order: $name is no port of $::env(DESIGN_NAME)"
  }
}

# the nearest routing track of a layer, in um
proc on_track {layer axis value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins keep 1 um from the corners. On the west edge they alternate between M4 and M6, about two per 0.5 um. Each
# is 0.192 um long, at the layer's minimum width, and the location is its centre.
set corner 1.0
set length 0.192
set width [dict create M4 0.024 M5 0.024 M6 0.032]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]

set west [dict get $order west]
set step [expr {($die_top - $die_bottom - 2 * $corner) / ([llength $west] - 1)}]
set index 0
foreach pin $west {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [on_track $layer y [expr {$die_top - $corner - $index * $step}]]
  set size [list $length [dict get $width $layer]]
  place_pin -pin_name $pin -layer $layer -location [list [expr {$die_left + $length / 2}] $y] -pin_size $size -force_to_die_boundary
  incr index
}

# The north pins stay over the west logic, clear of the staging array that fills the east part of the core.
set sram [[ord::get_db] findMaster fakeram_256x128]
set array_width [expr {6.0 * [$sram getWidth] / $dbu + 3 * $::env(STAGING_CHANNEL)}]
set north_right [expr {double([$core xMax]) / $dbu - $array_width - $corner}]
set north [dict get $order north]
set step [expr {($north_right - $die_left - 2 * $corner) / ([llength $north] - 1)}]
set index 0
foreach pin $north {
  set x [on_track M5 x [expr {$die_left + $corner + $index * $step}]]
  set size [list [dict get $width M5] $length]
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - $length / 2}]] -pin_size $size -force_to_die_boundary
  incr index
}
