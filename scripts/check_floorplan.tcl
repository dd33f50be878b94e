# Floorplan and scan targets held against a saved stage (CHECK_STAGE floorplan or place)

source [file join [file dirname [info script]] .. flow config.tcl]
set stage [setting_from_env CHECK_STAGE place]
set db_file [setting_from_env CHECK_DB $build_dir/$stage/$design_top.def]

set passed 0
set failed 0
proc verdict {name ok {detail ""}} {
  if {$ok} {
    puts "PASS $name"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

if {![file exists $db_file]} {
  verdict database 0 "$db_file is missing"
  puts "$passed passed, $failed failed"
  exit 1
}
if {[file extension $db_file] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $db_file
} else {
  read_db $db_file
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# targets of the specification and the floorplan
set target_utilization_pct 53.0
set utilization_tolerance_pct 1.0
set target_aspect 1.25
set target_chain_count 16
set target_chain_limit 1500
set target_top_signal_layer M7
set target_power_layers {M8 M9}
set calendar_east_limit 92.0
set context_span {40.0 126.0}
set asynchronous_ports {rst_n ctrl_rst_n}
set pin_sides {
  clk west ctrl_clk_sync west rst_n west ctrl_rst_n west test_mode west scan_en west
  desc_* west fetch_* west pkt_in_* north pkt_out_* south cfg_* east scan_in* south scan_out* south
}

# settings
verdict "setting utilization" [expr {abs($target_utilization * 100 - $target_utilization_pct) < 1e-6}] \
  "flow asks [expr {$target_utilization * 100}]%"
verdict "setting signal layers" [expr {[lindex $signal_layers end] eq $target_top_signal_layer}] \
  "flow routes signals on [join $signal_layers -]"
verdict "setting power layers" [expr {$power_layers eq $target_power_layers}] "flow puts power on $power_layers"
verdict "setting scan chains" [expr {$scan_chain_count == $target_chain_count && $scan_chain_limit <= $target_chain_limit}] \
  "flow asks $scan_chain_count chains of $scan_chain_limit"

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict "core aspect" [expr {abs($aspect - $target_aspect) < 0.02}] [format "%.3f:1" $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^SDFH} [$master getName]]} {
    lappend flops $inst
  }
}
if {$stage eq "floorplan"} {
  set hold_master [$db findMaster $hold_buffer_cell]
  set hold_area [expr {$hold_buffer_count * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
  set utilization [expr {100.0 * ($cell_area + $hold_area + $macro_area) / ($core_width * $core_height)}]
  verdict "floorplan utilization" [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance_pct}] \
    [format "%.1f%% of %.0f um2, against %.0f%%" $utilization [expr {$core_width * $core_height}] $target_utilization_pct]
}

# macros: legal, on the grid, facing a channel
set site [lindex [$block getRows] 0]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
verdict "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"
set channels {}
set empty_channels 0
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend channels $box
    }
    if {[llength [$region getRegionInsts]] == 0} {
      incr empty_channels
    }
  }
}
verdict "channel fences" [expr {[llength $channels] == 6 && $empty_channels == 0}] \
  "[llength $channels] exclusive regions, $empty_channels without cells"

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  # Macros sit on the site grid in x. In y the flow moves them by up to half an M4 pitch
  # so that their M4 pins land on tracks, so y is held only to the manufacturing grid.
  set x_sites [expr {([um [$box xMin]] - $core_x) / $site_width}]
  set y_nm [expr {[um [$box yMin]] * 1000.0}]
  if {abs($x_sites - round($x_sites)) > 1e-3} {
    lappend problems "off the site grid in x"
  }
  if {abs($y_nm - round($y_nm)) > 1e-3} {
    lappend problems "off the manufacturing grid in y"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [$other getBBox]]} {
      lappend problems "overlaps [$other getName]"
    }
  }

  # The pins sit on one vertical edge; the channel beside that edge must be fenced.
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pins_west [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set facing 0
  foreach channel $channels {
    if {[$channel yMin] < [$box yMin] - $halo || [$channel yMax] > [$box yMax] + $halo} {
      continue
    }
    set gap [expr {$pins_west ? [$box xMin] - [$channel xMax] : [$channel xMin] - [$box xMax]}]
    if {$gap >= 0 && $gap <= 2 * $dbu} {
      set facing 1
    }
  }
  if {!$facing} {
    lappend problems "pins ([expr {$pins_west ? "west" : "east"}], [$inst getOrient]) face no channel"
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo - 1 && [$box xMin] - $halo + 1 < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo - 1 && [$box yMin] - $halo + 1 < [$row_box yMax]} {
      lappend problems "row [$row getName] inside the halo"
      break
    }
  }

  # regions of the floorplan
  if {[string match "${calendar_hierarchy}*" $name]} {
    if {[um [$box xMax]] - $core_x > $calendar_east_limit} {
      lappend problems "east of the calendar region"
    }
    set south_gap [um [expr {[$box yMin] - [$core yMin]}]]
    set north_gap [um [expr {[$core yMax] - [$box yMax]}]]
    if {$south_gap > 1e-3 && $north_gap >= $row_height} {
      lappend problems "not flush with the core bottom or top"
    }
  } elseif {[string match "${context_hierarchy}*" $name]} {
    if {[um [$box yMin]] - $core_y < [lindex $context_span 0] - 1 || [um [$box yMax]] - $core_y > [lindex $context_span 1] + 1} {
      lappend problems "outside y [join $context_span { to }]"
    }
  } else {
    lappend problems "belongs to neither the calendar nor the flow context"
  }
  verdict "macro $name" [expr {[llength $problems] == 0}] [join $problems ", "]
}

