# SRAM clocks, trunk rules and repair after the tree
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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

# region balance
# The tree builder builds each region's tree apart, so regions differ by the depth of their gates and trees. Each
# region's mean flop arrival is raised towards the latest by repeaters at the root of its tree, below its gate, so
# that the gate clock pins keep the trunk's balance. Stage delay is taken from a first insertion of two stages.
set ::clock_delay_count 0
set ungated_net [lindex [lsort -dictionary [lsearch -inline -all $::clock_trunk_nets clock_branch_ungated_*]] end]
set regions [dict create ungated $ungated_net integrity integrity_clk]
foreach bank {0 1 2 3} {
  dict set regions bank$bank u_gate_bank$bank.gated_clk
}
set means {}
dict for {region net_name} $regions {
  dict set means $region [mean_flop_arrival [list $net_name]]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set first {}
dict for {region mean} $means {
  utl::info FLW 933 [format "region %s: mean flop arrival %.1f ps before balance" $region $mean]
  if {$latest - $mean > 10} {
    insert_delay $block [dict get $regions $region] $region 2
    lappend first $region
  }
}
if {[llength $first] > 0} {
  estimate_parasitics -placement
  foreach region $first {
    set mean [mean_flop_arrival [list [dict get $regions $region]]]
    set stage_delay [expr {($mean - [dict get $means $region]) / 2.0}]
    set count [expr {$stage_delay > 1 ? int(round(($latest - $mean) / $stage_delay)) : 0}]
    utl::info FLW 934 [format "region %s: %.1f ps with two stages of %.1f ps, %d more" $region $mean $stage_delay $count]
    if {$count > 0} {
      insert_delay $block [dict get $regions $region] $region $count
    }
  }
  estimate_parasitics -placement
  dict for {region net_name} $regions {
    utl::info FLW 935 [format "region %s: mean flop arrival %.1f ps after balance" $region [mean_flop_arrival [list $net_name]]]
  }
}

# SRAM clocks
# Each SRAM gets a repeater beside its clock pin, fed from the root of its region's tree by a head repeater at the
# tree's driver. Delay stages go in ahead of the head until the pins lead the region's flops by 30 ps at the slow
# corner (design review B4). A group that arrives late keeps the head alone.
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

proc sram_lead {names flop_mean} {
  estimate_parasitics -placement
  set sram_arrival 0.0
  foreach name $names {
    set sram_arrival [expr {$sram_arrival + [get_property [get_pins $name/clk] arrival_max_rise]}]
  }
  return [expr {$flop_mean - $sram_arrival / [llength $names]}]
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
  set feed [clock_repeater $block BUFx12f_ASAP7_75t_L $head $source $location]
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
    set tail [clock_repeater $block BUFx6f_ASAP7_75t_L sram_clock_[$macro getId] $feed [list $x [$pin_box yMin]]]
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
}

# trunk rules
# The trunk's nets get double width and spacing.
create_ndr -name clock_trunk -spacing {M5:M7 *2} -width {M5:M7 *2}
foreach name $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
