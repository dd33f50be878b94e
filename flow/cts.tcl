# Clock stage: tree, timing against the built tree, hold repair at the fast corner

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
read_sdc $sdc_file
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable
set_placement_padding -global -left 0 -right 0
detailed_placement

# Port delays follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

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
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3 > $build_dir/cts/timing.rpt
report_checks -path_delay min -digits 3 >> $build_dir/cts/timing.rpt
