# The placed lane with one cell's VDD pin cut off: check_supplies must refuse it

source flow/common/setup.tcl
read_db [file join $build_dir place.odb]
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} {
    $pin disconnect
    break
  }
}
check_supplies
