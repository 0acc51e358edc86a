# SRAM clocks, trunk rules and repair after the tree
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# regional gates free again for legalization
foreach inst [$block getInsts] {
  if {[string match u_gate_*.u_icg [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# gate copies
# The tree builder copies a register-enable gate whose sinks lie far apart and hangs the copy on a leaf of the tree
# above it, with a tree of its own below. The list of trees to balance was made before the builder ran, so the copy's
# tree was left out of the balance: in run22 the completion's gate copy (clone_1__187346_) clocked 54 port registers
# 130 ps before the other port registers (sign-off port skew 130.7 ps, core_clk skew 221.6 ps at SS). Every gate's
# tree is now listed. Keeping every gate firm through the builder instead, so that it makes no copy (tried in run24's
# first tree stage), raised the bank write-queue entry gates' mean sink wire from about 165 to 300 um and the latest
# tree mean after the balance from 628 to 676 ps (cause not traced).
set gate_copies 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [$output getName] ni $::clock_tree_nets} {
      lappend ::clock_tree_nets [$output getName]
      incr gate_copies
    }
  }
}
utl::info FLW 926 "$gate_copies clock gate trees made by the tree builder added to the balance"

# propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_flop_arrival {net_names} {
  # mean late arrival at the flops below the given tree roots, through buffers and clock gates
  set total 0.0
  set count 0
  set pending $net_names
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [[ord::get_db_block] findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {abs($arrival) > 1e6} {
          utl::warn FLW 932 "no clock arrival at [get_full_name $pin]"
          continue
        }
        set total [expr {$total + $arrival}]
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
    utl::error FLW 930 "no flops below [lindex $net_names 0]"
  }
  return [expr {$total / $count}]
}

proc clock_repeater {block master name input location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

proc insert_delay {block net_name tag count} {
  # repeaters straight after the net's driver, each new one ahead of the last
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  for {set stage 0} {$stage < $count} {incr stage} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set name clock_delay_${tag}_[incr ::clock_delay_count]
    set output [clock_repeater $block BUFx4_ASAP7_75t_L $name $net $location]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

proc insert_delay_before {block iterm tag count} {
  # repeaters in front of one clock pin alone, placed beside its cell; its siblings on the net keep their arrival
  set location [[$iterm getInst] getLocation]
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$iterm getNet]
    set name clock_delay_${tag}_[incr ::clock_delay_count]
    set output [clock_repeater $block BUFx4_ASAP7_75t_L $name $net $location]
    $iterm disconnect
    $iterm connect $output
  }
}

proc pad_tree {block root tag count} {
  # A register-enable gate's tree is padded ahead of the gate, so that the gate's clock pin moves with its flops and
  # its enable keeps the setup time it had before the balance. Padding after the gate moved only the flops, and
  # the enables, launched by flops of the balanced trees, lost the padding: 1,115 setup misses up to -240 ps at the
  # gates' ENA pins, which repair could not bring below -152.8 ps. The regional gates are balanced at their clock
  # pins beforehand, and other roots are padded after their driver.
  set net [uplevel #0 [list $::balance_net $block $root]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]] && ![string match u_gate_* [$driver getName]]} {
        insert_delay_before $block [$driver findITerm CLK] $tag $count
        return
      }
    }
  }
  insert_delay $block [$net getName] $tag $count
}

