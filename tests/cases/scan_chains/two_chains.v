// Two short chains of library scan flops, one with a hold buffer, as a fixture of the scan shift check

module tahoua_rpe (clk, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire chain_0_0;
  wire chain_0_1;
  wire chain_0_2;
  wire chain_1_0;
  wire chain_1_1;
  wire chain_1_1_held;
  wire chain_1_2;
  wire chain_1_3;

  SDFHx1_ASAP7_75t_L chain_0_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0_0));
  SDFHx1_ASAP7_75t_L chain_0_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_0_0), .QN(chain_0_1));
  SDFHx1_ASAP7_75t_R chain_0_flop_2 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(chain_0_1), .QN(chain_0_2));

  SDFHx1_ASAP7_75t_L chain_1_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1_0));
  SDFHx1_ASAP7_75t_SL chain_1_flop_1 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(chain_1_0), .QN(chain_1_1));
  BUFx2_ASAP7_75t_R chain_1_hold (.A(chain_1_1), .Y(chain_1_1_held));
  SDFHx1_ASAP7_75t_L chain_1_flop_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_1_1_held), .QN(chain_1_2));
  SDFHx1_ASAP7_75t_L chain_1_flop_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain_1_2), .QN(chain_1_3));

  assign scan_out[0] = chain_0_2;
  assign scan_out[1] = chain_1_3;
  assign scan_out[15:2] = 14'd0;
endmodule
