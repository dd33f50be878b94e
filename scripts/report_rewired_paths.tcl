# Timing through a metal-only ECO at one corner in one mode, with sign-off
# parasitics: the worst path through each rewired spare, and the worst slack
# through each net whose wiring changed (REWIRED_NETS, one name a line)

source [file join [file dirname [info script]] .. flow config.tcl]
set layout [setting_from_env REWIRED_DB $build_dir/eco14/final/$design_top.odb]
set corner [setting_from_env REWIRED_CORNER SS]
set mode [setting_from_env REWIRED_MODE func]
set spef [setting_from_env REWIRED_SPEF $build_dir/signoff/$design_top-eco14/parasitics/$corner.spef]
set eco_list [setting_from_env REWIRED_LIST $project_dir/eco14/eco14.list]
set net_list [setting_from_env REWIRED_NETS $build_dir/eco14/final/rewired.txt]
set libs [expr {$corner eq "SS" ? $slow_libs : [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]}]

foreach file [list $layout $spef $eco_list $net_list {*}$libs] {
  if {![file exists $file]} {
    puts "rewired paths: no file $file"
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
set delay [expr {$corner eq "SS" ? "max" : "min"}]

proc lines_of {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

set spares {}
foreach line [lines_of $eco_list] {
  set name [lindex $line 0]
  if {[string match spare_* $name] && $name ni $spares} {
    lappend spares $name
  }
}
set nets [lines_of $net_list]
if {[llength $spares] == 0 || [llength $nets] == 0} {
  puts "rewired paths: no spare in $eco_list or no net in $net_list"
  exit 1
}

puts "rewired paths: $mode $corner, [llength $spares] spares and [llength $nets] nets, $delay delay"
foreach net_name $nets {
  set net [get_nets -quiet $net_name]
  if {[llength $net] != 1} {
    puts "rewired paths: no net $net_name"
    exit 1
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  set slack [expr {[llength $driver] == 1 ? [get_property $driver slack_$delay] : "no driver"}]
  puts "net $net_name: [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}] ps"
}
foreach name $spares {
  puts "rewired paths: worst $delay path through $name"
  report_checks -through [get_cells $name] -path_delay $delay -format full_clock_expanded -digits 1 \
    -fields {fanout cap slew}
}