# far sinks
# The tree builder leaves a few flops on a branch net beside the leaf buffers that the branch drives, up to 100 um
# from the branch's driver. Run12's tree had four such flops more than 40 um out (g_bank[2] entry_merge[3] at 93 um,
# g_bank[3] entry_data[92] at 100 um), and on its routed layout three clock pins broke the clock slew limit at TT
# (116 ps against 60). Each such flop moves to the nearest leaf buffer on its branch within 20 um, and so sits one
# stage lower, as its siblings do. This runs ahead of the balance, which then counts the moved flops.
proc is_flop_master {master} {
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}
set far_limit [expr {40 * $dbu}]
set near_limit [expr {20 * $dbu}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set leaves {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[is_flop_master [[$inst getMaster] getName]]} {
        lappend flops $iterm
      }
    }
  }
  if {$driver eq "" || ![llength $leaves] || ![llength $flops]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
      continue
    }
    set best ""
    set best_distance $near_limit
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    set output [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $output
    incr moved
    utl::info FLW 972 [format "far clock sink %s: from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
      [$driver getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
  }
}
utl::info FLW 973 "$moved far clock sinks moved to a leaf buffer of their branch"

# gate balance
# The five branches have equal stage counts but not equal wire, so the early gates get delay repeaters on their tap
# net, ahead of the gate, until every gate clock pin is within reach of the latest.
proc gate_arrival {gate} {
  return [get_property [get_pins u_gate_$gate.u_icg/CLK] arrival_max_rise]
}
proc tap_net {block gate} {
  return [[[$block findInst u_gate_$gate.u_icg] findITerm CLK] getNet]
}
proc balance {block roots measure tag} {
  # Roots are raised towards the latest by delay repeaters (pad_tree). Stage delay comes from a first insertion of
  # two stages, and a second round corrects the first.
  estimate_parasitics -placement
  set values {}
  foreach root $roots {
    dict set values $root [$measure $root]
  }
  set latest [tcl::mathfunc::max {*}[dict values $values]]
  set stage_delay {}
  set inserted {}
  foreach round {0 1 2} {
    foreach root $roots {
      set gap [expr {$latest - [dict get $values $root]}]
      if {$gap <= 8} {
        continue
      }
      if {$round == 0} {
        set count 2
      } elseif {[dict exists $stage_delay $root]} {
        set count [expr {int(round($gap / [dict get $stage_delay $root]))}]
      } else {
        continue
      }
      if {$count > 0} {
        pad_tree $block $root $tag $count
        dict set inserted $root $count
      }
    }
    estimate_parasitics -placement
    foreach root $roots {
      set value [$measure $root]
      if {$round == 0 && [dict exists $inserted $root]} {
        dict set stage_delay $root [expr {max(1.0, ($value - [dict get $values $root]) / 2.0)}]
      }
      dict set values $root $value
    }
    set inserted {}
  }
  return $values
}
set ::clock_delay_count 0
set ::balance_net tap_net
set gates {integrity bank0 bank1 bank2 bank3}
dict for {gate value} [balance $block $gates gate_arrival gate] {
  utl::info FLW 936 [format "gate %s: clock pin at %.1f ps after balance" $gate $value]
}

# tree balance
# Every tree below a gate or a tap is balanced, not only each region's mean. A tree root that also clocks gates
# has its flops on the tree builder's register net (NAME_regs), which is balanced apart from the gates below it.
proc group_root {block name} {
  set regs [$block findNet ${name}_regs]
  return [expr {$regs ne "NULL" ? $regs : [$block findNet $name]}]
}
proc group_mean {name} {
  return [direct_flop_mean [[group_root [ord::get_db_block] $name] getName]]
}
proc direct_flop_mean {net_name} {
  # flops reached through buffers alone
  set total 0.0
  set count 0
  set pending [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *DFF* $master] || [string match SDF* $master]} {
        set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if {abs($arrival) < 1e6} {
          set total [expr {$total + $arrival}]
          incr count
        }
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        # the tree builder's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return [expr {$count > 0 ? $total / $count : -1e9}]
}
proc tree_clocks {block name} {
  # the clocks that reach the inputs of a tree root's driver
  set clocks {}
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach clock [get_property [get_pins "[$driver getName]/[[$input getMTerm] getName]"] clocks] {
            lappend clocks [get_property $clock name]
          }
        }
      }
    }
  }
  return [lsort -unique $clocks]
}
set ::balance_net group_root
set groups {}
set mgmt_trees 0
foreach name $::clock_tree_nets {
  # Only core_clk trees are balanced. A register-enable gate on the mgmt_clk tree has a net of its own name, and
  # padding it to the core_clk trees left 590 ps between it and the rest of mgmt_clk (hold -508 ps, first tree of
  # run4).
  if {[string match mgmt* $name] || "core_clk" ni [tree_clocks $block $name]} {
    incr mgmt_trees
    continue
  }
  set mean [group_mean $name]
  if {$mean > -1e8} {
    lappend groups $name
  }
}
utl::info FLW 938 "[llength $groups] core_clk trees to balance, $mgmt_trees others left out"
set values [balance $block $groups group_mean tree]
utl::info FLW 937 [format "%d trees: flop means %.1f to %.1f ps after balance, %d delay repeaters" [llength $groups] \
  [tcl::mathfunc::min {*}[dict values $values]] [tcl::mathfunc::max {*}[dict values $values]] $::clock_delay_count]

set ungated_net [lindex [lsort -dictionary [lsearch -inline -all $::clock_trunk_nets clock_branch_ungated_*]] end]

