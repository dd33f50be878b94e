# Floorplan stage: outline, macros, pins, scan twins, taps and power grid

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/netlist.tcl
file mkdir $build_dir/floorplan
set_thread_count $thread_count

# libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist_file
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline from the netlist's cell area
set twin_of [dict create {*}$scan_flop_twins]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twin_of $name]} {
    set master [$db findMaster [dict get $twin_of $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set hold_master [$db findMaster $hold_buffer_cell]
set hold_area [expr {$hold_buffer_count * [$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set needed_area [expr {($cell_area + $hold_area + $macro_area) / $target_utilization}]
set derived_width [expr {sqrt($needed_area * $aspect_ratio)}]
set derived_height [expr {$derived_width / $aspect_ratio}]
puts [format "outline: cells with scan twins %.0f um2, hold allowance %d x %s = %.0f um2, %d macros %.0f um2" \
  $cell_area $hold_buffer_count $hold_buffer_cell $hold_area $macro_count $macro_area]
puts [format "outline: (%.0f + %.0f + %.0f) / %.2f = %.0f um2, %.1f x %.1f um at %.2f:1" \
  $cell_area $hold_area $macro_area $target_utilization $needed_area $derived_width $derived_height $aspect_ratio]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
if {$core_width eq "" || $core_height eq ""} {
  set core_width [expr {ceil($derived_width / $site_width) * $site_width}]
  set core_height [expr {ceil($derived_height / $row_height) * $row_height}]
}
set core_utilization [expr {($cell_area + $hold_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um (%.0f um2), utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100.0 * $core_utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# macros and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# scan twins
source $flow_dir/scan_swap.tcl

# taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

# power grid
source $flow_dir/pdn.tcl

write_db $build_dir/floorplan/$design_top.odb
write_def $build_dir/floorplan/$design_top.def
