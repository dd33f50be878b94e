# Clock tree insertion delay, skew and slew of the final layout, one corner and mode a session

# A session holds a single corner, because with several loaded a generated
# clock's source latency mixes them.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set layout [file normalize [setting_from_env CLOCK_CHECK_DB $build_dir/final/tahoua_rpe.odb]]
set corner [setting_from_env CLOCK_CHECK_CORNER SS]
set mode [setting_from_env CLOCK_CHECK_MODE func]
set sdc [file normalize [setting_from_env CLOCK_CHECK_SDC $project_dir/constraints/$mode.sdc]]
set spef [setting_from_env CLOCK_CHECK_SPEF ""]
if {$spef ne ""} {
  set spef [file normalize $spef]
}
set latency_limits [setting_from_env CLOCK_CHECK_LATENCY_PS {clk 350 clk_ctrl 420}]
set skew_limit [setting_from_env CLOCK_CHECK_SKEW_PS 80]

foreach file [list $layout $sdc] {
  if {![file exists $file]} {
    puts "clock tree: FAIL, no file $file"
    exit 1
  }
}
if {$corner ni {SS TT FF}} {
  puts "clock tree: FAIL, corner $corner is none of SS TT FF"
  exit 1
}

# layout
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_def $layout
} else {
  read_db $layout
}

# libraries of the corner
foreach lib $slow_libs {
  if {$lib ne $macro_lib} {
    set lib [string map [list _SS_ _${corner}_] $lib]
  }
  if {![file exists $lib]} {
    puts "clock tree: FAIL, no library $lib"
    exit 1
  }
  read_liberty $lib
}

# constraints, with the clocks propagated through the built tree
set ::clock_tree_built 1
cd $project_dir
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
  if {![file exists $spef]} {
    puts "clock tree: FAIL, no parasitics $spef"
    exit 1
  }
  read_spef $spef
  set parasitics $spef
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Clock-path slew limits, as the timer holds them after reading the SDC
set slew_limits [dict create]
set written [file normalize $build_dir/checks/clock/constraints_${mode}_$corner.sdc]
file mkdir [file dirname $written]
write_sdc $written
set channel [open $written]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^set_max_transition .*-clock_path} $line]} {
    continue
  }
  if {![regexp {\s([0-9.]+)\s+\[get_clocks \{([^\}]+)\}\]} $line -> value names]} {
    puts "clock tree: FAIL, unread slew limit: $line"
    exit 1
  }
  foreach name $names {
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name [format %g $value]
    }
  }
}
close $channel

