# Pin placement by interface, on the die edges

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Byte i of the stream and its keep bit sit together, so the datapath runs straight across.
proc stream_order {prefix} {
  set names {}
  for {set byte 0} {$byte < 64} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "${prefix}_tdata\[[expr {8 * $byte + $bit}]\]"
    }
    lappend names "${prefix}_tkeep\[$byte\]"
  }
  foreach name [ports_matching "${prefix}_*"] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

# Spread the pins evenly from start to end along one edge, alternating the layers and
# keeping each pin on a track of its layer.
proc place_edge_pins {names edge start end layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge eq "north" || $edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [expr {[lindex $tracks 0] / double($dbu)}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    set position [expr {$start + ($index + 0.5) * $step}]
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    # A pin runs along its layer, so on the west and east edges it is long in x.
    if {$edge in {west east}} {
      set size [list $::pin_length $width]
    } else {
      set size [list $width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

# extent of the macro rows and the flow context group
set calendar_east 0.0
set calendar_south_top 0.0
set calendar_north_bottom 1e9
foreach inst $calendar_macros {
  set box [$inst getBBox]
  set calendar_east [expr {max($calendar_east, [$box xMax] / double($dbu))}]
  if {[$box yMin] / double($dbu) < $core_y + 1} {
    set calendar_south_top [expr {max($calendar_south_top, [$box yMax] / double($dbu))}]
  } else {
    set calendar_north_bottom [expr {min($calendar_north_bottom, [$box yMin] / double($dbu))}]
  }
}
set context_bottom 1e9
foreach inst $context_macros {
  set context_bottom [expr {min($context_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}

# west: clock and control at the southwest end, then descriptors and fetch requests
set west_pins [list clk ctrl_clk_sync rst_n ctrl_rst_n test_mode scan_en]
set west_pins [concat $west_pins [ports_matching desc_*] [ports_matching fetch_*]]
place_edge_pins $west_pins west [expr {$calendar_south_top + 0.5}] [expr {$calendar_north_bottom - 0.5}] $pin_hor_layers

# north: packet in over the rewriter
set stream_west [expr {$calendar_east + 1.0}]
set stream_east [expr {$core_right - 1.0}]
place_edge_pins [stream_order pkt_in] north $stream_west $stream_east $pin_ver_layers

# south: scan just west of packet out
set south_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pins [concat $south_pins [stream_order pkt_out]]
place_edge_pins $south_pins south $stream_west $stream_east $pin_ver_layers

# east: registers below the flow context group, above the south port band
set east_pins {}
foreach channel {aw w b ar r} {
  set east_pins [concat $east_pins [ports_matching cfg_${channel}*]]
}
place_edge_pins $east_pins east [expr {$core_y + $port_band_depth + 1.0}] [expr {$context_bottom - 1.0}] $pin_hor_layers

# Port registers must sit within 15 um of their pins, so every few neighbouring pins
# get a slot of the edge band as deep as the band and as wide as their span. Other
# cells may use the slots too.
proc port_band {name ports edge} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set depth [expr {round($::port_band_depth * $dbu)}]
  set margin [expr {round($::port_slot_margin * $dbu)}]
  set centers {}
  foreach port $ports {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend centers [expr {$edge in {north south} ? ([$pin xMin] + [$pin xMax]) / 2 : ([$pin yMin] + [$pin yMax]) / 2}]
  }
  set count 0
  set slots 0
  for {set start 0} {$start < [llength $ports]} {incr start $::port_slot_pins} {
    set group [lrange $ports $start [expr {$start + $::port_slot_pins - 1}]]
    set end [expr {min($start + $::port_slot_pins, [llength $ports]) - 1}]
    set low [expr {$start == 0 ? [lindex $centers 0] - $margin : ([lindex $centers [expr {$start - 1}]] + [lindex $centers $start]) / 2}]
    set high [expr {$end == [llength $ports] - 1 ? [lindex $centers end] + $margin : ([lindex $centers $end] + [lindex $centers [expr {$end + 1}]]) / 2}]
    set low [expr {max($low, $edge in {north south} ? [$core xMin] : [$core yMin])}]
    set high [expr {min($high, $edge in {north south} ? [$core xMax] : [$core yMax])}]
    switch $edge {
      north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
      south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
      west  { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
      east  { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
    }
    set region [odb::dbRegion_create $block "${name}_$slots"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach port $group {
      foreach inst [port_registers [$block findBTerm $port]] {
        if {[$inst getRegion] eq "NULL"} {
          $region addInst $inst
          incr count
        }
      }
    }
    incr slots
  }
  puts "port band $name: $count registers in $slots slots along the $edge edge"
}

port_band west_ports [concat [ports_matching desc_*] [ports_matching fetch_*]] west
port_band north_ports [stream_order pkt_in] north
port_band south_ports [stream_order pkt_out] south
port_band east_ports $east_pins east

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no planned place"
  }
}
write_pin_placement $pin_order_file
