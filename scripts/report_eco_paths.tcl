# Worst path through the ECO's new cells, at one corner in one mode
# (ECO_PATHS_CORNER SS for setup, FF for hold), with sign-off parasitics

source [file join [file dirname [info script]] .. flow config.tcl]
set layout [setting_from_env ECO_PATHS_DB $build_dir/eco11/final/$design_top.odb]
set corner [setting_from_env ECO_PATHS_CORNER SS]
set mode [setting_from_env ECO_PATHS_MODE func]
set spef [setting_from_env ECO_PATHS_SPEF $build_dir/signoff/$design_top-eco11/parasitics/$corner.spef]
set libs [expr {$corner eq "SS" ? $slow_libs : [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]}]

foreach file [list $layout $spef {*}$libs] {
  if {![file exists $file]} {
    puts "eco paths: no file $file"
    exit 1
  }
}

read_db $layout
foreach lib $libs {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $sdc_file : $shift_sdc_file}]

set new_cells [get_cells eco11_*]
if {[llength $new_cells] == 0} {
  puts "eco paths: the layout has no ECO cells"
  exit 1
}
set delay [expr {$corner eq "SS" ? "max" : "min"}]
puts "eco paths: $mode $corner, [llength $new_cells] new cells, worst $delay path through them"
report_checks -through $new_cells -path_delay $delay -format full_clock_expanded -digits 1 -fields {fanout cap slew}
