# clock gates to LVT, like the clock buffers
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\w+_ASAP7_75t_)(R|SL)$} $master_name -> base threshold]} {
    $inst swapMaster [$db findMaster ${base}L]
  }
}
