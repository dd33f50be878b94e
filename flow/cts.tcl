# Clock stage: clock unit at the root, register and control trees, repair at both corners

source [file join [file dirname [info script]] config.tcl]
file mkdir $build_dir/cts
set_thread_count $thread_count

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/place/$design_top.odb
set_mode func
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc pin_of {inst pin} {
  return [get_pins [string map {\[ \\[ \] \\]} [$inst getName]]/$pin]
}

# port buffers
# Sign-off wants a buffer between every switching port and the logic. The clock
# input is left out here and gets its own below.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# clock unit beside the clk pin
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {[$core xMin] + round($clock_unit_offset * $dbu)}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set root_net $port_net
set root_buffer_x $root_x
set root_x [expr {$root_x + [[$db findMaster $cts_root_buffer] getWidth] + round(0.5 * $dbu)}]

proc instance_matching {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

set divider [instance_matching $divider_flop]
set clock_mux [instance_matching $clock_select_cell]
set divider_inverter [[[[$clock_mux findITerm A1] getNet] getFirstOutput] getInst]
set divider_gate [[[[$divider findITerm D] getNet] getFirstOutput] getInst]

# The divider, its output inverter, its next-state gate and the mux go in a
# row beside the pin, so that clk_ctrl leaves the root a few microns in.
set x $root_x
foreach inst [list $divider $divider_inverter $divider_gate $clock_mux] {
  $inst setLocation $x [expr {$root_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth] + round(0.5 * $dbu)}]
}

# The divider's output also feeds the next flop of its scan chain. Seen from the
# root, that flop's clock is a whole tree later, and hold repair does not touch
# a net on the path of a generated clock, so a buffer takes the scan load off it.
set divider_out [[$divider findITerm QN] getNet]
foreach iterm [$divider_out getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set scan_buffer [odb::dbInst_create $block [$db findMaster $hold_buffer_cell] clk_divider_scan_buffer]
    set scan_net [odb::dbNet_create $block clk_divider_scan]
    [$scan_buffer findITerm A] connect $divider_out
    [$scan_buffer findITerm Y] connect $scan_net
    $iterm disconnect
    $iterm connect $scan_net
    $scan_buffer setLocation {*}[[$iterm getInst] getLocation]
    $scan_buffer setPlacementStatus PLACED
  }
}

# The root net keeps the divider and the mux. A trunk buffer beside them takes
# every other sink, and the register tree is built behind it.
proc gated_macro {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return ""
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    return ""
  }
  set macros {}
  foreach load [$gated_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {![[[$load getInst] getMaster] isBlock]} {
      return ""
    }
    lappend macros [$load getInst]
  }
  return [expr {[llength $macros] == 1 ? [lindex $macros 0] : ""}]
}

set macro_clock_pins {}
set macro_of_pin [dict create]
set trunk_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $divider || $inst eq $clock_mux} {
    continue
  }
  set macro [gated_macro $inst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
    dict set macro_of_pin $iterm $inst
  } elseif {$macro ne ""} {
    lappend macro_clock_pins $iterm
    dict set macro_of_pin $iterm $macro
  } else {
    lappend trunk_loads $iterm
  }
}

# SRAM clock pins, and the clock gates in front of them, come off before the
# tree, so that the builder does not put them on a macro tree of their own that
# runs far ahead of the registers.
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
set trunk_buffer [odb::dbInst_create $block [$db findMaster $cts_root_buffer] clk_trunk_buffer]
[$trunk_buffer findITerm A] connect $root_net
[$trunk_buffer findITerm Y] connect $trunk_net
foreach iterm $trunk_loads {
  $iterm disconnect
  $iterm connect $trunk_net
}
$trunk_buffer setLocation $x [expr {$root_y - [[$trunk_buffer getMaster] getHeight] / 2}]
$trunk_buffer setPlacementStatus PLACED
global_connect
detailed_placement
foreach inst [list $divider $divider_inverter $divider_gate $clock_mux $trunk_buffer] {
  $inst setPlacementStatus FIRM
}
set control_net [[$clock_mux findITerm Y] getNet]
foreach inst [list $divider $clock_mux $trunk_buffer] {
  puts [format "clock unit: %s at %.2f %.2f" [$inst getName] \
    [micron [lindex [$inst getLocation] 0]] [micron [lindex [$inst getLocation] 1]]]
}
puts "clock unit: [llength $trunk_loads] sinks on [$trunk_net getName], [llength $macro_clock_pins] SRAM clock pins off"

