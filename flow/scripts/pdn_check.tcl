# every supply pin on its net, and each net in one piece
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 921 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 922 "$open supply pins are on no net"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
