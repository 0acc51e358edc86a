# staging bank regions for global placement
# Each bank's registers, its clock gates and the logic that feeds only them are placed inside the rectangle of its
# own macros, and everything else stays out of the four rectangles. The regions hold for global placement only
# (bank_regions_release.tcl), so that repair, clock and hold buffers later go where they are needed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# bank rectangles from the macros
# Banks 0 to 2 reach from their rows up to the core's north edge, bank 0 also down over the gap below its rows, and
# bank 3 from the core's south edge up to bank 1's rows.
array set box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_writeout\.g_bank\\?\[(\d)\\?\]\.} [$inst getName] -> bank]} {
    continue
  }
  set bbox [$inst getBBox]
  if {![info exists box($bank)]} {
    set box($bank) [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
  lassign $box($bank) x1 y1 x2 y2
  set box($bank) [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
    [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
}
if {[array size box] != 4} {
  utl::error FLW 970 "found the macros of [array size box] staging banks, expected 4"
}
lassign $box(3) bank3_x1 bank3_y1 bank3_x2 bank3_y2
lassign $box(1) bank1_x1 bank1_y1 bank1_x2 bank1_y2
set rects(3) [list $bank3_x1 [$core yMin] $bank3_x2 $bank1_y1]
foreach bank {0 1 2} {
  lassign $box($bank) x1 y1 x2 y2
  set rects($bank) [list $x1 $y1 $x2 [$core yMax]]
}
lassign $rects(0) x1 y1 x2 y2
set rects(0) [list $x1 $bank3_y2 $x2 $y2]

# members: bank flops and macros, then every cell whose fanout ends only in one bank
proc bank_of {name} {
  if {[regexp {^u_writeout\.g_bank\\?\[(\d)\\?\]\.} $name -> bank]} {
    return $bank
  }
  return top
}

array set ::bank_owner {}
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set ::bank_owner([$inst getId]) [bank_of [$inst getName]]
  } else {
    lappend pending $inst
  }
}

proc sink_owner {inst} {
  # the single owner of everything the cell drives, top when mixed, or "" while a sink is undecided
  set result ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return top
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set id [[$sink getInst] getId]
      if {![info exists ::bank_owner($id)]} {
        return ""
      }
      if {$result eq ""} {
        set result $::bank_owner($id)
      } elseif {$result ne $::bank_owner($id)} {
        return top
      }
    }
  }
  if {$result eq ""} {
    return top
  }
  return $result
}

while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set result [sink_owner $inst]
    if {$result eq ""} {
      lappend waiting $inst
    } else {
      set ::bank_owner([$inst getId]) $result
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 971 "[llength $waiting] cells are left in a loop without an owner"
  }
  set pending $waiting
}

# regions and groups
# A region's placer sees only its own cells, so each bank's macros join its group as fixed cells.
foreach bank {0 1 2 3} {
  lassign $rects($bank) x1 y1 x2 y2
  set region [odb::dbRegion_create $block bank_region_$bank]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set bank_groups($bank) [odb::dbGroup_create $region bank_group_$bank]
  set count($bank) 0
  utl::info FLW 972 [format "bank %d region (%.2f %.2f) (%.2f %.2f)" $bank [expr {double($x1) / $dbu}] \
    [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
foreach inst [$block getInsts] {
  set bank $::bank_owner([$inst getId])
  if {$bank eq "top"} {
    continue
  }
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    continue
  }
  $bank_groups($bank) addInst $inst
  incr count($bank)
}
foreach bank {0 1 2 3} {
  utl::info FLW 973 "bank $bank region holds $count($bank) cells"
}
