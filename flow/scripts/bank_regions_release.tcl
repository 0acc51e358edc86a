# bank regions released after global placement, then the scan chains
set block [ord::get_db_block]
set released 0
foreach bank_group [$block getGroups] {
  if {[string match bank_group_* [$bank_group getName]]} {
    foreach inst [$bank_group getInsts] {
      $bank_group removeInst $inst
    }
    odb::dbGroup_destroy $bank_group
  }
}
foreach bank_region [$block getRegions] {
  if {[string match bank_region_* [$bank_region getName]]} {
    odb::dbRegion_destroy $bank_region
    incr released
  }
}
utl::info FLW 974 "released $released bank regions"

source [file join [file dirname [info script]] scan_stitch.tcl]
