# Scan shift mode of tahoua_rpe, in ps and fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# With test_mode high the clock mux passes clk to the control registers, so every
# flop shifts on one clock and clk_ctrl is not created in this mode.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free, so that the shift paths and the capture paths into the
# same flops are both timed, hold included.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty and derates
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macro Liberty is typical only, so its delays get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester drives and samples every port half a shift cycle outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set shift_inputs [get_ports {scan_en scan_in[*] ctrl_clk_sync
                             desc_valid desc_data[*] fetch_ready
                             pkt_in_tdata[*] pkt_in_tkeep[*] pkt_in_tlast pkt_in_tuser[*] pkt_in_tvalid
                             pkt_out_tready
                             cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
                             cfg_arvalid cfg_araddr[*] cfg_rready}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Asynchronous resets
# rst_n and ctrl_rst_n are asynchronous and each enters a two-flop synchronizer
# on clk. One core cycle bounds the wire to the first stage, and hold is dropped
# because the synchronizer resolves a late or early edge either way.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
