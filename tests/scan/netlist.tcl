read_db $::env(DATABASE)
set block [ord::get_db_block]

# a master with supply pins alone is physical only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr left_out
  }
}
utl::report "netlist: [expr {[llength [$block getInsts]] - $left_out}] instances written, $left_out physical-only left out"
