# core outline from the synthesized netlist
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flops that the scan swap will change after the floorplan count at the size of their scan equivalent, so that the
# floorplan database itself holds the planned utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt] && ![string match $::env(SCAN_SKIP) [$inst getName]]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The long side runs north to south, along the west edge with the two wide interfaces.
set core_area [expr {($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_pair [expr {2.0 * [$site getHeight] / $dbu}]
set width [expr {ceil(sqrt($core_area / $::env(FLOORPLAN_ASPECT)) / $site_width) * $site_width}]
set height [expr {ceil($width * $::env(FLOORPLAN_ASPECT) / $row_pair) * $row_pair}]

set margin $::env(FLOORPLAN_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::report [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at %s%%" \
  $cell_area $macro_area $width $height $::env(FLOORPLAN_UTILIZATION)]
