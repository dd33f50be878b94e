# Spare cells for metal-only fixes, in clusters over the logic of each unit of spare_regions

set dbu [$block getDefUnits]
set core [$block getCoreArea]
set bin [expr {round($spare_bin * $dbu)}]

# registers of each unit, by bin
# Only registers keep their hierarchy in the netlist, so they stand for their unit's logic.
set tally [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  set unit "other [lindex [split $name .] 0]"
  foreach {region hierarchy clusters} $spare_regions {
    if {[string match $hierarchy.* $name]} {
      set unit $region
      break
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}] $unit]
  if {[dict exists $tally $key]} {
    lassign [dict get $tally $key] count sum_x sum_y
  } else {
    lassign {0 0 0} count sum_x sum_y
  }
  dict set tally $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# A bin belongs to the unit with the most registers in it.
set owner [dict create]
set most [dict create]
dict for {key entry} $tally {
  set cell [lrange $key 0 1]
  if {![dict exists $most $cell] || [lindex $entry 0] > [dict get $most $cell]} {
    dict set most $cell [lindex $entry 0]
    dict set owner $cell [lindex $key 2]
  }
}

# Cluster centres: the farthest bins first, then a few rounds that move each
# centre to the middle of the bins nearest to it, and last a snap to the
# nearest unused bin, whose register centroid lies in placeable area.
proc spread_centres {points count} {
  set centres [list [lrange [lindex [lsort -integer -decreasing -index 2 $points] 0] 0 1]]
  while {[llength $centres] < $count} {
    set farthest ""
    set farthest_distance -1.0
    foreach point $points {
      lassign $point x y
      set nearest 1e30
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, double($x - $centre_x) ** 2 + double($y - $centre_y) ** 2)}]
      }
      if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest [list $x $y]
      }
    }
    lappend centres $farthest
  }

  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat [llength $centres] {0 0 0}]
    foreach point $points {
      lassign $point x y
      set chosen 0
      set nearest 1e30
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {double($x - $centre_x) ** 2 + double($y - $centre_y) ** 2}]
        if {$distance < $nearest} {
          set nearest $distance
          set chosen $index
        }
        incr index
      }
      lassign [lindex $sums $chosen] sum_x sum_y members
      lset sums $chosen [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members > 0 ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    set centres $moved
  }

  set used [dict create]
  set snapped {}
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set best ""
    set nearest 1e30
    foreach point $points {
      lassign $point x y
      set distance [expr {double($x - $centre_x) ** 2 + double($y - $centre_y) ** 2}]
      if {[dict exists $used [list $x $y]] && [dict size $used] < [llength $points]} {
        continue
      }
      if {$distance < $nearest} {
        set nearest $distance
        set best [list $x $y]
      }
    }
    dict set used $best 1
    lappend snapped $best
  }
  return $snapped
}

# one cluster's cells
set gate_masters {}
set flop_masters {}
foreach {name count} $spare_cluster_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is in no library"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    if {[$master isSequential]} {
      lappend flop_masters $master
    } else {
      lappend gate_masters $master
    }
  }
}
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
  error "spare tie cell $spare_tie_cell is in no library"
}
set cluster_masters [concat [list $tie_master] $gate_masters [list $tie_master] $flop_masters]
set cluster_width 0
foreach master $cluster_masters {
  incr cluster_width [$master getWidth]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc cell_type {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# clusters
set spare_count 0
set tie_count 0
set cluster_count 0
foreach {region hierarchy clusters} $spare_regions {
  set owned {}
  set shared {}
  dict for {key entry} $tally {
    lassign $key column row unit
    if {$unit ne $region} {
      continue
    }
    lassign $entry count sum_x sum_y
    set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    if {[dict get $owner [list $column $row]] eq $region} {
      lappend owned $point
    } else {
      lappend shared $point
    }
  }
  # A small unit that owns too few bins also takes those it shares, busiest first.
  set points $owned
  foreach point [lsort -integer -decreasing -index 2 $shared] {
    if {[llength $points] >= $clusters} {
      break
    }
    lappend points $point
  }
  if {[llength $points] == 0} {
    error "spare region $region: no register under $hierarchy"
  }

  set centres [lsort -integer -index 1 [lsort -integer -index 0 [spread_centres $points $clusters]]]
  set index 0
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set prefix spare_${region}_$index
    set names [dict create]
    set cells {}
    foreach master $cluster_masters {
      set type [cell_type $master]
      dict incr names $type
      lappend cells [odb::dbInst_create $block $master ${prefix}_${type}_[expr {[dict get $names $type] - 1}]]
    }

    # ties
    set gate_tie [lindex $cells 0]
    set flop_tie [lindex $cells [expr {[llength $gate_masters] + 1}]]
    set gate_net [odb::dbNet_create $block ${prefix}_tie]
    set flop_net [odb::dbNet_create $block ${prefix}_flop_tie]
    [output_of $gate_tie] connect $gate_net
    [output_of $flop_tie] connect $flop_net
    foreach inst $cells {
      if {$inst eq $gate_tie || $inst eq $flop_tie} {
        continue
      }
      set net [expr {[[$inst getMaster] isSequential] ? $flop_net : $gate_net}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
          $iterm connect $net
        }
      }
    }

    # two rows about the centre
    set x [expr {$centre_x - $cluster_width / 4}]
    set y [expr {$centre_y - $row_height}]
    set row_start $x
    set filled 0
    foreach inst $cells {
      set snap_x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      set snap_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      $inst setLocation $snap_x $snap_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr filled [[$inst getMaster] getWidth]
      if {$filled >= $cluster_width / 2 && $y < $centre_y} {
        set x $row_start
        incr y $row_height
      }
    }

    # The tree builder stops on a dont_touch flop, so only the gates and tie cells are kept this way.
    foreach inst $cells {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    $gate_net setDoNotTouch 1
    incr spare_count [expr {[llength $cells] - 2}]
    incr tie_count 2
    incr index
  }
  incr cluster_count $clusters
  puts "spares $region: $clusters clusters over [llength $points] bins of its registers ([llength $owned] its own)"
}
global_connect
puts "spares: $spare_count cells and $tie_count tie cells in $cluster_count clusters"
