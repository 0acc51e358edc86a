read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list port $bterm]
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc input_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] pin $pin is unconnected"
  }
  return $net
}

# true when the net is scan_en itself or reaches it through buffers
proc from_scan_enable {net} {
  while 1 {
    lassign [driver $net] kind term
    if {$kind eq "port"} {
      return [expr {[$term getName] eq "scan_en"}]
    }
    set inst [$term getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [input_net $inst A]
  }
}

# one chain, from scan_out back to scan_in
proc trace {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops {}
  set inverters 0
  set latches 0
  set gates 0
  set limit [llength [$block getInsts]]

  while 1 {
    if {[incr limit -1] < 0} {
      error "chain $chain does not end"
    }
    lassign [driver $net] kind term
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_in\[$chain\]"} {
        error "chain $chain starts at port [$term getName]"
      }
      break
    }

    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[regexp {^SDFH} $master] && $pin eq "QN"} {
      set flops [linsert $flops 0 [$inst getName]]
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^INV} $master]} {
      incr inverters
      set net [input_net $inst A]
    } elseif {[regexp {^DLL} $master]} {
      incr latches
      set net [input_net $inst D]
    } elseif {[regexp {^AND} $master]} {
      # scan_tail gate, whose other input is scan_en
      set through {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![from_scan_enable [$iterm getNet]]} {
          lappend through [$iterm getNet]
        }
      }
      if {[llength $through] != 1} {
        error "chain $chain: gate [$inst getName] has [llength $through] inputs besides scan_en"
      }
      incr gates
      set net [lindex $through 0]
    } else {
      error "chain $chain stops at [$inst getName] ($master pin $pin)"
    }
  }
  return [list $flops $inverters $latches $gates]
}

# every chain
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0 || [$block findBTerm "scan_in\[[expr {$chain_count - 1}]\]"] eq "NULL"} {
  error "scan ports do not pair up ($chain_count scan_out bits)"
}

set seen [dict create]
set lines [list "chains $chain_count"]
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {trace $block $chain} result]} {
    error "chain $chain not traced: $result"
  }
  lassign $result flops inverters latches gates
  foreach name $flops {
    if {[dict exists $seen $name]} {
      error "flop $name is on chains [dict get $seen $name] and $chain"
    }
    dict set seen $name $chain
    lappend members "$chain $name"
  }
  set length [llength $flops]
  set invert [expr {($length + $inverters) % 2}]
  lappend lines "chain $chain length $length invert $invert inverters $inverters latches $latches gates $gates"
  utl::report "scan: chain $chain has $length flops, $inverters inverters, $latches latches, output inverted $invert"
}

# scan flops left off every chain
set unchained 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    incr unchained
  }
}
utl::report "scan: [dict size $seen] flops on $chain_count chains, $unchained scan flops on none"
if {$unchained} {
  error "$unchained scan flops are on no chain"
}

set file [open $::env(CHAINS) w]
puts $file [join $lines "\n"]
close $file
set file [open $::env(CHAINS).members w]
puts $file [join $members "\n"]
close $file
