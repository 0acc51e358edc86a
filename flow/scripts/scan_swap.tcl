# scan flops in place of plain ones, after the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Synchronizer stages keep their plain flops. Synthesis names a synchronizer's last stage after the signal it
# drives, so a flop reached from a named stage through buffers and inverters alone is taken as a stage too.
set skip [dict create]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [string match $::env(SCAN_SKIP) [$inst getName]]} {
    dict set skip [$inst getName] 1
  }
}
foreach name [dict keys $skip] {
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^DFFHQN} $master]} {
        dict set skip [$load getName] 1
      }
    }
  }
}

# ASAP7's SDFH has QN alone, like the DFFHQN that synthesis maps to, so the function is unchanged: QN is the
# inverse of D with scan_en low. The odb cannot swap masters with more pins, so each flop is built anew.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] || [dict exists $skip $name]} {
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "scan: $swapped flops swapped, [dict size $skip] synchronizer stages kept"

# Synthesis ties the test enable of its own clock gates low. In shift every gate must pass scan_clk, so each one joins
# scan_en, as the regional gates already do in the RTL.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set old [$pin getNet]
  if {$old eq $scan_enable} {
    continue
  }
  $pin disconnect
  $pin connect $scan_enable
  incr joined
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}
utl::report "scan: $joined clock gates of synthesis joined to scan_en"
