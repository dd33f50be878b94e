// Four-state reset check: no control output is unknown once the resets have acted

`timescale 1ns/1ps

module tahoua_rpe_xprop_tb;

  // clocks and resets
  logic         clk = 1'b0;
  logic         ctrl_clk_sync = 1'b1;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;

  // test
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // descriptors and fetch requests
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [95:0]  desc_data = '0;
  logic         fetch_valid;
  logic         fetch_ready = 1'b1;
  logic [63:0]  fetch_data;

  // packets
  logic [511:0] pkt_in_tdata = '0;
  logic [63:0]  pkt_in_tkeep = '0;
  logic         pkt_in_tlast = 1'b0;
  logic [11:0]  pkt_in_tuser = '0;
  logic         pkt_in_tvalid = 1'b0;
  logic         pkt_in_tready;
  logic [511:0] pkt_out_tdata;
  logic [63:0]  pkt_out_tkeep;
  logic         pkt_out_tlast;
  logic [1:0]   pkt_out_tdest;
  logic         pkt_out_tvalid;
  logic         pkt_out_tready = 1'b1;

  // registers
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  tahoua_rpe dut (.*);

  // 800 MHz core clock
  always #0.625 clk = ~clk;

  // The clock unit pulses the phase input for one clk cycle in every two.
  always @(negedge clk) begin
    ctrl_clk_sync <= ~ctrl_clk_sync;
  end

  // control outputs
  localparam int CONTROL_COUNT = 10;

  logic [CONTROL_COUNT-1:0] control;
  string control_names [CONTROL_COUNT];

  assign control = {cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready,
                    pkt_out_tlast, pkt_out_tvalid, pkt_in_tready, fetch_valid, desc_ready};

  initial begin
    control_names = '{"desc_ready", "fetch_valid", "pkt_in_tready", "pkt_out_tvalid", "pkt_out_tlast",
                      "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid"};
  end

  // sampling, in the middle of every cycle, which is numbered by the rising edges before it
  int  cycle = 0;
  bit  judging = 1'b0;
  int  sample_count = 0;
  int  unknown_count = 0;
  int  known_from [CONTROL_COUNT];

  initial begin
    foreach (known_from[index]) begin
      known_from[index] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if ($isunknown(control[index])) begin
        known_from[index] = -1;
        if (judging) begin
          unknown_count++;
          if (unknown_count <= 10) begin
            $display("cycle %0d: %s is %b", cycle, control_names[index], control[index]);
          end
        end
      end else if (known_from[index] < 0) begin
        known_from[index] = cycle;
      end
    end
    if (judging) begin
      sample_count++;
    end
  end

  // resets at their minimum length, then idle traffic
  int reset_cycles = 4;
  int run_cycles = 400;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("cycles=%d", run_cycles));
    if (reset_cycles == 0) begin
      rst_n = 1'b1;
      ctrl_rst_n = 1'b1;
    end

    // Judging starts right after the last edge that samples the resets low.
    repeat (reset_cycles) @(posedge clk);
    judging = 1'b1;
    @(negedge clk);
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;

    repeat (run_cycles - 1) @(negedge clk);
    #0.1;

    $display("resets low for %0d cycles, %0d cycles judged after them", reset_cycles, sample_count);
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (known_from[index] < 0) begin
        $display("%s unknown at the end", control_names[index]);
      end else begin
        $display("%s known from cycle %0d", control_names[index], known_from[index]);
      end
    end

    if (run_cycles < 1 || sample_count != run_cycles) begin
      $error("XPROP FAIL: %0d samples taken, %0d asked for", sample_count, run_cycles);
    end else if (unknown_count > 0) begin
      $error("XPROP FAIL: %0d samples of a control output were X or Z after reset", unknown_count);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
