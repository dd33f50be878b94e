# Scan chains by location, QN to SI, with a buffer tree on the scan enable

set dbu [$block getDefUnits]

proc item_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Placement may have resized a twin, so every flop with a scan input counts.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lassign [item_center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
set chain_length [expr {int(ceil($flop_count / double($scan_chain_count)))}]
if {$chain_length > $scan_chain_limit} {
  error "$flop_count flops need chains of $chain_length, over the limit of $scan_chain_limit"
}

# Each chain takes a strip of the core, up its west half and back down its east half,
# so that both ends come back to the scan pins on the south edge.
set flops [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  lappend chains $order
}

# A synchronizer's first stage goes right before its second, so that it feeds nothing else.
set synchronizer_count 0
foreach port $asynchronous_inputs {
  set net [[$block findBTerm $port] getNet]
  foreach first [flops_behind $net] {
    set seconds [flops_behind [[$first findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
      error "first synchronizer stage [$first getName] on $port feeds [llength $seconds] flops"
    }
    set second [lindex $seconds 0]
    set updated {}
    foreach order $chains {
      set position [lsearch -exact $order $first]
      if {$position >= 0} {
        set order [lreplace $order $position $position]
      }
      lappend updated $order
    }
    set chains {}
    foreach order $updated {
      set position [lsearch -exact $order $second]
      if {$position >= 0} {
        set order [linsert $order $position $first]
      }
      lappend chains $order
    }
    incr synchronizer_count
  }
}

# stitching
set chain_file [open $build_dir/place/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous
    }
    incr position
  }

  # Scan outputs were tied low in the netlist; the tie cell goes once the last flop drives the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]] && [llength [$tie getITerms]] > 0} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous
  puts $chain_file [format "chain %2d flops %4d first %s last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file

# scan enable tree: a trunk buffer for each chain and a leaf buffer for each run of flops
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set trunk_master [$db findMaster $scan_enable_trunk_cell]
set leaf_master [$db findMaster $scan_enable_leaf_cell]
set leaf_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set trunk [odb::dbInst_create $block $trunk_master "scan_enable_trunk_$chain"]
  set trunk_net [odb::dbNet_create $block "scan_enable_trunk_net_$chain"]
  [$trunk findITerm A] connect $scan_enable_net
  [$trunk findITerm Y] connect $trunk_net
  set trunk_x 0
  set trunk_y 0
  for {set start 0} {$start < [llength $order]} {incr start $scan_enable_leaf_fanout} {
    set group [lrange $order $start [expr {$start + $scan_enable_leaf_fanout - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_enable_leaf_${chain}_$start"]
    set leaf_net [odb::dbNet_create $block "scan_enable_leaf_net_${chain}_$start"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      set enable [$flop findITerm SE]
      $enable disconnect
      $enable connect $leaf_net
      lassign [item_center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr trunk_x $x
    incr trunk_y $y
    incr leaf_count
  }
  set leaves [expr {int(ceil([llength $order] / double($scan_enable_leaf_fanout)))}]
  $trunk setLocation [expr {$trunk_x / $leaves}] [expr {$trunk_y / $leaves}]
  $trunk setPlacementStatus PLACED
}
global_connect

puts "scan stitch: $flop_count flops in $scan_chain_count chains of at most $chain_length,\
  $synchronizer_count synchronizers kept in order, $leaf_count scan enable leaves"
