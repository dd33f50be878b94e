# ECO stage: hold padding on the routed layout, timed at the fast corner alone
#
# The route stage times both corners in one session, on estimated wires, and
# read some input ends at FF up to 15 ps better than sign-off (release 1.5,
# run r26). This stage times the fast corner alone on the extracted routed
# wires, as sign-off does, in both modes, and pads the ends that miss the
# route stage's hold margin.

source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir/eco
set_thread_count $thread_count

# The routed layout's parasitics at the fast corner come from
# flow/eco_parasitics.tcl or a sign-off run (FF.spef in ECO_SPEF_DIR).
set spef_dir [setting_from_env ECO_SPEF_DIR ""]
if {$spef_dir eq ""} {
  error "eco: ECO_SPEF_DIR names no parasitics of the routed layout"
}

define_corners fast
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/route/$design_top.odb
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so the parasitics come first,
# as in sign-off. Read before them, the pick came out 15 ps later at FF.
read_spef $spef_dir/FF.spef
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
define_scene shift_fast -mode shift -liberty $fast_libs
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# After the change the database is written first, since extraction drops the
# router's patches.
proc extract_changed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/eco/$::design_top.FF.spef
  read_spef $::build_dir/eco/$::design_top.FF.spef
}

proc report_hold {label} {
  puts "timing, $label"
  foreach mode {func shift} {
    set_mode $mode
    puts "hold, $mode mode"
    report_worst_slack -min -digits 3
    report_checks -path_delay min -format end -group_path_count 8
  }
  set_mode func
}

read_spef $spef_dir/FF.spef
report_hold routed

# Cells that stand keep their places, so only new cells move. They keep their
# masters too: at the fast corner alone the repair swapped port buffers for
# delay cells, whose slew on a long net broke the limit at SS (run r26), so
# here it may only add delay cells.
remove_fillers
set standing [dict create]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set standing [$inst getName] [[$inst getMaster] getName]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}

global_route -start_incremental
unset_dont_use $hold_delay_cells
foreach mode {func shift} {
  set_mode $mode
  repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
}
set_mode func
set_dont_use $hold_delay_cells
foreach inst $held {
  $inst setDoNotTouch 0
}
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

extract_changed
report_hold "after the change"
