# Functional mode of tahoua_rpe at the 1 GHz grade (release 1.2), in ps and fF
# The same constraints as the 800 MHz block's, with the grade's clock and port
# budgets: the same share of each cycle outside the block.

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Control clock
# clk_ctrl is created on the output of the one kit cell inside the clock mux
# wrapper, found by name so that the tree has a single root for it. Two cells
# matching, or none, means the wrapper changed and the SDC must follow.
set clock_mux_cell [get_cells -quiet *u_clock_mux*u_mux]
if {[llength $clock_mux_cell] != 1} {
  error "func.sdc: expected one clock mux cell, found [llength $clock_mux_cell]"
}
set clock_mux_out [get_pins -of_objects $clock_mux_cell -filter "direction == output"]
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 $clock_mux_out

# The mux passes the divider only with test_mode low, which is the functional setting.
set_case_analysis 0 [get_ports test_mode]

# Scan is off in this mode. Shift and capture are timed in shift.sdc.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ctrl_outside [at_mean_arrival clk_ctrl]

# Clock unit phase input
# ctrl_clk_sync comes from a clk flop of the chip's clock unit beside the clk pin.
# It gets the west edge descriptor budget of 400 ps.
set_input_delay {*}$core_outside -max 400 [get_ports ctrl_clk_sync]
set_input_delay {*}$core_outside -min 0 [get_ports ctrl_clk_sync]

# Descriptor intake, west
set_input_delay {*}$core_outside -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Fetch requests, west
set_input_delay {*}$core_outside -max 448 [get_ports fetch_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fetch_ready]
set_output_delay {*}$core_outside -max 448 [get_ports {fetch_valid fetch_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {fetch_valid fetch_data[*]}]

# Packet in, north
set pkt_in_inputs [get_ports {pkt_in_tdata[*] pkt_in_tkeep[*] pkt_in_tlast pkt_in_tuser[*] pkt_in_tvalid}]
set_input_delay {*}$core_outside -max 500 $pkt_in_inputs
set_input_delay {*}$core_outside -min 0 $pkt_in_inputs
set_output_delay {*}$core_outside -max 500 [get_ports pkt_in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pkt_in_tready]

# Packet out, south
set pkt_out_outputs [get_ports {pkt_out_tdata[*] pkt_out_tkeep[*] pkt_out_tlast pkt_out_tdest[*] pkt_out_tvalid}]
set_input_delay {*}$core_outside -max 544 [get_ports pkt_out_tready]
set_input_delay {*}$core_outside -min 0 [get_ports pkt_out_tready]
set_output_delay {*}$core_outside -max 544 $pkt_out_outputs
set_output_delay {*}$core_outside -min 0 $pkt_out_outputs

# Registers, east, on clk_ctrl
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
                           cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid
                            cfg_rdata[*] cfg_rresp[*]}]
set_input_delay {*}$ctrl_outside -max 1000 $cfg_inputs
set_input_delay {*}$ctrl_outside -min 0 $cfg_inputs
set_output_delay {*}$ctrl_outside -max 1000 $cfg_outputs
set_output_delay {*}$ctrl_outside -min 0 $cfg_outputs

# Scan ports, south
# They carry no functional data, and get half a core cycle outside so that the
# chain ends stay near their pins.
set_input_delay {*}$core_outside -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and ctrl_rst_n are asynchronous and each enters a two-flop synchronizer
# on clk. One core cycle bounds the wire to the first stage, and hold is dropped
# because the synchronizer resolves a late or early edge either way.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
