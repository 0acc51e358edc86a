# core_clk trunk, regional taps and the tree builder's nets
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average layer.
set_wire_rc -clock -layer M5

proc clock_point {block x y} {
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}

proc clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[clock_point $block $x $y]
  $inst setPlacementStatus PLACED
  return $output
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# always-open gates
# Synthesis can leave a clock gate whose enable has become a tie-high cell. It gates nothing, and OpenSTA passes no
# rising edge through an ICG with its enable held at 1, so its flops would go untimed. Its loads move to its clock.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
  incr removed
}
utl::info FLW 924 "$removed clock gates with a tied-high enable removed"

# gate drive
# Synthesis gives every clock gate the smallest ICG, which then drives its whole tree's root wire. The regional gates
# take the largest and the others the next size down. Clock gates, trunk and tree buffers are SLVT, which shortens
# every clock stage; delay repeaters stay LVT.
set regional_master [$db findMaster ICGx5_ASAP7_75t_SL]
set local_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[string match u_gate_*.u_icg [$inst getName]]} {
      $inst swapMaster $regional_master
    } else {
      $inst swapMaster $local_master
    }
  }
}

# root at the core_clk pin
set root_net [$block findNet core_root_clk]
set clock_pin [$block findBTerm core_clk]
if {$root_net eq "NULL" || $clock_pin eq "NULL"} {
  utl::error FLW 920 "core_root_clk or core_clk not found"
}
lassign [box_center [$clock_pin getBBox]] pin_x pin_y
set pin_x [expr {double([$core xMin]) / $dbu}]
set pin_y [expr {$pin_y / $dbu}]
foreach inst [$block getInsts] {
  if {[string match u_core_clock_mux.* [$inst getName]]} {
    $inst setLocation {*}[clock_point $block [expr {$pin_x + 1}] $pin_y]
  }
}

# SRAM clock pins leave the tree here and are hung on it once it is built (clock_finish.tcl).
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}

# taps
# Banks 0 to 2 tap at the south end of their pair's pin channel, bank 3 at the south end of channel C beside its own
# macros. The integrity gate sits at the centre of the pipeline it clocks.
proc staging_box {block bank} {
  set boxes {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_writeout.g_bank\\\[$bank\\\].*u_macro" $name]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}
set channels {}
foreach bank {0 1 2} {
  set boxes [staging_box $block $bank]
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer -unique $xs]
  # the channel lies between the second and third x edge of the pair
  lappend channels [expr {([lindex $xs 1] + [lindex $xs 2]) / 2.0 / $dbu}]
  dict set taps bank$bank [list [lindex $channels end] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) + 3}]]
}
set ys {}
foreach box [staging_box $block 3] {
  lappend ys [$box yMin]
}
dict set taps bank3 [list [lindex $channels 2] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) + 3}]]

set integrity_net [$block findNet integrity_clk]
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [$integrity_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
dict set taps integrity [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]

# ungated branch at the centre of its own flops
set ungated_x 0.0
set ungated_y 0.0
set ungated_count 0
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[string match u_gate_*.u_icg [$inst getName]]} {
    lappend gates $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set ungated_x [expr {$ungated_x + $x}]
  set ungated_y [expr {$ungated_y + $y}]
  incr ungated_count
}
if {[llength $gates] != 5} {
  utl::error FLW 921 "expected five regional gates on core_root_clk, found [llength $gates]"
}
dict set taps ungated [list [expr {$ungated_x / $ungated_count / $dbu}] [expr {$ungated_y / $ungated_count / $dbu}]]

# trunk
# The trunk runs east from the root along the corridor between staging rows 1 and 2, and a branch leaves it for each
# tap. Every branch gets the same number of repeaters, the short ones bunched at the tap, so that the five gate
# clock pins see equal stage counts and their arrivals differ by wire alone.
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set pitch 90.0
set junction_x [lindex [dict get $taps bank0] 0]
set junction_y [expr {[lindex [dict get $taps bank0] 1] - 12}]
set net [clock_buffer $block $trunk_master clock_trunk_root $root_net [expr {$pin_x + 3}] $pin_y]
set run_length [expr {abs($junction_x - $pin_x) + abs($junction_y - $pin_y)}]
set stages [expr {int(ceil($run_length / $pitch))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set along [expr {$fraction * $run_length}]
  set leg_x [expr {abs($junction_x - $pin_x)}]
  if {$along <= $leg_x} {
    set x [expr {$pin_x + $along}]
    set y $pin_y
  } else {
    set x $junction_x
    set y [expr {$pin_y + ($junction_y > $pin_y ? 1 : -1) * ($along - $leg_x)}]
  }
  set net [clock_buffer $block $trunk_master clock_trunk_$stage $net $x $y]
}
set junction_net $net

set branch_stages 0
dict for {tap point} $taps {
  lassign $point x y
  set length [expr {abs($x - $junction_x) + abs($y - $junction_y)}]
  set branch_stages [expr {max($branch_stages, int(ceil($length / $pitch)))}]
}
dict for {tap point} $taps {
  lassign $point tap_x tap_y
  set length [expr {abs($tap_x - $junction_x) + abs($tap_y - $junction_y)}]
  set needed [expr {max(1, int(ceil($length / $pitch)))}]
  set net $junction_net
  for {set stage 1} {$stage <= $branch_stages} {incr stage} {
    # x first along the corridor, then y along the channel
    set along [expr {min($stage, $needed) * $length / $needed}]
    set leg_x [expr {abs($tap_x - $junction_x)}]
    if {$along <= $leg_x} {
      set x [expr {$junction_x + ($tap_x > $junction_x ? 1 : -1) * $along}]
      set y $junction_y
    } else {
      set x $tap_x
      set y [expr {$junction_y + ($tap_y > $junction_y ? 1 : -1) * ($along - $leg_x)}]
    }
    set net [clock_buffer $block $trunk_master clock_branch_${tap}_$stage $net $x $y]
  }
  dict set tap_nets $tap $net
}

# regional gates on their taps
foreach iterm $gates {
  set inst [$iterm getInst]
  regexp {u_gate_([a-z0-9]+)\.u_icg} [$inst getName] -> tap
  $iterm disconnect
  $iterm connect [dict get $tap_nets $tap]
  lassign [dict get $taps $tap] x y
  $inst setLocation {*}[clock_point $block [expr {$x + 1}] $y]
  # the tree builder clones a gate whose sinks lie far apart unless the gate is fixed (run4: bank 2's gate), so the
  # gates stay firm through it and clock_finish.tcl releases them for legalization
  $inst setPlacementStatus FIRM
}

# the ungated sinks move to their branch
set ungated_net [dict get $tap_nets ungated]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clock_trunk_root]} {
    $iterm disconnect
    $iterm connect $ungated_net
  }
}

# nets for the tree builder
# Every net below a tap or a gate gets its own tree. The trunk and branch nets are left out, so that they keep their
# repeaters.
set tree_nets {}
set pending [list $ungated_net [$block findNet mgmt_root_clk]]
foreach iterm $gates {
  lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
set ::clock_trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] || [string match clock_branch_* [$inst getName]]} {
    lappend ::clock_trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
utl::info FLW 922 "clock trunk: [llength $::clock_trunk_nets] repeaters, [llength $tree_nets] nets for the tree builder"
dict for {tap point} $taps {
  utl::info FLW 923 [format "tap %s at (%.1f, %.1f) um" $tap {*}$point]
}

set ::clock_tree_nets $tree_nets
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -apply_ndr none]
