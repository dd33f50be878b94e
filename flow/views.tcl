# Hand-off views of the final layout, one step a session (VIEW_STEP)

source [file join [file dirname [info script]] config.tcl]
set views_dir $build_dir/views
set view_step [setting_from_env VIEW_STEP abstract]
set view_corner [setting_from_env VIEW_CORNER SS]
set view_mode [setting_from_env VIEW_MODE func]

proc read_corner_libs {corner} {
  foreach lib $::slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}

if {$view_step eq "abstract"} {
  read_db $build_dir/final/$design_top.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # abstract
  set lef_file $views_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set lef [open $lef_file]
  set lef_pins [regexp -all -line {^\s*PIN } [read $lef]]
  close $lef
  if {$lef_pins != [llength [$block getBTerms]]} {
    error "views: the abstract has $lef_pins pins for [llength [$block getBTerms]] ports"
  }
  puts "views: abstract [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um, $lef_pins pins"

  # pin table
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
          set side west
          set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set side east
          set position $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set side south
          set position $x
        } else {
          set side north
          set position $x
        }
        lappend rows [list [$bterm getName] $side [[$box getTechLayer] getName] $x $y $position]
      }
    }
  }
  set table [open $views_dir/$design_top.pins.txt w]
  puts $table [format "%-20s %-5s %-5s %9s %9s" pin side layer x y]
  foreach side {west north east south} {
    foreach row [lsort -integer -index 5 [lsearch -all -inline -index 1 $rows $side]] {
      lassign $row name side layer x y
      puts $table [format "%-20s %-5s %-5s %9.3f %9.3f" $name $side $layer \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  close $table
  puts "views: [llength $rows] signal pins in the table"

  # scan chains
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "views: [$bterm getName] reaches no chain"
      }
    }
  }
} elseif {$view_step eq "parasitics"} {
  # The corner's Liberty is read first, because the extraction comes out
  # different without it.
  read_corner_libs $view_corner
  read_db $build_dir/final/$design_top.odb
  source $rc_script
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design_top}_$view_corner.spef
  puts "views: $view_corner parasitics written"
} elseif {$view_step eq "constraints"} {
  # The mode's constraints are read with the slow parasitics and written back
  # by the timer. Each port budget then stands as a plain delay from a named
  # register clock pin, and the file sources nothing.
  set mode_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $view_mode]
  read_corner_libs SS
  read_db $build_dir/final/$design_top.odb
  read_spef $views_dir/${design_top}_SS.spef
  set ::clock_tree_built 1
  read_sdc $mode_sdc

  set sdc_view $views_dir/$design_top.$view_mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc_view
  puts "views: $view_mode constraints written,\
    worst setup [format %.3f [sta::worst_slack -max]] ps, hold [format %.3f [sta::worst_slack -min]] ps"
} elseif {$view_step eq "model"} {
  read_corner_libs $view_corner
  read_db $build_dir/final/$design_top.odb
  set ::clock_tree_built 1
  read_sdc $views_dir/$design_top.func.model.sdc
  source $rc_script
  read_spef $views_dir/${design_top}_$view_corner.spef

  # A driver without parasitics may only be a dangling output.
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set dangling 0
  foreach driver [lrange [split $annotation \n] 1 end] {
    set driver [string trim $driver]
    if {$driver eq "" || [string match Found* $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" &&
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "views: $driver drives a net without parasitics"
    }
    incr dangling
  }
  puts "views: $view_corner parasitics on every loaded net, $dangling dangling outputs"

  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # timing model
  set lib_file $views_dir/${design_top}_$view_corner.lib
  write_timing_model -library_name ${design_top}_$view_corner $lib_file

  # The mode holds test_mode and scan_en by case analysis, so they get no arcs.
  set timed {}
  set pin_name ""
  set lib [open $lib_file]
  while {[gets $lib line] >= 0} {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin_name
    if {[regexp {related_pin\s*:\s*"clk"} $line]} {
      dict set timed $pin_name 1
    }
  }
  close $lib
  set untimed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni {clk test_mode scan_en} && ![dict exists $timed $name]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    error "views: [llength $untimed] ports of the $view_corner model without arcs to clk: [lrange $untimed 0 9]"
  }
  puts "views: $view_corner model with [dict size $timed] ports timed to clk"
} else {
  error "views: unknown step $view_step"
}
