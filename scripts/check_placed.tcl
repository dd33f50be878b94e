# Placed design against its constraints, placement rules, supplies and spare cells, in one mode
# (CHECK_MODE func or shift, CHECK_DB the placed database, CHECK_SDC to try another SDC)

source [file join [file dirname [info script]] .. flow config.tcl]
set mode [setting_from_env CHECK_MODE func]
set db_file [setting_from_env CHECK_DB $build_dir/place/$design_top.odb]

set passed 0
set failed 0
proc verdict {name ok {detail ""}} {
  if {$ok} {
    puts "pass $name"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A name in the SDC that matches nothing stops the run here.
read_sdc [setting_from_env CHECK_SDC $project_dir/constraints/$mode.sdc]
source $rc_script
estimate_parasitics -placement

# Every endpoint and every port that carries data must have a required time. An
# endpoint under a maximum delay alone, such as a reset synchronizer input, counts.
proc unbounded {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "INF" || $slack > 1e20}]
}

set problems {}
set unloaded {}
set endpoint_count 0
foreach vertex [sta::endpoints] {
  set pin [$vertex pin]
  incr endpoint_count
  if {![unbounded $pin]} {
    continue
  }
  set name [get_full_name $pin]
  # A cell output that drives nothing is an endpoint to the timer but no check.
  if {[get_property $pin direction] eq "output" && [string first / $name] >= 0} {
    lappend unloaded $name
    continue
  }
  # The clock mux selects between the divider and clk by a static test_mode,
  # so its inputs need no gating check.
  if {[string match *u_clock_mux*u_mux/* $name]} {
    continue
  }
  lappend problems "endpoint $name"
}

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set port_count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin_error port $port]] in {0 1}} {
    continue
  }
  incr port_count
  if {[unbounded $port]} {
    lappend problems "port $name"
  }
}
if {[llength $unloaded] > 0} {
  puts "note: [llength $unloaded] cell outputs drive nothing, such as [join [lrange $unloaded 0 4] {, }]"
}
verdict "constraints $mode ($endpoint_count endpoints, $port_count ports)" [expr {[llength $problems] == 0}] \
  "[llength $problems] without a required time, such as [join [lrange $problems 0 9] {, }]"

if {$mode eq "func"} {
  # placement
  set placement_ok [expr {![catch {check_placement -verbose} message]}]
  verdict placement $placement_ok $message

  # macros: placed and fixed, inside the core, clear of each other
  set core [$block getCoreArea]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    lappend problems "no macro in the design"
  }
  verdict "macros ([llength $macros])" [expr {[llength $problems] == 0}] [join $problems "; "]

  # supplies: every supply pin on a supply net
  set problems {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      set net [[$inst getITerm $mterm] getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        lappend problems "[$inst getName]/[$mterm getName]"
      }
    }
  }
  verdict "supply pins ($supply_pins)" [expr {$supply_pins > 0 && [llength $problems] == 0}] \
    "[llength $problems] unconnected, such as [lrange $problems 0 9]"

  # spare cells: every cluster's mix, inputs on tie cells, outputs open
  if {[llength $spare_regions] == 0} {
    puts "note: no spare cells in the settings"
  } else {
    # Spares that an ECO list (SPARES_USED) wires are held to its nets instead.
    set used [dict create]
    set eco_list [setting_from_env SPARES_USED ""]
    if {$eco_list ne ""} {
      set channel [open $eco_list]
      foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} {
          continue
        }
        if {[llength $line] != 4} {
          error "$eco_list: not four fields: $line"
        }
        lassign $line inst_name pin_name before after
        if {[string match spare_* $inst_name]} {
          dict set used $inst_name $pin_name $after
        }
      }
      close $channel
      if {[dict size $used] == 0} {
        error "$eco_list names no spare cell"
      }
    }

    set found [dict create]
    set taken [dict create]
    set problems {}
    foreach inst [$block getInsts] {
      if {![regexp {^spare_(.+)_[0-9]+_[A-Za-z0-9]+_[0-9]+$} [$inst getName] -> region]} {
        continue
      }
      set master [[$inst getMaster] getName]
      dict incr found [list $region $master]
      set tie [string match TIE* $master]
      set wired [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : {}}]
      if {[dict size $wired] > 0} {
        dict incr taken [list $region $master]
      }
      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[dict exists $wired [[$iterm getMTerm] getName]]} {
          set want [dict get $wired [[$iterm getMTerm] getName]]
          set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
          if {$now ne $want} {
            lappend problems "$pin is on $now, not on $want as the ECO list says"
          }
        } elseif {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            lappend problems "$pin is not tied"
          }
        } elseif {$net ne "NULL"} {
          set others [llength [$net getBTerms]]
          foreach load [$net getITerms] {
            if {$load ne $iterm && !($tie && [string match spare_* [[$load getInst] getName]])} {
              incr others
            }
          }
          if {$others > 0} {
            lappend problems "$pin is connected to $others other pins"
          }
        }
      }
    }

    set short {}
    set spare_total 0
    set tie_total 0
    set cluster_total 0
    foreach {region hierarchy clusters} $spare_regions {
      set line {}
      set left {}
      set spent {}
      foreach {master count} [concat $spare_cluster_cells [list $spare_tie_cell 2]] {
        set have [expr {[dict exists $found [list $region $master]] ? [dict get $found [list $region $master]] : 0}]
        set need [expr {$count * $clusters}]
        if {$have < $need} {
          lappend short "$region $master $have of $need"
        }
        if {$master eq $spare_tie_cell} {
          incr tie_total $have
        } else {
          incr spare_total $have
        }
        lappend line "$have [regsub {_ASAP7_75t_[A-Z]+$} $master {}]"
        set gone [expr {[dict exists $taken [list $region $master]] ? [dict get $taken [list $region $master]] : 0}]
        lappend left "[expr {$have - $gone}] [regsub {_ASAP7_75t_[A-Z]+$} $master {}]"
        if {$gone > 0} {
          lappend spent "$gone [regsub {_ASAP7_75t_[A-Z]+$} $master {}]"
        }
      }
      incr cluster_total $clusters
      puts "note: spares $region, $clusters clusters: [join $line {, }]"
      if {[dict size $used] > 0} {
        puts "note: spares $region used by the ECO list: [expr {[llength $spent] ? [join $spent {, }] : {none}}]"
        puts "note: spares $region left: [join $left {, }]"
      }
    }
    dict for {name pins} $used {
      if {[$block findInst $name] eq "NULL"} {
        lappend problems "$name of the ECO list is not in the layout"
      }
    }
    verdict "spares ($spare_total cells and $tie_total tie cells for $cluster_total clusters)" \
      [expr {[llength $short] == 0 && [llength $problems] == 0}] \
      [join [concat [lmap item $short {format "short of %s" $item}] [lrange $problems 0 9]] "; "]
  }
}

puts "check_placed $mode: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
