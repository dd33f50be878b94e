# Release 1.4: eco14/eco14.list laid onto the 1.3 final database by rewiring
# spare cells. No cell is added, removed, moved or resized.

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

set start_db [setting_from_env ECO14_START $build_dir/g1ghz_lp/final/$design_top.odb]
set eco_list [setting_from_env ECO14_LIST $project_dir/eco14/eco14.list]
set out_dir [setting_from_env ECO14_OUT $build_dir/eco14/final]
file mkdir $out_dir

# The session is set up as the routing stage's: without timing and the layer
# adjustment, the router left 15 of the 17 rewired nets open at one pin each.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ECO list
set edits {}
set channel [open $eco_list]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 4} {
    error "eco list: not four fields: $line"
  }
  lappend edits $line
}
close $channel

proc footprint_of {inst} {
  set box [$inst getBBox]
  return [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]]
}

proc micron {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Every pin must be on its 1.3 net before it moves.
set touched [dict create]
set cells [dict create]
foreach edit $edits {
  lassign $edit inst_name pin_name before after
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco list: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco list: $inst_name has no pin $pin_name"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $before} {
    error "eco list: $inst_name/$pin_name is on $now, not $before"
  }
  dict set cells $inst_name [footprint_of $inst]
  foreach name [list $before $after] {
    if {$name ne "-"} {
      dict set touched $name 1
    }
  }
}

# global routes of the whole layout, for the incremental route of the touched nets
global_route -start_incremental

# rewiring
set held {}
foreach edit $edits {
  lassign $edit inst_name pin_name before after
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $after]
  if {$net eq "NULL"} {
    if {![string match eco14_* $after]} {
      error "eco list: no net $after"
    }
    set net [odb::dbNet_create $block $after]
    puts "eco: new net $after"
  }
  # The spares and their tie nets are kept from repair; they are let go for the edit.
  foreach object [list $inst $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$before ne "-"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "eco: $inst_name/$pin_name from $before to $after"
}
foreach object $held {
  $object setDoNotTouch 1
}

# Nothing may have moved or changed its master.
dict for {inst_name footprint} $cells {
  if {[footprint_of [$block findInst $inst_name]] ne $footprint} {
    error "eco: $inst_name moved or changed"
  }
}

# Each touched net loses its wires and is routed again.
set unwired 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: [dict size $touched] nets touched, $unwired had wires"
global_route -end_incremental

detailed_route -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -verbose 1
check_antennas -report_file $out_dir/antenna.rpt

# spare cells used, with their distance to the pins they now drive or read
dict for {inst_name footprint} $cells {
  if {![string match spare_* $inst_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set farthest 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set other_box [[$other getInst] getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      set farthest [expr {max($farthest, $distance)}]
    }
    puts "spare: $inst_name at ([micron $x], [micron $y]) [[$iterm getMTerm] getName] [$net getName], farthest pin [micron $farthest] um"
  }
}

# wire length of the touched nets
set total 0
dict for {name value} $touched {
  set net [$block findNet $name]
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  incr total $length
  puts "wire: $name [micron $length] um"
}
puts "wire: touched nets [micron $total] um"

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/$design_top.v
