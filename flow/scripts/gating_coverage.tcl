# core_clk flops and staging macros behind the five regional clock gates
# usage: openroad -exit -no_init flow/scripts/gating_coverage.tcl (DATABASE in the environment)
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "FAIL gating: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Walk a clock net down through buffers, inverters and clock gates. Each register and macro reached is counted
# against the regional gate that it passed, or against none.
proc walk {net region} {
  global counts macros seen
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    return
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $name] && $pin eq "CLK"} {
      set next $region
      if {[regexp {u_gate_(bank\d|integrity)} [$inst getName] -> gate]} {
        set next $gate
      }
      walk [[$inst findITerm GCLK] getNet] $next
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      walk [[$inst findITerm Y] getNet] $region
    } elseif {[$master isBlock] && $pin eq "clk"} {
      dict lappend macros $region "$name [$inst getName]"
    } elseif {[is_register $master] && $pin eq "CLK"} {
      dict incr counts $region
    }
  }
}

set root ""
foreach inst [$block getInsts] {
  if {[string match *u_core_clock_mux* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm Y] getNet]
  }
}
if {$root eq ""} {
  puts "FAIL gating: the core_clk root mux is not in the database"
  exit 1
}

set counts [dict create]
set macros [dict create]
set seen [dict create]
walk $root ungated

set total 0
set gated 0
foreach region [lsort [dict keys $counts]] {
  set count [dict get $counts $region]
  incr total $count
  if {$region ne "ungated"} {
    incr gated $count
  }
  puts [format "%-10s %6d flops" $region $count]
}
set staging_total 0
set staging_gated 0
dict for {region list} $macros {
  foreach entry $list {
    if {[string match fakeram_256x128* $entry]} {
      incr staging_total
      if {[string match bank* $region]} {
        incr staging_gated
      }
    }
  }
}
if {$total == 0} {
  puts "FAIL gating: no core_clk register found"
  exit 1
}
set coverage [expr {100.0 * $gated / $total}]
puts [format "core_clk flops %d, behind a regional gate %d (%.1f%%); staging macros %d of %d behind a bank gate" \
  $total $gated $coverage $staging_gated $staging_total]

set failed 0
if {$coverage < 60.0} {
  puts "FAIL gating: coverage below 60%"
  set failed 1
}
if {$staging_total != 16 || $staging_gated != 16} {
  puts "FAIL gating: every one of the 16 staging macros must be clocked behind its bank gate"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS gating"
