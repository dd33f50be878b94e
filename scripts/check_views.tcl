# Read-back of the hand-off views, one check a session (VIEW_CHECK)

source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]

set check [setting_from_env VIEW_CHECK abstract]
set views_dir [file normalize [setting_from_env VIEWS_DIR $build_dir/views]]
set work_dir [file normalize [setting_from_env VIEW_CHECK_DIR $views_dir/check]]
set die_size [setting_from_env VIEW_DIE ""]
set slack_tolerance_ps 1.0
set view_prefix $views_dir/$design_top

set failed 0
proc verdict {view problems detail} {
  if {[llength $problems] == 0} {
    puts "views check: [file tail $view] ok, $detail"
    return
  }
  puts "views check: [file tail $view] FAIL, [lindex $problems 0]"
  foreach problem [lrange $problems 1 end] {
    puts "  $problem"
  }
  incr ::failed
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Runs body in the caller and returns the warnings and errors it printed, with
# a Tcl error as one more line.
proc messages_of {body} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $body} result]
  set text [utl::teeStringEnd]
  set messages [lsearch -all -inline -regexp [split $text "\n"] {(?i)^\s*\[?(warning|error)}]
  if {$status} {
    lappend messages "error: $result"
  }
  return $messages
}

# Names of the signal pins, in the table written beside the abstract
proc table_pins {} {
  set rows {}
  set lines [split [string trim [read_text $::view_prefix.pins.txt]] "\n"]
  if {![regexp {^pin\s+side\s+layer\s+x\s+y$} [lindex $lines 0]]} {
    error "unread heading in the pin table: [lindex $lines 0]"
  }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+)\s+(west|north|east|south)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> name side layer x y]} {
      error "unread line in the pin table: $line"
    }
    lappend rows [list $name $side $layer $x $y]
  }
  return $rows
}

proc compare_names {what expected found} {
  set problems {}
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    lappend problems "[llength $missing] pins of the table missing from the $what: [lrange $missing 0 4]"
  }
  if {[llength $extra] > 0} {
    lappend problems "[llength $extra] pins of the $what not in the table: [lrange $extra 0 4]"
  }
  return $problems
}

# A pin position that lies on no shape of its pin and layer in the abstract
proc misplaced {shapes name layer x y} {
  if {![dict exists $shapes $name]} {
    return "$name has no pin in the abstract"
  }
  foreach shape [dict get $shapes $name] {
    lassign $shape shape_layer x_min y_min x_max y_max
    if {$shape_layer eq $layer && $x >= $x_min - 0.0005 && $x <= $x_max + 0.0005 &&
        $y >= $y_min - 0.0005 && $y <= $y_max + 0.0005} {
      return ""
    }
  }
  return "$name on $layer at ($x, $y) lies on no shape of its pin"
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
}

proc read_corner_libs {corner} {
  foreach lib $::slow_libs {
    read_liberty [string map [list _SS_ _${corner}_] $lib]
  }
}

proc read_netlist {} {
  read_verilog $::view_prefix.v
  link_design $::design_top
}

proc is_finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Endpoints that check_setup calls unconstrained and that have no setup check
# either. A reset synchronizer input keeps its set_max_delay with hold cut, and
# is listed although it is timed.
proc unconstrained_endpoints {report} {
  set open {}
  set listing 0
  foreach line [split $report "\n"] {
    if {[regexp {(?i)unconstrained endpoint} $line]} {
      set listing 1
      continue
    }
    if {!$listing} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      set listing 0
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "unread endpoint in check_setup: $line"
    }
    if {![is_finite [get_property $object slack_max]]} {
      lappend open $name
    }
  }
  return $open
}

