# Release 1.1 ECO: the plan of scripts/eco_cones.py laid onto the 1.0 final database

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set eco_dir $build_dir/eco11
set plan_file [setting_from_env ECO_PLAN $eco_dir/plan/eco11.plan]
set eco_prefix eco11_
set eco_hold_cell HB1xp67_ASAP7_75t_R
# ECO_FROM picks the saved database to start from (final, global or routed),
# and ECO_TO the last step to run (edit, global, routed or final).
set eco_from [setting_from_env ECO_FROM final]
set eco_to [setting_from_env ECO_TO final]
foreach step {edit global routed} {
  file mkdir $eco_dir/$step
}
file mkdir $eco_dir/final

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set start_db [dict get [dict create final $build_dir/final/$design_top.odb \
  global $eco_dir/global/$design_top.odb routed $eco_dir/routed/$design_top.odb] $eco_from]
read_db $start_db
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
add_shift_mode
set_mode func
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set physical_patterns {TAPCELL* FILLER* DECAP*}

proc is_physical {master} {
  foreach pattern $::physical_patterns {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc report_timing_corners {label} {
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    foreach scene $scenes {
      puts "timing, $label: $mode $scene setup"
      report_checks -path_delay max -scenes $scene -format slack_only -digits 1
      puts "timing, $label: $mode $scene hold"
      report_checks -path_delay min -scenes $scene -format slack_only -digits 1
    }
  }
  set_mode func
}

# A change of threshold flavour keeps the footprint and the pins, so such a
# cell keeps its place and its wires.
proc footprint {master_name} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name ""]
}

proc count_masters {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set counts [$inst getName] [[$inst getMaster] getName]
  }
  return $counts
}

proc write_netlist {file} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[is_physical $master]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $file
}

# Nets whose pins change lose their wires before routing; the list is kept
# beside the databases so that a later start finds it.
set touched_file $eco_dir/edit/touched_nets.txt
set clock_root_nets {clk clk_trunk}
set touched [dict create]
# Clock nets keep their 1.0 wires. A cell on one keeps its footprint and
# place, so its wires stay valid, and rerouted clock nets cost up to 3 ps of
# insertion delay at SS in a first trial.
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]
      && [$net getName] ni $::clock_root_nets} {
    dict set ::touched [$net getName] 1
  }
}