set context_bottom 1e9
set context_east 0
foreach inst $macros {
  if {[string match "${context_hierarchy}*" [$inst getName]]} {
    set context_bottom [expr {min($context_bottom, [[$inst getBBox] yMin])}]
    set context_east [expr {max($context_east, [[$inst getBBox] xMax])}]
  }
}
verdict "flow context group flush east" [expr {[um [expr {[$core xMax] - $context_east}]] < $site_width}] \
  [format "%.3f um from the core edge" [um [expr {[$core xMax] - $context_east}]]]

# pins on their planned sides
set misplaced {}
set scan_east 0
set stream_south_west 1e12
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set pin_box [[lindex $pins 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set planned ""
  foreach {pattern planned_side} $pin_sides {
    if {[string match $pattern $name]} {
      set planned $planned_side
      break
    }
  }
  if {$planned eq ""} {
    lappend misplaced "$name has no planned side"
  } elseif {$side ne $planned} {
    lappend misplaced "$name on the $side edge, planned $planned"
  }
  if {[lsearch -exact {clk ctrl_clk_sync} $name] >= 0 && [um $y] > 0.35 * [um [$die dy]]} {
    lappend misplaced "$name not at the southwest corner"
  }
  if {[string match cfg_* $name] && $y > $context_bottom} {
    lappend misplaced "$name above the flow context group"
  }
  if {[string match scan_* $name] && $side eq "south"} {
    set scan_east [expr {max($scan_east, $x)}]
  }
  if {[string match pkt_out_* $name]} {
    set stream_south_west [expr {min($stream_south_west, $x)}]
  }
}
if {$scan_east > $stream_south_west} {
  lappend misplaced "scan pins reach east of packet out"
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] [join [lrange $misplaced 0 5] ", "]

# power on M8 and M9, signals no higher than M7
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
  set missing {}
  foreach layer $target_power_layers {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  verdict "grid $net_name" [expr {[llength $missing] == 0}] "no straps on [join $missing {, }]"
}
set top_level [[[$db getTech] findLayer $target_top_signal_layer] getRoutingLevel]
set high_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    set high 0
    while {!$high && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        if {[[$path_shape cget -layer] getRoutingLevel] > $top_level} {
          set high 1
          break
        }
      }
    }
    if {$high} {
      lappend high_nets [$net getName]
    }
  }
}
verdict "signal layers" [expr {[llength $high_nets] == 0}] "above $target_top_signal_layer: [lrange $high_nets 0 4]"

# Scan inputs and ports that a net reaches, also through buffers and inverters that repair added.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [list port $bterm]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# scan chains, traced from each scan_in port
if {$stage eq "place"} {
  set first_stages [dict create]
  foreach port $asynchronous_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          dict set first_stages [$inst getName] 1
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  set visited [dict create]
  for {set chain 0} {$chain < $target_chain_count} {incr chain} {
    set problems {}
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set next ""
      set ends 0
      foreach load [scan_loads $net] {
        lassign $load kind object
        if {$kind eq "port"} {
          if {[$object getName] eq "scan_out\[$chain\]"} {
            set ends 1
          }
        } elseif {$next ne ""} {
          lappend problems "[$net getName] reaches two scan inputs"
        } else {
          set next $object
        }
      }
      if {$ends || $next eq ""} {
        if {!$ends} {
          lappend problems "stops at [$net getName] before scan_out\[$chain\]"
        }
        break
      }
      if {[dict exists $visited [$next getName]]} {
        lappend problems "[$next getName] is on two chains"
        break
      }
      dict set visited [$next getName] 1
      if {$last ne "" && [dict exists $first_stages [$last getName]]} {
        set d_net [[$next findITerm D] getNet]
        set joined 0
        foreach load [[[$last findITerm QN] getNet] getITerms] {
          set load_inst [$load getInst]
          if {$load_inst eq $next || ([regexp {^(BUF|INV|HB)} [[$load_inst getMaster] getName]] && [[$load_inst findITerm Y] getNet] eq $d_net)} {
            set joined 1
          }
        }
        if {!$joined} {
          lappend problems "synchronizer stage [$last getName] is followed by [$next getName]"
        }
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    if {$last ne "" && [dict exists $first_stages [$last getName]]} {
      lappend problems "ends on the first synchronizer stage [$last getName]"
    }
    if {$length == 0 || $length > $target_chain_limit} {
      lappend problems "$length flops"
    }
    verdict "scan chain $chain" [expr {[llength $problems] == 0}] [join [lrange $problems 0 3] ", "]
  }
  set loose [expr {[llength $flops] - [dict size $visited]}]
  verdict "scan flops stitched" [expr {$loose == 0}] "$loose of [llength $flops] flops on no chain"

  # scan enable reaches every flop through buffers, or an even number of inverters
  set unbuffered 0
  set enable_problems {}
  foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    set depth 0
    set inversions 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 12} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net "NULL"
        break
      }
      if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
      incr depth
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $scan_enable_port || $inversions % 2} {
      lappend enable_problems [$inst getName]
    } elseif {$depth == 0} {
      incr unbuffered
    }
  }
  verdict "scan enable tree" [expr {[llength $enable_problems] == 0 && $unbuffered == 0}] \
    "[llength $enable_problems] flops off $scan_enable_port or inverted, $unbuffered without a buffer"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