# SRAM clocks
# Each SRAM gets a repeater beside its clock pin, fed from the root of its region's tree by a head repeater at the
# tree's driver. Delay stages go in ahead of the head until the latest pin of the group leads the region's flops by
# 30 ps at the slow corner (design review B4), then each pin that still leads by more than 40 ps gets stages of its
# own in front of its repeater. A group that arrives late keeps the head alone.
set lead_target 30.0
set lead_most 40.0
set groups {}
foreach entry $::sram_clocks {
  lassign $entry name net_name
  if {$net_name eq "core_root_clk"} {
    set net_name $ungated_net
  }
  dict lappend groups $net_name $name
}

proc sram_leads {names flop_mean} {
  estimate_parasitics -placement
  set leads {}
  foreach name $names {
    dict set leads $name [expr {$flop_mean - [get_property [get_pins $name/clk] arrival_max_rise]}]
  }
  return $leads
}

proc sram_lead {names flop_mean} {
  # the lead of the latest pin: run4's banks spread by up to 57 ps around a mean set to 30 ps
  return [tcl::mathfunc::min {*}[dict values [sram_leads $names $flop_mean]]]
}

dict for {net_name names} $groups {
  set source [$block findNet $net_name]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  set flop_mean [mean_flop_arrival [list $net_name]]
  set tag [regsub -all {[^A-Za-z0-9]+} $net_name _]
  set head sram_clock_${tag}_head
  set feed [clock_repeater $block BUFx12f_ASAP7_75t_SL $head $source $location]
  foreach name $names {
    set macro [$block findInst $name]
    set box [$macro getBBox]
    set pin [$macro findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - 2 * $dbu}]
    } else {
      set x [expr {[$box xMax] + $dbu / 2}]
    }
    set tail [clock_repeater $block BUFx6f_ASAP7_75t_SL sram_clock_[$macro getId] $feed [list $x [$pin_box yMin]]]
    $pin disconnect
    $pin connect $tail
  }

  # The head gets a feed repeater of its own, and delay stages go in between the two.
  set lead [sram_lead $names $flop_mean]
  utl::info FLW 931 [format "SRAM clock %s: lead %.1f ps with no delay stage" $net_name $lead]
  if {$lead > $lead_most} {
    set feed [clock_repeater $block BUFx4_ASAP7_75t_L ${head}_feed $source $location]
    [[$block findInst $head] findITerm A] disconnect
    [[$block findInst $head] findITerm A] connect $feed
    insert_delay $block [$feed getName] sram_$tag 1
    set stages 2
    set previous $lead
    set lead [sram_lead $names $flop_mean]
    set stage_delay [expr {max(1.0, ($previous - $lead) / 2.0)}]
    utl::info FLW 931 [format "SRAM clock %s: lead %.1f ps with %d delay stages" $net_name $lead $stages]
    for {set round 0} {$round < 2 && $lead > $lead_most} {incr round} {
      set count [expr {max(1, int(round(($lead - $lead_target) / $stage_delay)))}]
      insert_delay $block [$feed getName] sram_$tag $count
      incr stages $count
      set lead [sram_lead $names $flop_mean]
      utl::info FLW 931 [format "SRAM clock %s: lead %.1f ps with %d delay stages" $net_name $lead $stages]
    }
  }

  # pins that still lead too far
  dict for {name lead} [sram_leads $names $flop_mean] {
    if {$lead <= $lead_most} {
      continue
    }
    set macro [$block findInst $name]
    set input [[$block findInst sram_clock_[$macro getId]] findITerm A]
    set tag sram_[$macro getId]
    insert_delay_before $block $input $tag 1
    set trimmed [dict get [sram_leads [list $name] $flop_mean] $name]
    set count [expr {int(round(($trimmed - $lead_target) / max(1.0, $lead - $trimmed)))}]
    if {$count > 0} {
      insert_delay_before $block [[$block findInst sram_clock_[$macro getId]] findITerm A] $tag $count
      set trimmed [dict get [sram_leads [list $name] $flop_mean] $name]
    }
    utl::info FLW 939 [format "SRAM clock %s: lead %.1f ps, %.1f ps with %d stages of its own" $name $lead $trimmed \
      [expr {$count + 1}]]
  }
}

# trunk rules
# The trunk's nets get double spacing on M6 and M7 and double width on M7. M5 takes only wires of its own width,
# and the wide rule there left Rect Only markers that the router could not clear (run3). The kit forbids M6 wires
# at even multiples of the minimum width (M6.W.3, six markers on run6's trunk), so M6 keeps the minimum width.
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M7 *2}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
