# scan chains stitched by location after global placement
set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc remove_dangling {net} {
  # drop a tie or buffer whose output no longer reaches anything, and what fed only it
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc link_flops {block net flops} {
  # each flop's SI on the net before it, and its QN as the next net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }
  return $net
}

proc order_by_tree {flops direction} {
  # Flops that share a clock net before the tree is built get one subtree of it, and flops on different nets
  # get different subtrees, whose arrivals can differ by a few hundred ps before balancing. A shift path between
  # two subtrees then needs hold buffers. Each half strip is therefore walked one clock net at a time: nets in the
  # order of their mean y along the direction of travel, and each net's flops by y.
  set groups [dict create]
  foreach flop $flops {
    set net [[[lindex $flop 2] findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    dict lappend groups $key $flop
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $key]
  }
  set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
  set result {}
  # a south walk starts at the north edge (scan_in pins), a north walk at the south end of the strip
  set here [expr {$direction eq "south" ? 1e12 : 0}]
  foreach entry [lsort -real $order -index 0 $keyed] {
    # each net's flops by y, walked from the end nearer to where the last net ended
    set run [lsort -integer -index 1 [dict get $groups [lindex $entry 1]]]
    if {abs([lindex $run end 1] - $here) < abs([lindex $run 0 1] - $here)} {
      set run [lreverse $run]
    }
    lappend result {*}$run
    set here [lindex $run end 1]
  }
  return $result
}

# scan flops and their clock domain
set mgmt_names [dict create]
foreach cell [all_registers -clock mgmt_clk -cells] {
  dict set mgmt_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set mgmt_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $mgmt_names [$inst getName]]} {
    lappend mgmt_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}
set total [expr {[llength $core_flops] + [llength $mgmt_flops]}]
utl::report "scan: [llength $core_flops] core_clk and [llength $mgmt_flops] mgmt_clk flops in $chain_count chains"

# Chain heads. A chain's first flop captures scan_in, so sign-off counts it among the port registers, whose clock
# arrivals must lie within 5% of the period of their mean. A head inside a bank sits behind two levels of gating and
# missed by 14 ps (run10: chain 12's head u_writeout.g_bank[0].u_bank.entry_data[2263], 61.1 ps from the mean at
# SS). Each chain therefore starts at an ungated core_clk flop, on the trunk's free branches as the port registers
# are, the nearest one to its scan_in pin still free; the rest of the chain follows as before.
set ::scan_gated_nets [dict create]
proc ungated {inst} {
  # a flop whose clock net no clock gate drives, decided once for each net
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $::scan_gated_nets $name]} {
    set gated 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gated [string match ICG* [[[$iterm getInst] getMaster] getName]]
      }
    }
    dict set ::scan_gated_nets $name $gated
  }
  return [expr {![dict get $::scan_gated_nets $name]}]
}
set free_flops {}
foreach flop $core_flops {
  if {[ungated [lindex $flop 2]]} {
    lappend free_flops [lindex $flop 2]
  }
}
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set best -1
  set best_distance 0
  set index 0
  foreach inst $free_flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 950 "scan: no ungated core_clk flop left for the head of chain $chain"
  }
  set head [lindex $free_flops $best]
  set free_flops [lreplace $free_flops $best $best]
  lappend heads $head
  utl::report "scan: chain $chain starts at [$head getName], [format %.1f [expr {$best_distance / 1000.0}]] um from scan_in\[$chain\]"
}
set taken [dict create]
foreach head $heads {
  dict set taken [$head getName] 1
}
set rest {}
foreach flop $core_flops {
  if {![dict exists $taken [[lindex $flop 2] getName]]} {
    lappend rest $flop
  }
}
set core_flops $rest

# Chains are strips of equal count from west to east. Each runs south along the west half of its strip and back
# north along the east half, so that both ends are near the north edge with the scan ports.
set core_flops [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$total / $chain_count + ($chain < $total % $chain_count) - 1}]
  if {$chain == 0} {
    set size [expr {$size - [llength $mgmt_flops]}]
  }
  set strip [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set members [list [lindex $heads $chain]]
  foreach flop [concat [order_by_tree [lrange $strip 0 [expr {$half - 1}]] south] \
                       [order_by_tree [lrange $strip $half end] north]] {
    lappend members [lindex $flop 2]
  }
  lappend chains $members
}

# The register port's mgmt_clk flops close chain 0 behind a lockup latch, which holds the last core_clk bit for half
# a scan_clk cycle against the skew between the two domains' trees.
set mgmt_members {}
foreach flop [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $mgmt_flops]] {
  lappend mgmt_members [lindex $flop 2]
}

# Each flop's QN feeds the next SI, since ASAP7's SDFH has no Q. A chain therefore inverts at every stage: a bit
# shifted through n flops leaves inverted n times, which the shift test must expect.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
proc place_at_pin {block inst port} {
  # at the core edge next to the pin; legalised with the rest of the design
  set box [$port getBBox]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  # An input buffer at the pin, as every other input port has. The ports get their buffers before the chains
  # exist, so without it a scan input meets its first flop directly (run10: scan_in[8], sign-off port_buffers).
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  place_at_pin $block $buffer $port
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  set net [link_flops $block $net $members]

  if {$chain == 0 && [llength $mgmt_members]} {
    set last [lindex $members end]
    set latch [odb::dbInst_create $block $latch_master scan_lockup]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set net [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $net
    set net [link_flops $block $net $mgmt_members]
    lappend members {*}$mgmt_members
  }

  # The tail reaches scan_out through an AND with scan_en, in place of the RTL's tie-off. The output then stays low in
  # functional mode, as the RTL has it, and no register of either domain reaches the port there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_dangling $old
  set tail [odb::dbInst_create $block $gate_master "scan_tail_$chain"]
  $tail setLocation {*}[[lindex $members end] getLocation]
  $tail setPlacementStatus PLACED
  [$tail findITerm A] connect $net
  [$tail findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block "scan_out_tail_$chain"]
  [$tail findITerm Y] connect $net

  # An output buffer at the pin, as every other output port has, so that the port's load and budget meet a
  # buffer and not the chain-end gate (legalised with the rest of the design).
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  place_at_pin $block $buffer $port
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $net
  $port connect $net

  utl::report "scan: chain $chain has [llength $members] flops"
}

global_connect
