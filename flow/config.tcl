# Tahoua-RPE layout settings, by stage

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Shift mode as a second timing mode with its own two corners. The stage must
# have read the functional constraints under set_mode func first.
proc add_shift_mode {} {
  read_sdc -mode shift $::shift_sdc_file
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
}

# design and inputs
set design_top tahoua_rpe
set build_dir [setting_from_env BUILD_DIR $project_dir/build]
set netlist_file [setting_from_env NETLIST $build_dir/synth/tahoua_rpe.v]
set sdc_file [setting_from_env SDC_FILE $project_dir/constraints/func.sdc]
set thread_count [setting_from_env THREADS 8]

# kit
set flow_home [setting_from_env FLOW_HOME /opt/orfs/flow]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

set slow_libs {}
foreach vt {L R SL} {
  set tag [expr {$vt eq "SL" ? "SLVT" : "${vt}VT"}]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $lib_dir/asap7sc7p5t_[format $group $tag]
  }
}
lappend slow_libs $macro_lib
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# floorplan
set site_name asap7sc7p5t
set target_utilization 0.53
set aspect_ratio 1.25
set core_margin 2.16
set hold_buffer_count 4400
set hold_buffer_cell BUFx2_ASAP7_75t_R
# Fixed from the first synthesis with scan twins; empty values take the derived outline.
set core_width 221.832
set core_height 177.66

# macros
set macro_halo 0.5
set channel_width 8.0
set calendar_hierarchy u_calendar
set context_hierarchy u_rewriter
set context_group_bottom 40.0
set channel_net_limit 6

# pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_length 0.2
set port_band_depth 6.0
set port_slot_pins 18
set port_slot_margin 1.0
set pin_order_file $build_dir/floorplan/tahoua_rpe.pins.tcl

# power grid
# The chip's bumps sit at 48.6 um pitch, VDD at 4.0 um and VSS at 6.6 um past a
# multiple of 5.4 um from the core's corner, so the M9 straps (5.4 um) and the M8
# straps (16.2 um) are centred on them. M6 runs the same way as M8 and climbs to
# M9 in stacks through M8, so its pairs sit in the 8.8 um gaps between M8 pairs.
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.2}
set mesh_m8 {-width 1.6 -spacing 1.0 -pitch 16.2 -offset 3.2}
set mesh_m9 {-width 1.6 -spacing 1.0 -pitch 5.4 -offset 3.2}
set cut_pitch_upper 0.114
set cut_pitch_stack {0.34 0.08}
set stack_columns 2
set power_layers {M8 M9}

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# Channel rows are about 7 um long; a shorter limit keeps them and their end caps.
set row_min_width 2.0

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set route_layer_adjustment 0.25
# share of the paths with slack that the last setup repair downsizes for power
set power_recovery_percent 0
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# placement
set place_density 0.62
set setup_margin 0.0
set occupancy_loop_hierarchy u_calendar.u_loop
# DFFHQx4 has no scan twin, so repair must not bring it back.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*DC*}

# spare cells
# Off unless a release lists its regions, each as a name, a unit's hierarchy and
# a number of clusters. The kit has no two-input mux, so AO22 with one of the
# spare inverters on its select stands in for one.
set spare_regions {}
set spare_cluster_cells {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2
  AOI22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 2}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_bin 10.0

# clock tree
# The platform prices clock wires at 51 ohm/um; the trunks will run on M5 (19 ohm/um).
set clock_wire_layer M5
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 40
set sram_clock_buffer BUFx4_ASAP7_75t_L
# The macro's clock pin is a heavy load, and behind the wrapper's ICGx2 it was
# clocked 30 ps after the latest register, so its gate is sized up.
set sram_clock_gate ICGx5_ASAP7_75t_L
set sram_clock_lead 30
# The test clock stops at most about one short delay cell ahead of the core.
set test_clock_lead 30
# A long delay cell takes about 80 ps at the slow corner, so it is used only on a larger gap.
array set test_clock_delay_cells {long HB4xp67_ASAP7_75t_R short BUFx2_ASAP7_75t_R step 100}
set divider_flop {u_clock_reset.div_q*}
set clock_select_cell u_clock_reset.u_clock_mux.u_mux
set clock_unit_offset 1.0
set hold_margin 10
set route_hold_margin 10
# Global-route wires come out a little faster than the extracted ones, so the
# last slew repair keeps 15% of the limit in hand.
set route_slew_margin 15
set hold_delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
set shift_sdc_file $project_dir/constraints/shift.sdc
set port_buffer_cell BUFx3_ASAP7_75t_R

# scan
set scan_chain_count 16
set scan_chain_limit 1500
set scan_flop_twins {}
foreach vt {L R SL} {
  foreach drive {1 2 3} {
    lappend scan_flop_twins DFFHQNx${drive}_ASAP7_75t_$vt SDFHx${drive}_ASAP7_75t_$vt
  }
}
set asynchronous_inputs {rst_n ctrl_rst_n}
set scan_enable_port scan_en
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_R
set scan_enable_leaf_fanout 32

# A speed grade's settings over the ones above, from the file that SETTINGS_FILE
# names (the 1 GHz grade's is grade/settings.tcl); the 800 MHz block has none.
set settings_file [setting_from_env SETTINGS_FILE ""]
if {$settings_file ne ""} {
  source $settings_file
}
