# Scan twins: every DFFHQN flop becomes its SDFH twin, with SE on the scan enable

set twin_of [dict create {*}$scan_flop_twins]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set refused {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $twin_of $master_name]} {
    if {[$master isSequential] && ![string match ICG* $master_name] && ![$master isBlock]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set region [$inst getRegion]
  set nets {}
  foreach term {D CLK QN} {
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL"} {
      dict set nets $term $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twin_of $master_name]] $name]
  dict for {term net} $nets {
    [$twin findITerm $term] connect $net
  }
  [$twin findITerm SE] connect $scan_enable_net
  $twin setOrient $orient
  $twin setLocation {*}$origin
  if {$status ne "NONE"} {
    $twin setPlacementStatus $status
  }
  if {$region ne "NULL"} {
    $region addInst $twin
  }
  incr swapped
}

if {[llength $refused] > 0} {
  error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
puts "scan swap: $swapped flops now SDFH, SE on $scan_enable_port"
