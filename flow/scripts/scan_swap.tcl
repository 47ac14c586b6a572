# scan twins of the same drive and threshold
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "no scan_en port to tie the scan enables to"
}
set scan_enable [$scan_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFHx${drive}_ASAP7_75t_$threshold for [$inst getName]"
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # SI loops back to the flop's own QN until the chains are stitched after placement, which
  # then only moves each SI to its predecessor's QN
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 901 "Swapped $swapped flops for scan flops."