# tree pins and sinks
set tree_pins [dict create]
set tree_cells [dict create]
set clock_nets [sta::find_all_clk_nets]
foreach net $clock_nets {
  foreach pin [get_pins -of_objects $net] {
    dict set tree_pins [get_full_name $pin] $pin
    if {[get_property $pin direction] eq "output"} {
      dict set tree_cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# A generated clock starts at a cell output, so the divider net into that
# cell belongs to the tree too, although the timer sees data on it.
set source_clock [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      if {[get_property $input arrival_max_rise] eq "-INF" || [llength [get_property $input clocks]] > 0} {
        continue
      }
      foreach pin [get_pins -of_objects [get_nets -of_objects $input]] {
        dict set tree_pins [get_full_name $pin] $pin
        dict set source_clock [get_full_name $pin] [get_name $clock]
      }
    }
  }
}

# Every net of the tree must have its parasitics, or its delays would be guessed.
set failures {}
if {$spef ne ""} {
  set drivers [dict create]
  foreach net $clock_nets {
    foreach port [get_ports -quiet -of_objects $net] {
      dict set drivers [get_full_name $port] 1
    }
  }
  dict for {name pin} $tree_pins {
    if {[get_property $pin direction] eq "output"} {
      dict set drivers $name 1
    }
  }
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set missing 0
  foreach line [split $annotation "\n"] {
    if {[string match " *" $line] && [dict exists $drivers [string trim $line]]} {
      incr missing
    }
  }
  if {$missing > 0} {
    lappend failures "$missing nets of the tree have no parasitics in $spef"
  }
}

# Sinks are register and SRAM clock pins. A clock gate has one too, but it drives the tree on.
# The divider flop is left out as well: it is clocked straight from the root buffer by
# design, because its output starts the clk_ctrl tree, so it is part of the tree.
set clock_sources [setting_from_env CLOCK_CHECK_SOURCE_CELLS {*u_clock_reset.div_q*}]
set sinks [dict create]
dict for {name pin} $tree_pins {
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_register_clock]} {
    continue
  }
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set source_cell 0
  foreach pattern $clock_sources {
    if {[string match $pattern $cell_name]} {
      set source_cell 1
    }
  }
  if {$source_cell} {
    continue
  }
  if {[dict exists $tree_cells [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend failures "$name is reached by [llength $clocks] clocks"
    continue
  }
  dict lappend sinks [get_name [lindex $clocks 0]] [list $name [get_property $pin arrival_max_rise]]
}

puts ""
puts "clock tree, mode $mode, corner $corner"
puts "layout     $layout"
puts "parasitics $parasitics"
puts "tree cells [dict size $tree_cells], tree pins [dict size $tree_pins]"
puts ""

# insertion delay and skew
# Skew is the spread of the late arrivals, so the gap between the early and
# late derates does not count as skew.
puts [format "%-9s %6s %9s %9s %9s %9s %7s %7s  %s" clock sinks "min ps" "mean ps" "max ps" "skew ps" limit skew result]
foreach clock [lsort [dict keys $sinks]] {
  if {![dict exists $latency_limits $clock]} {
    lappend failures "clock $clock has no insertion delay limit"
    continue
  }
  set limit [dict get $latency_limits $clock]
  set ordered [lsort -real -index 1 [dict get $sinks $clock]]
  lassign [lindex $ordered 0] earliest_pin earliest
  lassign [lindex $ordered end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  set total 0.0
  foreach sink $ordered {
    set total [expr {$total + [lindex $sink 1]}]
  }
  set mean [expr {$total / [llength $ordered]}]
  set result pass
  if {$latest > $limit} {
    set result FAIL
    lappend failures [format "%s insertion delay %.1f ps at %s, over %s ps" $clock $latest $latest_pin $limit]
  }
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures [format "%s skew %.1f ps, from %s to %s, over %s ps" $clock $skew $earliest_pin $latest_pin $skew_limit]
  }
  puts [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %7s %7s  %s" $clock [llength $ordered] $earliest $mean $latest $skew \
    $limit $skew_limit $result]
}
foreach clock [all_clocks] {
  if {![dict exists $sinks [get_name $clock]]} {
    lappend failures "clock [get_name $clock] reaches no register"
  }
}

# slew at every pin of the tree
puts ""
if {[dict size $slew_limits] == 0} {
  puts "slew: the SDC sets no clock-path limit"
} else {
  puts [format "%-9s %6s %9s %7s %6s  %s" clock pins "worst ps" limit over "worst pin"]
  set worst [dict create]
  set over [dict create]
  set counted [dict create]
  dict for {name pin} $tree_pins {
    if {[dict exists $source_clock $name]} {
      set clock_names [list [dict get $source_clock $name]]
    } else {
      set clock_names {}
      foreach clock [get_property $pin clocks] {
        lappend clock_names [get_name $clock]
      }
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock $clock_names {
      if {![dict exists $slew_limits $clock]} {
        continue
      }
      dict incr counted $clock
      if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slew $name]
      }
      if {$slew > [dict get $slew_limits $clock]} {
        dict incr over $clock
      }
    }
  }
  foreach clock [lsort [dict keys $slew_limits]] {
    if {![dict exists $worst $clock]} {
      puts [format "%-9s %6d %9s %7s %6s" $clock 0 - [dict get $slew_limits $clock] -]
      lappend failures "$clock has a clock-path slew limit but no tree pin"
      continue
    }
    lassign [dict get $worst $clock] slew pin
    set count [expr {[dict exists $over $clock] ? [dict get $over $clock] : 0}]
    puts [format "%-9s %6d %9.1f %7s %6d  %s" $clock [dict get $counted $clock] $slew \
      [dict get $slew_limits $clock] $count $pin]
    if {$count > 0} {
      lappend failures [format "%s slew %.1f ps at %s, over %s ps, on %d pins" $clock $slew $pin \
        [dict get $slew_limits $clock] $count]
    }
  }
}

# verdict
puts ""
if {[dict size $sinks] == 0} {
  lappend failures "no register clock pin found on a clock net"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "clock tree $mode $corner: FAIL"
  exit 1
}
puts "clock tree $mode $corner: pass"