# trees
# With a list of nets, the builder leaves nets behind clock gates alone unless
# they are listed too, so every gate's output joins the list.
set tree_nets [list [$trunk_net getName] [$control_net getName]]
set sram_gate_count 0
foreach inst [$block getInsts] {
  if {[gated_macro $inst] ne ""} {
    incr sram_gate_count
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      lappend tree_nets [$gated_net getName]
    }
  }
}
puts "clock tree: [llength $tree_nets] nets, [expr {[llength $tree_nets] - 2}] behind clock gates, $sram_gate_count SRAM gates left out"

# Gated branches first, so that the trunk tree sees their delay behind each gate
# and balances them against the free registers. The trunk tree must not wait for
# the control tree, which would push clk_ctrl past its insertion limit. The few
# crossing paths get hold buffers instead.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [lrange $tree_nets 2 end] -max_skew $cts_max_skew -apply_ndr none
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [lrange $tree_nets 0 1] -max_skew $cts_max_skew -apply_ndr none -no_tree_balance

# The pin drives a single buffer, whose output is the root of both clocks. It
# goes in once the trees stand, because the builder leaves a trunk behind a
# second buffer unbuilt.
set inserted [insert_buffer -buffer_cell $cts_root_buffer -net [$port_net getName] \
  -location [list [micron $root_buffer_x] [micron $root_y]] -buffer_name clk_root_buffer -net_name clk_root]
set root_buffer [$block findInst [get_full_name $inserted]]
set root_net [[$root_buffer findITerm Y] getNet]
$root_net setSigType CLOCK
$root_buffer setPlacementStatus PLACED
global_connect

# leaf buffers of the register tree
set leaf_buffers {}
set pending [list $trunk_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set has_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set has_register 1
    }
  }
  if {$has_register && $net ne $trunk_net} {
    lappend leaf_buffers [[$net getFirstOutput] getInst]
  }
}
puts "register tree: [llength $leaf_buffers] leaf buffers"

# Each SRAM's clock gate, or a buffer of its own in front of a bare clock pin,
# goes on the channel side, where the SRAM's pins are. The gate already keeps
# the macro's heavy clock pin off the tree, so it needs no buffer.
foreach iterm $macro_clock_pins {
  set macro [dict get $macro_of_pin $iterm]
  set gate [expr {[$iterm getInst] eq $macro ? "" : [$iterm getInst]}]
  set macro_box [$macro getBBox]
  if {[$macro getOrient] in {MY R180}} {
    set pin_x [expr {[$macro_box xMax] + round(1.0 * $dbu)}]
  } else {
    set pin_x [expr {[$macro_box xMin] - round(2.0 * $dbu)}]
  }
  set pin_y [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $pin_x) + abs($inst_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$gate ne ""} {
    $gate swapMaster [$db findMaster $sram_clock_gate]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set tap $iterm
  } else {
    set name [string map {. _ [ _ ] _ \\ ""} [$macro getName]]
    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] ${name}_clkbuf]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set tap [$buffer findITerm A]
  }

  # Of the leaf and the level above it, the gate or buffer hangs on the
  # one that clocks the SRAM closest to sram_clock_lead ahead of that leaf's registers.
  # The SRAM inputs need 50 ps of hold, and an early clock there saves hold
  # buffers on the write paths, which are also the long ones.
  set register ""
  foreach load [[[$best findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      set register [$load getInst]
      break
    }
  }
  set candidates {}
  set level_buffer $best
  while {$level_buffer ne "NULL" && $level_buffer ne $trunk_buffer} {
    set level_net [[$level_buffer findITerm A] getNet]
    lappend candidates $level_net
    set driver [$level_net getFirstOutput]
    set level_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  set chosen ""
  set chosen_error 1e9
  foreach candidate [lrange $candidates 0 1] {
    $tap connect $candidate
    estimate_parasitics -placement
    set target [get_property [pin_of $register CLK] arrival_max_rise]
    set arrival [get_property [pin_of $macro clk] arrival_max_rise]
    set error [expr {abs($arrival - ($target - $sram_clock_lead))}]
    if {$error < $chosen_error} {
      set chosen_error $error
      set chosen $candidate
      set chosen_arrival $arrival
      set chosen_target $target
    }
    $tap disconnect
  }
  $tap connect $chosen
  puts [format "%s/clk: tapped from %s, %.1f ps against %.1f ps at its neighbours" [$macro getName] \
    [$chosen getName] $chosen_arrival $chosen_target]
}
global_connect
detailed_placement

# Port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# In test mode the mux passes clk straight to the control registers, which then
# belong to clk and its insertion and skew limits. Delay cells in front of the
# mux's clk input bring them to just ahead of the latest core register, where
# the fewest shift paths need hold padding. Their functional clock, later by the
# divider's clock-to-output and inverter, stays as it is.
set mux_clock_pin [pin_of $clock_mux B1]
set mux_divider_pin [pin_of $clock_mux A1]
estimate_parasitics -placement
# The control registers count under clk as well, since clk_ctrl is derived from it.
set control_latest 0.0
set control_pins [dict create]
foreach pin [all_registers -clock clk_ctrl -edge_triggered -clock_pins] {
  dict set control_pins [get_full_name $pin] 1
  set control_latest [expr {max($control_latest, [get_property $pin arrival_max_rise])}]
}
set core_latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![dict exists $control_pins [get_full_name $pin]]} {
    set core_latest [expr {max($core_latest, [get_property $pin arrival_max_rise])}]
  }
}
proc test_clock_ahead {} {
  set gap [expr {[get_property $::mux_divider_pin arrival_max_rise] - [get_property $::mux_clock_pin arrival_max_rise]}]
  return [expr {$::core_latest - ($::control_latest - $gap)}]
}
set lead [test_clock_ahead]
puts [format "clock unit: control registers %.1f ps, core registers %.1f ps, test clock %.1f ps ahead" \
  $control_latest $core_latest $lead]