# Reads an SDC into the linked design with the slow parasitics and returns its
# problems, check_setup report and worst slacks.
proc time_with_sdc {sdc_file} {
  set problems {}
  read_spef $::view_prefix\_SS.spef
  foreach message [messages_of {read_sdc $sdc_file}] {
    lappend problems "read_sdc: $message"
  }
  sta::with_output_to_variable report {check_setup -verbose}
  set open [unconstrained_endpoints $report]
  if {[llength $open] > 0} {
    lappend problems "[llength $open] unconstrained endpoints: [lrange $open 0 4]"
  }
  return [list $problems $report [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc standalone_problems {sdc_file} {
  set problems {}
  foreach line [split [read_text $sdc_file] "\n"] {
    if {[regexp {^\s*source\s} $line]} {
      lappend problems "sources a file: $line"
    }
  }
  return $problems
}

proc format_slack {value} {
  return [expr {[is_finite $value] ? [format %.3f $value] : $value}]
}

foreach file [list $views_dir/$design_top.pins.txt $tech_lef $macro_lef] {
  if {![file exists $file]} {
    puts "views check: FAIL, no file $file"
    exit 1
  }
}
set table [table_pins]
set table_names [lsort -unique [lmap row $table {lindex $row 0}]]

if {$check eq "abstract"} {
  # abstract, with the kit's technology and the SRAM beside it
  if {[llength $die_size] != 2} {
    puts "views check: FAIL, no die size given (VIEW_DIE '$die_size')"
    exit 1
  }
  lassign $die_size die_width die_height
  read_lef $tech_lef
  read_lef $macro_lef
  set problems [messages_of {read_lef $view_prefix.lef}]
  set db [ord::get_db]
  set master [$db findMaster $design_top]
  if {$master eq "NULL" || $master eq ""} {
    verdict $view_prefix.lef [list "no macro $design_top"] ""
    exit 1
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    lappend problems "size $width x $height um for a die of $die_width x $die_height um"
  }
  if {[$master getType] ne "BLOCK"} {
    lappend problems "class [$master getType], not BLOCK"
  }
  set signal_names {}
  set supplies {}
  set shapes [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getSigType]
      continue
    }
    lappend signal_names [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  lappend problems {*}[compare_names abstract $table_names $signal_names]
  if {"POWER" ni $supplies || "GROUND" ni $supplies} {
    lappend problems "supply pins [lsort -unique $supplies], not both POWER and GROUND"
  }
  set obstructions [llength [$master getObstructions]]
  if {$obstructions == 0} {
    lappend problems "no obstructions"
  }
  verdict $view_prefix.lef $problems \
    "$width x $height um, [llength $signal_names] signal and [llength $supplies] supply pins, $obstructions obstructions"

  # pin positions, each inside a shape of its pin on its layer
  set problems {}
  foreach row $table {
    lassign $row name side layer x y
    set problem [misplaced $shapes $name $layer $x $y]
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
  verdict $view_prefix.pins.txt $problems "[llength $table] pins on their shapes"

  set problems {}
  set placed {}
  foreach line [split [read_text $view_prefix.pins.tcl] "\n"] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{([-0-9.]+) ([-0-9.]+)\}$} $line -> name layer x y]} {
      lappend problems "unread line: $line"
      continue
    }
    lappend placed $name
    set problem [misplaced $shapes $name $layer $x $y]
    if {$problem ne ""} {
      lappend problems $problem
    }
  }
  lappend problems {*}[compare_names "pin script" $table_names [lsort -unique $placed]]
  if {[llength $placed] != [llength [lsort -unique $placed]]} {
    lappend problems "[expr {[llength $placed] - [llength [lsort -unique $placed]]}] pins placed twice"
  }
  verdict $view_prefix.pins.tcl $problems "[llength $placed] pins on their shapes"

} elseif {$check eq "netlist"} {
  read_kit_lefs
  read_corner_libs SS
  set problems [messages_of {read_netlist}]
  if {[llength $problems] == 0} {
    set port_names [lmap port [get_ports *] {get_full_name $port}]
    lappend problems {*}[compare_names netlist $table_names $port_names]
    set instances [llength [get_cells *]]
    set macros [llength [get_cells -quiet -filter "ref_name == $macro_master" *]]
    if {$macros == 0} {
      lappend problems "no $macro_master instance"
    }
    set detail "$instances instances, $macros $macro_master, [llength $port_names] ports"
  } else {
    set detail ""
  }
  verdict $view_prefix.v $problems $detail

} elseif {[regexp {^(SS|TT|FF)_lib$} $check -> corner]} {
  # The timing model with its abstract, then linked in a design that holds
  # one instance of it.
  set lib_file ${view_prefix}_$corner.lib
  read_lef $tech_lef
  read_lef $view_prefix.lef
  set problems [messages_of {read_liberty $lib_file}]
  set cells [get_lib_cells -quiet */$design_top]
  if {[llength $cells] != 1} {
    verdict $lib_file [list "[llength $cells] cells named $design_top"] ""
    exit 1
  }
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL" || $master eq ""} {
    verdict $lib_file [list "no macro $design_top in [file tail $view_prefix.lef]"] ""
    exit 1
  }
  set lib_pins [get_lib_pins -of_objects $cells]
  set pin_names [lmap pin $lib_pins {get_name $pin}]
  lappend problems {*}[compare_names "$corner model" $table_names $pin_names]
  foreach pin $lib_pins {
    set mterm [$master findMTerm [get_name $pin]]
    if {$mterm ne "NULL" && $mterm ne "" &&
        [string tolower [$mterm getIoType]] ne [get_property $pin direction]} {
      lappend problems "[get_name $pin] is [get_property $pin direction] in the model and [$mterm getIoType] in the abstract"
    }
  }

  # host design, one port for each bus or bit of the model
  set buses [dict create]
  set directions [dict create]
  foreach pin $lib_pins {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus index]} {
      dict lappend buses $bus [list $index $direction]
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    if {[llength $bits] == 0} {
      lappend declarations "  [dict get $directions $bus] $bus;"
    } else {
      set indices [lsort -integer [lmap bit $bits {lindex $bit 0}]]
      lappend declarations "  [lindex $bits 0 1] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    }
    lappend connections ".$bus\($bus\)"
  }
  file mkdir $work_dir
  set host_file $work_dir/host_$corner.v
  set host [open $host_file w]
  puts $host "module ${design_top}_host ([join [dict keys $buses] {, }]);"
  puts $host [join $declarations "\n"]
  puts $host "  $design_top u_block ([join $connections {, }]);"
  puts $host "endmodule"
  close $host
  lappend problems {*}[messages_of {
    read_verilog $host_file
    link_design ${design_top}_host
  }]

  # Any period serves, since only whether a pin is timed counts.
  create_clock -name clk -period 1000 [get_ports clk]
  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set_input_delay 0 -clock clk $data_inputs
  set_output_delay 0 -clock clk [all_outputs]
  set block_inputs [get_pins -of_objects [get_cells u_block] -filter "direction == input"]
  set timed_inputs 0
  foreach pin $block_inputs {
    if {[is_finite [get_property $pin slack_max]]} {
      incr timed_inputs
    }
  }
  set timed_outputs 0
  foreach port [all_outputs] {
    if {[is_finite [get_property $port slack_max]]} {
      incr timed_outputs
    }
  }
  if {$timed_inputs == 0 || $timed_outputs == 0} {
    lappend problems "$timed_inputs inputs and $timed_outputs outputs timed in a host design"
  }
  verdict $lib_file $problems "cell $design_top with [llength $lib_pins] pins,\
    $timed_inputs of [llength $block_inputs] inputs and $timed_outputs of [llength [all_outputs]] outputs timed to clk"

} elseif {[regexp {^(SS|TT|FF)_spef$} $check -> corner]} {
  # parasitics on the netlist, every driver annotated but dangling outputs
  set spef_file ${view_prefix}_$corner.spef
  read_kit_lefs
  read_corner_libs $corner
  read_netlist
  set problems [messages_of {read_spef $spef_file}]
  set channel [open $spef_file]
  set design_name ""
  while {[gets $channel line] >= 0 && ![regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design_name]} {}
  close $channel
  if {$design_name ne $design_top} {
    lappend problems "design '$design_name' in the header"
  }
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  set dangling 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^Found [0-9]+ } $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      lappend problems "unread annotation line: $line"
      continue
    }
    set pin [get_pins -quiet $driver]
    if {$pin eq ""} {
      set pin [get_ports -quiet $driver]
    }
    if {$pin eq ""} {
      lappend problems "unknown driver $driver"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" &&
        [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
      if {$unannotated <= 5} {
        lappend problems "$driver drives a net without parasitics"
      }
    } else {
      incr dangling
    }
  }
  if {$unannotated > 5} {
    lappend problems "[expr {$unannotated - 5}] more drivers of nets without parasitics"
  }
  verdict $spef_file $problems "[llength [get_nets *]] nets, $dangling dangling outputs without parasitics"

} elseif {$check in {func shift}} {
  # Each SDC view is timed on the netlist with the slow parasitics, then the
  # mode's own constraints after a new link, which deletes the constraints.
  set sdc_view $view_prefix.$check.sdc
  set mode_sdc [dict get [list func $sdc_file shift $shift_sdc_file] $check]
  read_kit_lefs
  read_corner_libs SS
  read_netlist
  lassign [time_with_sdc $sdc_view] problems view_report view_setup view_hold
  lappend problems {*}[standalone_problems $sdc_view]

  # The model SDC is the functional view without its driving cells.
  if {$check eq "func"} {
    set model_sdc $view_prefix.func.model.sdc
    link_design $design_top
    lassign [time_with_sdc $model_sdc] model_problems
    lappend model_problems {*}[standalone_problems $model_sdc]
    set expected [lsearch -all -inline -not -regexp [split [read_text $sdc_view] "\n"] {^set_driving_cell }]
    if {[split [read_text $model_sdc] "\n"] ne $expected} {
      lappend model_problems "differs from [file tail $sdc_view] in more than its driving cells"
    }
  }

  link_design $design_top
  set ::clock_tree_built 1
  lassign [time_with_sdc $mode_sdc] mode_problems mode_report mode_setup mode_hold
  if {[llength $mode_problems] > 0} {
    puts "views check: FAIL, [file tail $mode_sdc] itself: [join $mode_problems {, }]"
    exit 1
  }
  foreach side {setup hold} {
    set view_slack [set view_$side]
    set mode_slack [set mode_$side]
    if {[is_finite $view_slack] != [is_finite $mode_slack] ||
        ([is_finite $view_slack] && abs($view_slack - $mode_slack) > $slack_tolerance_ps)} {
      lappend problems "worst $side slack [format_slack $view_slack] ps against\
        [format_slack $mode_slack] ps with [file tail $mode_sdc]"
    }
  }
  if {$view_report ne $mode_report} {
    lappend problems "check_setup differs from that with [file tail $mode_sdc]"
  }
  verdict $sdc_view $problems "worst setup [format_slack $view_setup] ps and hold [format_slack $view_hold] ps,\
    with [file tail $mode_sdc] [format_slack $mode_setup] ps and [format_slack $mode_hold] ps"
  if {$check eq "func"} {
    verdict $model_sdc $model_problems "as [file tail $sdc_view] without driving cells"
  }

} else {
  puts "views check: FAIL, unknown check '$check'"
  exit 1
}

if {$failed > 0} {
  exit 1
}
