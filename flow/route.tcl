# Routing stage: global route, repair on its wires, detailed route, fill

source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir/route
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/cts/$design_top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc report_stage {label} {
  puts "timing, $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# global route
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage "global route"

# repair on global routes
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $setup_margin
if {$power_recovery_percent > 0} {
  repair_timing -recover_power $power_recovery_percent -setup_margin $setup_margin
}
# Only ends under the margin are padded here. The tree stage padded every end
# to a larger one, and doing that again on these wires costs thousands of cells.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
# A delay cell that pads a write data bit of both flow table pairs drives a
# 42 um wire, so slew is repaired again behind the hold padding, and any end
# that the resizing leaves short is padded once more.
repair_design -slew_margin $route_slew_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage "global route, repaired"
write_db $build_dir/route/$design_top.global.odb

# detailed route
detailed_route -output_drc $build_dir/route/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
check_antennas -report_file $build_dir/route/antenna.rpt

# Fillers go in after routing. They carry only the rails, so the wires keep
# their spacing, which decap cells would not.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/route/$design_top.odb
write_def $build_dir/route/$design_top.def

# reports
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
puts "fillers: $fill_count"
