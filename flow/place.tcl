# Placement stage: global placement, scan stitching, repair, detailed placement

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/netlist.tcl
file mkdir $build_dir/place
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan/$design_top.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]

# first global placement, for the scan order
global_placement -timing_driven -density $place_density
source $flow_dir/scan_stitch.tcl

# placement with the chains in
global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# Spare cells go in after repair, which must not take them, and before
# legalization, which makes room for them.
if {[llength $spare_regions] > 0} {
  source $flow_dir/spares.tcl
}
detailed_placement
check_placement -verbose

write_db $build_dir/place/$design_top.odb
write_def $build_dir/place/$design_top.def
write_verilog $build_dir/place/$design_top.v

# reports
estimate_parasitics -placement
set report_file $build_dir/place/timing.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report_file
report_tns -digits 3 >> $report_file
foreach clock {clk clk_ctrl} {
  if {[llength [get_clocks -quiet $clock]] > 0} {
    puts "worst setup path on $clock"
    report_checks -path_delay max -path_group $clock -format end -group_path_count 5
    report_checks -path_delay max -path_group $clock -digits 3 >> $report_file
  }
}

set loop_registers {}
set macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $macro_master} {
    lappend macros [$inst getName]
  } elseif {[regexp {^SDFH} $master_name] && [string match "${occupancy_loop_hierarchy}.*" [$inst getName]]} {
    lappend loop_registers [$inst getName]
  }
}
puts "worst occupancy loop paths"
report_checks -path_delay max -from [get_cells $loop_registers] -to [get_cells $loop_registers] -format end -group_path_count 3
report_checks -path_delay max -from [get_cells $loop_registers] -to [get_cells $loop_registers] -digits 3 >> $report_file
puts "SRAM read paths"
foreach macro $macros {
  report_checks -path_delay max -from [get_cells $macro] -format end
  report_checks -path_delay max -from [get_cells $macro] -digits 3 >> $report_file
}

# size and utilization
set cell_count 0
set tap_count 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr tap_count
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "placed: %d standard cells without taps, %d taps, %d macros, utilization %.1f%%" \
  $cell_count $tap_count [llength $macros] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Port registers must sit within 15 um of their pins
set far_ports {}
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|ctrl_rst_n|test_mode|scan_)} [$bterm getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set nearest 1e9
  foreach flop [port_registers $bterm] {
    set box [$flop getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2) +
                         abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  incr port_count
  if {$nearest > 15.0} {
    lappend far_ports [list [$bterm getName] $nearest]
  }
}
set unregistered {}
set far {}
foreach item [lsort -real -decreasing -index 1 $far_ports] {
  if {[lindex $item 1] > 1e8} {
    lappend unregistered [lindex $item 0]
  } else {
    lappend far $item
  }
}
puts "port registers: [llength $far] of $port_count ports farther than 15 um, worst [lrange $far 0 4]"
puts "port registers: no register found behind [llength $unregistered] ports: [lrange $unregistered 0 9]"

# what the channels hold
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set own 0
  set other 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set touches_macro 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set touches_macro 1
        }
      }
    }
    if {$touches_macro} {
      incr own
    } else {
      incr other
    }
  }
  set box_area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
  puts [format "channel at %.1f %.1f: %d cells on macro nets, %d others, %.0f%% full" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $own $other [expr {100 * $area / $box_area}]]
}

# congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $build_dir/place/congestion.rpt
