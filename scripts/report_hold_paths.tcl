# Worst hold endpoints of a layout at the fast corner, with the clock gates on each side

source [file join [file dirname [info script]] .. flow config.tcl]
set layout [setting_from_env HOLD_REPORT_DB $build_dir/final/$design_top.odb]
set spef [setting_from_env HOLD_REPORT_SPEF $build_dir/signoff/$design_top/parasitics/FF.spef]
set sdc [setting_from_env HOLD_REPORT_SDC $sdc_file]
set count [setting_from_env HOLD_REPORT_COUNT 10]
set band [setting_from_env HOLD_REPORT_BAND 15]

foreach file [list $layout $spef $sdc {*}$fast_libs] {
  if {![file exists $file]} {
    puts "hold paths: no file $file"
    exit 1
  }
}

read_db $layout
foreach lib $fast_libs {
  read_liberty $lib
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]

# The clock gate nearest to a register, found by walking its clock net back
# through buffers and inverters. A port start has none.
proc clock_gate {pin_name} {
  if {[string first / $pin_name] < 0} {
    return "-"
  }
  set inst [$::block findInst [file dirname $pin_name]]
  if {$inst eq "NULL"} {
    puts "hold paths: no instance [file dirname $pin_name] in the layout"
    exit 1
  }
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "-"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "-"
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [string map {\\ {}} [$driver_inst getName]]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "-"
    }
    set iterm [$driver_inst findITerm A]
  }
  return "-"
}

# Path end methods give seconds, properties give the SDC's ps.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc clock_pin {pin_name} {
  return [get_pins -quiet [file dirname $pin_name]/CLK]
}

# worst endpoints over every path group
set paths [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "hold paths: no hold path found"
  exit 1
}
set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
set paths [lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}]
puts [format "%8s %8s %8s %8s %6s %6s  %-4s %s" slack launch capture skew crpr data pin "start -> end (launch gate -> capture gate)"]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set capture [ps [$path target_clk_arrival]]
  set arrival [ps [$path data_arrival_time]]
  set crpr [ps [$path check_crpr]]
  set launch_pin [clock_pin $start]
  if {[llength $launch_pin] == 1} {
    set launch [get_property $launch_pin arrival_min_rise]
    set launch_text [format %.1f $launch]
    set skew_text [format %.1f [expr {$capture - $launch}]]
    set data_text [format %.1f [expr {$arrival - $launch}]]
  } else {
    set launch_text -
    set skew_text -
    set data_text [format %.1f $arrival]
  }
  set start_name [expr {[llength $launch_pin] == 1 ? [file dirname $start] : $start}]
  puts [format "%8.1f %8s %8.1f %8s %6.1f %6s  %-4s %s -> %s (%s -> %s)" $slack $launch_text $capture $skew_text $crpr \
    $data_text [file tail $end] $start_name [file dirname $end] [clock_gate $start] [clock_gate $end]]
}

# Endpoints by slack, in 1 ps bins up to the band: how many are scan inputs, and
# how many have their start and end registers behind different clock gates
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max [expr {$band * 1.0}]]
set bins [dict create]
set scan_bins [dict create]
set crossing_bins [dict create]
foreach path $ends {
  set bin [expr {int(floor([get_property $path slack]))}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict incr bins $bin
  if {[file tail $end] eq "SI"} {
    dict incr scan_bins $bin
  }
  if {[llength [clock_pin $start]] == 1 && [clock_gate $start] ne [clock_gate $end]} {
    dict incr crossing_bins $bin
  }
}
puts ""
puts [format "%-12s %10s %10s %14s" "slack, ps" endpoints "scan input" "between gates"]
foreach bin [lsort -integer [dict keys $bins]] {
  set scan [expr {[dict exists $scan_bins $bin] ? [dict get $scan_bins $bin] : 0}]
  set crossing [expr {[dict exists $crossing_bins $bin] ? [dict get $crossing_bins $bin] : 0}]
  puts [format "%-12s %10d %10d %14d" "$bin to [expr {$bin + 1}]" [dict get $bins $bin] $scan $crossing]
}
puts "hold paths: [llength $ends] endpoints under $band ps, worst [format %.1f [get_property [lindex $paths 0] slack]] ps"

puts ""
report_checks -path_delay min -format full_clock_expanded -digits 1 -fields {fanout cap slew}
