# ECO stage: timing repair on the routed layout with sign-off parasitics

source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir/eco
set_thread_count $thread_count

# Parasitics come from a sign-off run (one SPEF a corner), or are extracted here.
set spef_dir [setting_from_env ECO_SPEF_DIR ""]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/route/$design_top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

proc read_parasitics {} {
  if {$::spef_dir ne ""} {
    read_spef -corner slow $::spef_dir/SS.spef
    read_spef -corner fast $::spef_dir/FF.spef
  } else {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  }
}

read_parasitics
puts "timing, routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Cells that stand keep their places, so only new and resized cells move.
set standing [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
set locked {}
dict for {name master} $standing {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc $build_dir/eco/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
check_antennas -report_file $build_dir/eco/antenna.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/eco/$design_top.odb
write_def $build_dir/eco/$design_top.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "timing, after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