set delay_index 0
while {$lead > $test_clock_lead && $delay_index < 12} {
  set cell [expr {$lead > $test_clock_delay_cells(step) ? $test_clock_delay_cells(long) : $test_clock_delay_cells(short)}]
  set delay [odb::dbInst_create $block [$db findMaster $cell] clk_test_delay_$delay_index]
  set delay_net [odb::dbNet_create $block clk_test_delay_net_$delay_index]
  set mux_input [$clock_mux findITerm B1]
  set upstream [$mux_input getNet]
  $mux_input disconnect
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $delay_net
  $mux_input connect $delay_net
  $delay setLocation {*}[$clock_mux getLocation]
  $delay setPlacementStatus PLACED
  set_dont_touch [get_cells clk_test_delay_$delay_index]
  incr delay_index
  estimate_parasitics -placement
  set lead [test_clock_ahead]
}
puts [format "clock unit: %d delay cells on the test clock, %.1f ps ahead of the core registers" $delay_index $lead]
global_connect
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner -digits 1
}

# repair
repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the delay cells, which the other steps leave alone.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
repair_timing -setup -setup_margin $setup_margin

# Shift mode times the control registers on the test clock, ahead of their
# functional clock, so the paths from them into the core get their hold
# padding here. It comes last because a setup repair with both modes loaded
# takes out the scan enable buffers.
add_shift_mode
set_mode shift
estimate_parasitics -placement
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use $hold_delay_cells
report_checks -path_delay min -format end -group_path_count 5
set_mode func
estimate_parasitics -placement

# Hold buffers in front of a macro join its channel, so that they sit by its pins.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    set region [$load getRegion]
    if {$region ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"} {
      $region addInst $inst
      incr joined
      break
    }
    if {[[$load getMaster] isBlock]} {
      set box [$load getBBox]
      foreach candidate [$block getRegions] {
        if {[$candidate getRegionType] ne "EXCLUSIVE"} {
          continue
        }
        set channel [lindex [$candidate getBoundaries] 0]
        if {[$channel xMin] == [$box xMax] || [$channel xMax] == [$box xMin]} {
          if {[$channel yMin] <= [$box yMin] && [$channel yMax] >= [$box yMax]} {
            $candidate addInst $inst
            incr joined
            break
          }
        }
      }
      break
    }
  }
}
puts "hold buffers joined to channels: $joined"

detailed_placement
check_placement -verbose

write_db $build_dir/cts/$design_top.odb
write_def $build_dir/cts/$design_top.def
write_sdc $build_dir/cts/$design_top.sdc

# reports
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner -digits 1
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3 > $build_dir/cts/timing.rpt
report_checks -path_delay min -digits 3 >> $build_dir/cts/timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $build_dir/cts/timing.rpt
