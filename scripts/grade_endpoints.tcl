# Failing setup endpoints of a layout under a mode's constraints, one line each:
#   slack_ps start_pin end_pin start_clock end_clock
# for the 1 GHz grade's starting point and for each of its attempts.
# GRADE_DB names the layout, GRADE_SPEF its slow-corner parasitics (or empty for
# the placement estimate), GRADE_SDC the constraints and GRADE_OUT the list.

source [file join [file dirname [info script]] .. flow config.tcl]
set layout [setting_from_env GRADE_DB ""]
set spef [setting_from_env GRADE_SPEF ""]
set sdc [setting_from_env GRADE_SDC $project_dir/constraints/func_1ghz.sdc]
set out [setting_from_env GRADE_OUT ""]
set limit [setting_from_env GRADE_SLACK_MAX 0]

foreach file [list $layout $sdc {*}$slow_libs] {
  if {![file exists $file]} {
    puts "grade endpoints: no file '$file'"
    exit 1
  }
}
if {$out eq ""} {
  puts "grade endpoints: GRADE_OUT is not set"
  exit 1
}

read_db $layout
foreach lib $slow_libs {
  read_liberty $lib
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "grade endpoints: no file '$spef'"
    exit 1
  }
  read_spef $spef
} else {
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max [expr {$limit * 1.0}]]
set handle [open $out w]
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set sc [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}]
  set ec [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]
  puts $handle [format "%.1f %s %s %s %s" $slack $start_name $end_name $sc $ec]
  incr count
}
close $handle
puts "grade endpoints: $count endpoints at or under [expr {$limit * 1.0}] ps, worst [sta::format_time [sta::worst_slack_cmd max] 1] ps"
report_tns
report_wns

# The worst path into each family named in GRADE_PATHS_TO (patterns of pins), in full.
foreach pattern [setting_from_env GRADE_PATHS_TO ""] {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "grade endpoints: no pin matches '$pattern'"
    exit 1
  }
  puts "grade endpoints: worst path to $pattern"
  report_checks -to $pins -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
