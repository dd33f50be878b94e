# Macro placement: calendar rows on the west, flow context group on the east

set core_box [$block getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]

proc grid_floor {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc grid_ceil {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Place by the lower-left corner of the outline, whatever the orientation.
proc put_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc macro_indices {inst prefix} {
  set name [string range [$inst getName] [string length $prefix] end]
  return [regexp -all -inline {[0-9]+} $name]
}

# macros by hierarchy
set calendar_macros {}
set context_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {[string match "${calendar_hierarchy}*" [$inst getName]]} {
    lappend calendar_macros $inst
  } elseif {[string match "${context_hierarchy}*" [$inst getName]]} {
    lappend context_macros $inst
  } else {
    error "macro [$inst getName] is in neither $calendar_hierarchy nor $context_hierarchy"
  }
}
if {[llength $calendar_macros] != 8 || [llength $context_macros] != 4} {
  error "expected 8 calendar and 4 flow context macros, found [llength $calendar_macros] and [llength $context_macros]"
}

set macro_width [expr {[[$db findMaster $macro_master] getWidth] / double($dbu)}]
set macro_height [expr {[[$db findMaster $macro_master] getHeight] / double($dbu)}]
set channels {}

# Calendar bank 4r+c holds even buckets in row 0 (south) and odd buckets in row 1 (north).
# Columns 0 and 1, and 2 and 3, face each other across a channel.
foreach inst $calendar_macros {
  set bank [lindex [macro_indices $inst $calendar_hierarchy] 0]
  set row [expr {$bank / 4}]
  set column [expr {$bank % 4}]
  set bank_inst($row,$column) $inst
}
foreach row {0 1} {
  if {$row == 0} {
    set y $core_y
    set orients {MY R0}
  } else {
    set y [grid_floor [expr {$core_top - $macro_height}] $core_y $row_height]
    set orients {R180 MX}
  }
  set x $core_x
  foreach column {0 1 2 3} {
    set x [grid_ceil $x $core_x $site_width]
    put_macro $bank_inst($row,$column) $x $y [lindex $orients [expr {$column % 2}]]
    set x [expr {$x + $macro_width}]
    if {$column % 2 == 0} {
      set channel_left $x
      set x [expr {$x + $channel_width}]
    } else {
      set channel_right [expr {[[$bank_inst($row,$column) getBBox] xMin] / double($dbu)}]
      lappend channels [list $channel_left $y $channel_right [expr {$y + $macro_height}]]
      # Back-to-back macros keep two sites apart: the site grid alone leaves
      # 20 nm, under the M4 spacing between their edges.
      set x [expr {$x + 2 * $site_width}]
    }
  }
}

# Flow context pair p takes row p of the group, half h column h, so both halves of an
# entry read into one channel.
foreach inst $context_macros {
  set indices [macro_indices $inst $context_hierarchy]
  if {[llength $indices] >= 2} {
    set pair [lindex $indices end-1]
    set half [lindex $indices end]
  } else {
    set pair [expr {[lindex $indices 0] / 2}]
    set half [expr {[lindex $indices 0] % 2}]
  }
  set context_inst($pair,$half) $inst
}
set right_x [grid_floor [expr {$core_right - $macro_width}] $core_x $site_width]
set left_x [grid_floor [expr {$right_x - $channel_width - $macro_width}] $core_x $site_width]
set y [grid_ceil [expr {$core_y + $context_group_bottom}] $core_y $row_height]
foreach pair {0 1} {
  if {$pair == 0} {
    set orients {MY R0}
  } else {
    set orients {R180 MX}
  }
  put_macro $context_inst($pair,0) $left_x $y [lindex $orients 0]
  put_macro $context_inst($pair,1) $right_x $y [lindex $orients 1]
  lappend channels [list [expr {$left_x + $macro_width}] $y $right_x [expr {$y + $macro_height}]]
  set y [grid_ceil [expr {$y + $macro_height}] $core_y $row_height]
}

# Each channel is a fence for the cells on the macros' own signal nets (address, data
# and read registers, or the gates right behind the pins). A blockage with a density
# cap kept every cell out in this placer, the macros' own registers too. A cell that
# serves macros on two channels stays free, so that it can sit between them.
set channel_of [dict create]
set channel_index 0
foreach channel $channels {
  lassign $channel left bottom right top
  foreach inst [concat $calendar_macros $context_macros] {
    set box [$inst getBBox]
    if {[$box yMin] < round($bottom * $dbu) - 1 || [$box yMax] > round($top * $dbu) + 1 ||
        ([$box xMax] != round($left * $dbu) && [$box xMin] != round($right * $dbu))} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      if {[llength [$net getITerms]] > $channel_net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set member [$other getInst]
        if {![[$member getMaster] isBlock]} {
          dict lappend channel_of $member $channel_index
        }
      }
    }
  }
  incr channel_index
}

set channel_index 0
foreach channel $channels {
  lassign $channel left bottom right top
  set region [odb::dbRegion_create $block [format "channel_%d_%d" [expr {int($left)}] [expr {int($bottom)}]]]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set member_count 0
  set member_area 0.0
  dict for {member indices} $channel_of {
    if {[lsort -unique $indices] eq $channel_index} {
      $region addInst $member
      incr member_count
      set master [$member getMaster]
      set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts [format "channel %.2f %.2f %.2f %.2f: %d cells, %.0f%% of its area" $left $bottom $right $top \
    $member_count [expr {100 * $member_area / (($right - $left) * ($top - $bottom))}]]
  incr channel_index
}

# The router reaches a macro pin only along a track of its layer. Mirrored rows
# and the flow context group land between tracks, so each macro moves by at most
# half a pitch to put its pins on them. The fences above stay where they are.
foreach inst [concat $calendar_macros $context_macros] {
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set pin_box [$iterm getBBox]
      break
    }
  }
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set offset [expr {($center - $origin) % $step}]
  set shift [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $inst setLocation $x [expr {$y + $shift}]
  } else {
    $inst setLocation [expr {$x + $shift}] $y
  }
  $inst setPlacementStatus FIRM
}

foreach inst [concat $calendar_macros $context_macros] {
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