if {$eco_from eq "final"} {
  if {$eco_to ne "edit"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    report_timing_corners "1.0 final, extracted"
  }

  set standing [count_masters]
  set ::standing_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::standing_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental

  # plan
  set added 0
  set moved 0
  set lost_loads {}
  set plan [open $plan_file]
  set line_number 0
  while {[gets $plan line] >= 0} {
    incr line_number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      instance {
        lassign $fields - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "plan line $line_number: no master $master_name"
        }
        # New registers would have to join a scan chain, which this stage does not do.
        if {[$master isSequential] || [$master isBlock]} {
          error "plan line $line_number: new register or macro $name ($master_name)"
        }
        if {[$block findInst $name] ne "NULL"} {
          error "plan line $line_number: instance $name exists"
        }
        odb::dbInst_create $block $master $name
        incr added
      }
      net {
        set name [lindex $fields 1]
        if {[$block findNet $name] ne "NULL"} {
          error "plan line $line_number: net $name exists"
        }
        touch [odb::dbNet_create $block $name]
      }
      connect - move {
        lassign $fields kind inst_name pin net_name
        set inst [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
          error "plan line $line_number: no instance $inst_name or net $net_name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "plan line $line_number: no pin $pin on $inst_name"
        }
        if {$kind eq "move"} {
          if {[string match $eco_prefix* $inst_name]} {
            error "plan line $line_number: move of a new instance"
          }
          set old [$iterm getNet]
          if {$old ne "NULL"} {
            touch $old
            lappend lost_loads [$old getName]
          }
          $iterm disconnect
          incr moved
        }
        $iterm connect $net
        touch $net
      }
      default {
        error "plan line $line_number: cannot read '$line'"
      }
    }
  }
  close $plan
  if {$added == 0 || $moved == 0} {
    error "plan $plan_file adds $added cells and moves $moved pins"
  }

  # sweep
  # Logic that only drove the moved pins goes, gate by gate up its cone. Registers,
  # macros, the clock tree and physical cells stay whatever they drive.
  set removed_masters [dict create]
  set pending $lost_loads
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loaded 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [is_physical $master] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              set dead 0
            }
          }
          if {[llength [[$iterm getNet] getBTerms]] > 0} {
            set dead 0
          }
        }
      }
      if {!$dead} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          lappend inputs [[$iterm getNet] getName]
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [[$iterm getNet] getName]
          touch [$iterm getNet]
        }
      }
      dict incr removed_masters [$master getName]
      odb::dbInst_destroy $inst
      lappend pending {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  set removed 0
  dict for {master count} $removed_masters {
    incr removed $count
  }
  puts "edit: $added cells added, $removed removed, $moved pins moved, [dict size $touched] nets touched"

  set new_registers 0
  foreach inst [$block getInsts] {
    if {[string match $eco_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
      incr new_registers
    }
  }
  if {$new_registers > 0} {
    error "edit: $new_registers new registers"
  }

  set out [open $touched_file w]
  puts $out [join [dict keys $touched] \n]
  close $out
  write_netlist $eco_dir/edit/$design_top.v
  write_db $eco_dir/edit/$design_top.odb
  if {$eco_to eq "edit"} {
    exit
  }

  # placement of the new cells
  # Each new cell starts at the centre of the cells it connects to, and the
  # legaliser moves only new cells into the free sites near there.
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set new_insts {}
  foreach inst [$block getInsts] {
    if {[string match $eco_prefix* [$inst getName]]} {
      lappend new_insts $inst
    }
  }
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ($pass == 0 && [$other_inst getPlacementStatus] eq "NONE")} {
            continue
          }
          if {[$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "placement: $inst has no placed neighbour"
    }
  }

  # Repair may shift a standing cell while it sizes its neighbours, so every
  # standing cell goes back to its 1.0 place before the new cells are legalized.
  proc legalize_new {standing} {
    set locked {}
    set returned 0
    dict for {name master} $standing {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
          && [footprint [[$inst getMaster] getName]] eq [footprint $master]} {
        lassign [dict get $::standing_places $name] x y orient
        lassign [$inst getLocation] now_x now_y
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
          $inst setOrient $orient
          $inst setLocation $x $y
          incr returned
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "placement: $returned standing cells back at their 1.0 places"
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  legalize_new $standing
  global_connect
  estimate_parasitics -placement
  report_timing_corners "placed, estimated"

  # repair
  # Only what the ECO touched may change: every other net and cell is held, so
  # that repair does not chase the estimate of routed paths elsewhere.
  proc hold_standing {} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
      if {![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set near [dict create]
    dict for {name value} $::touched {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          dict set near [[$iterm getInst] getName] 1
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![dict exists $near [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    return $held
  }

  # A standing cell keeps its footprint, so that no standing cell has to move.
  # Where repair resized one, the old size comes back in the flavour that
  # repair chose for it.
  proc keep_footprints {standing} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set restored 0
    dict for {name master} $standing {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set now [[$inst getMaster] getName]
      if {[footprint $now] eq [footprint $master]} {
        continue
      }
      regexp {_ASAP7_75t_(L|R|SL)$} $now flavour
      set back [$db findMaster "[footprint $master]$flavour"]
      if {$back eq "NULL"} {
        set back [$db findMaster $master]
      }
      $inst swapMaster $back
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      incr restored
    }
    puts "repair: $restored standing cells back at their own footprint"
  }

  proc hold_all_standing {standing} {
    set block [ord::get_db_block]
    set held {}
    dict for {name master} $standing {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    return $held
  }

  proc repair_touched {parasitics {standing {}}} {
    set block [ord::get_db_block]
    set held [hold_standing]
    if {[dict size $standing] > 0} {
      lappend held {*}[hold_all_standing $standing]
    }
    set before [count_masters]
    repair_design -slew_margin $::route_slew_margin
    repair_timing -setup -setup_margin $::setup_margin
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $::route_hold_margin -hold_missed_only
    set_mode shift
    estimate_parasitics $parasitics
    repair_timing -hold -hold_margin $::route_hold_margin -hold_missed_only
    set_mode func
    set_dont_use $::hold_delay_cells
    foreach object $held {
      $object setDoNotTouch 0
    }
    set added 0
    set resized 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $before $name]} {
        incr added
      } elseif {[dict get $before $name] eq $master} {
        continue
      } elseif {[footprint [dict get $before $name]] eq [footprint $master]} {
        incr swapped
        continue
      } else {
        incr resized
      }
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
    puts "repair: $added cells added, $resized resized, $swapped changed flavour"
  }

  repair_touched -placement
  keep_footprints $standing
  repair_touched -placement $standing
  legalize_new $standing
  check_placement
  estimate_parasitics -placement
  report_timing_corners "repaired, estimated"

  # global route of the touched nets
  proc unwire_touched {} {
    set count 0
    dict for {name value} $::touched {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr count
      }
    }
    return $count
  }

  unwire_touched
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_timing_corners "global route, estimated"

  # repair on the global routes
  global_route -start_incremental
  repair_touched -global_routing
  keep_footprints $standing
  repair_touched -global_routing $standing
  legalize_new $standing
  check_placement
  puts "global route: [unwire_touched] nets rerouted"
  global_route -end_incremental
  set out [open $touched_file w]
  puts $out [join [dict keys $touched] \n]
  close $out
  estimate_parasitics -global_routing
  report_timing_corners "global route, repaired"
  write_db $eco_dir/global/$design_top.odb
  write_netlist $eco_dir/global/$design_top.v
  if {$eco_to eq "global"} {
    exit
  }
}

if {$eco_from in {final global}} {
  detailed_route -output_drc $eco_dir/routed/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -verbose 1

  # hold after routing
  # New wires beside the clock trunk's leaf_0 net add about 4 fF to it, so
  # every register below it is clocked about 1 ps later than in 1.0, and two
  # shift-mode hold paths at FF fell under the 1.0 margin. Timing with both
  # corners in one session reads hold at FF several picoseconds off, so the
  # endpoints come from a sign-off run and are listed in eco/hold_pins.txt.
  # Each gets a delay cell in front of it, and the new nets are routed in a
  # second incremental pass.
  set hold_pins {}
  set channel [open $project_dir/eco/hold_pins.txt]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend hold_pins $line
    }
  }
  close $channel
  set before [count_masters]
  global_route -start_incremental
  set count 0
  unset_dont_use $hold_delay_cells
  foreach name $hold_pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "hold: $name is not one pin"
    }
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco11_hold_$count -net_name eco11_hold_$count
    incr count
  }
  set_dont_use $hold_delay_cells
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend hold_cells $inst
    }
  }
  puts "hold after routing: [llength $hold_cells] delay cells added"
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $hold_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  if {[llength $hold_cells] > 0} {
    detailed_route -output_drc $eco_dir/routed/drc_hold.rpt \
      -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
      -verbose 1
  }
  check_antennas -report_file $eco_dir/routed/antenna.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $eco_dir/routed/$design_top.odb
  if {$eco_to eq "routed"} {
    exit
  }
}

# clock cells in a faster flavour
# The wiring of the clock nets stays as in 1.0, but new wires beside them add
# coupling, which took the latest clk sink at SS from 348.5 to 350.9 ps.
# eco/clock_swaps.txt names the tree cells above those sinks that change to a
# faster flavour of the same footprint, so that their wires stay valid.
set channel [open $project_dir/eco/clock_swaps.txt]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "clock swap: $line names no cell or no master"
  }
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master_name]} {
    error "clock swap: $name would change its footprint"
  }
  $inst swapMaster $master
  puts "clock swap: $name to $master_name"
}
close $channel

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_timing_corners "routed, extracted"

write_db $eco_dir/final/$design_top.odb
write_def $eco_dir/final/$design_top.def
write_netlist $eco_dir/final/$design_top.v
