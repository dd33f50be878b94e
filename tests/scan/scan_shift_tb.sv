// Scan shift through every chain of the stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORT_COUNT = 16;

  // clocks and resets
  logic         clk = 1'b0;
  logic         ctrl_clk_sync = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;

  // shift mode
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [PORT_COUNT-1:0] scan_in = '0;
  logic [PORT_COUNT-1:0] scan_out;

  // functional ports, held still
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [95:0]  desc_data = '0;
  logic         fetch_valid;
  logic         fetch_ready = 1'b0;
  logic [63:0]  fetch_data;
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
  logic         pkt_out_tready = 1'b0;
  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  tahoua_rpe dut (.*);

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // chain file, a line for each chain: "chain N flops L first NAME last NAME"
  string chain_file = "build/place/scan_chains.txt";
  int    chain_count = PORT_COUNT;
  int    chain_length [PORT_COUNT];
  bit    chain_listed [PORT_COUNT];
  int    longest = 0;

  task automatic read_chains();
    int    channel;
    int    line_number = 0;
    int    listed = 0;
    string line;
    string first;
    string last;
    int    chain;
    int    flops;

    channel = $fopen(chain_file, "r");
    if (channel == 0) begin
      $fatal(1, "SCAN FAIL: no chain file %s", chain_file);
    end
    while ($fgets(line, channel) > 0) begin
      line_number++;
      if ($sscanf(line, "chain %d flops %d first %s last %s", chain, flops, first, last) != 4) begin
        $fatal(1, "SCAN FAIL: %s line %0d is not a chain line: %s", chain_file, line_number, line);
      end
      if (chain < 0 || chain >= chain_count || chain_listed[chain]) begin
        $fatal(1, "SCAN FAIL: %s line %0d: chain %0d is out of range or listed twice", chain_file, line_number, chain);
      end
      if (flops < 1) begin
        $fatal(1, "SCAN FAIL: %s line %0d: chain %0d has %0d flops", chain_file, line_number, chain, flops);
      end
      chain_listed[chain] = 1'b1;
      chain_length[chain] = flops;
      if (flops > longest) begin
        longest = flops;
      end
      listed++;
    end
    $fclose(channel);
    if (listed != chain_count) begin
      $fatal(1, "SCAN FAIL: %s lists %0d chains, %0d expected", chain_file, listed, chain_count);
    end
  endtask

  // One step samples what the last rising edge shifted out and then drives the next bits.
  logic [PORT_COUNT-1:0] driven [];
  logic [PORT_COUNT-1:0] seen [];
  int step_count = 0;

  task automatic shift(input logic [PORT_COUNT-1:0] bits);
    @(negedge clk);
    seen[step_count] = scan_out;
    driven[step_count] = bits;
    scan_in = bits;
    step_count++;
  endtask

  // patterns
  int seed = 1;
  int flush_steps;
  int walk_start;
  int walk_steps;
  int random_steps;

  initial begin
    void'($value$plusargs("chains=%d", chain_count));
    void'($value$plusargs("chain_file=%s", chain_file));
    void'($value$plusargs("seed=%d", seed));
    if (chain_count < 1 || chain_count > PORT_COUNT) begin
      $fatal(1, "SCAN FAIL: %0d chains asked for, the block has %0d scan ports", chain_count, PORT_COUNT);
    end
    read_chains();

    // Every pattern is long enough for a chain twice the longest listed, so a
    // chain longer than its line says is still measured.
    flush_steps = 2 * longest + 64;
    walk_steps = 2 * longest + 64 + chain_count;
    random_steps = longest + 256;
    driven = new[flush_steps + walk_steps + random_steps];
    seen = new[flush_steps + walk_steps + random_steps];
    void'($urandom(seed));

    // flush with zeros
    repeat (flush_steps) shift('0);

    // a one that walks across the chains, one chain a step
    walk_start = step_count;
    for (int step = 0; step < walk_steps; step++) begin
      logic [PORT_COUNT-1:0] bits;
      bits = '0;
      if (step < chain_count) begin
        bits[step] = 1'b1;
      end
      shift(bits);
    end

    // random data, different on every chain
    repeat (random_steps) shift(PORT_COUNT'($urandom));

    judge();
    $finish;
  end

  // A chain of N flops gives back at step t what went in at step t - N,
  // inverted when N is odd, because every SDFH stage drives its QN.
  task automatic judge();
    int failures = 0;

    $display("chain  flops  measured  unknown  wrong  result  output");
    for (int chain = 0; chain < chain_count; chain++) begin
      int    length;
      logic  inverted;
      logic  background;
      int    measured;
      int    unknown;
      int    wrong;
      string output_kind;
      string measured_text;
      string result;

      length = chain_length[chain];
      inverted = length % 2;

      // measured delay and inversion, from the walking one
      background = seen[walk_start][chain];
      measured = -1;
      for (int step = walk_start + chain; step < walk_start + walk_steps; step++) begin
        if (measured < 0 && seen[step][chain] !== background) begin
          measured = step - walk_start - chain;
        end
      end

      // every bit that left the chain against the bit that went in
      unknown = 0;
      wrong = 0;
      for (int step = length; step < step_count; step++) begin
        if ($isunknown(seen[step][chain])) begin
          unknown++;
        end else if (seen[step][chain] !== (driven[step - length][chain] ^ inverted)) begin
          wrong++;
        end
      end

      if ($isunknown(background)) begin
        output_kind = "unknown";
      end else if (background == inverted) begin
        output_kind = inverted ? "inverted" : "true";
      end else begin
        output_kind = inverted ? "true, inverted expected" : "inverted, true expected";
      end
      measured_text = measured < 0 ? "none" : $sformatf("%0d", measured);

      if (measured == length && unknown == 0 && wrong == 0 && output_kind != "unknown"
          && background == inverted) begin
        result = "pass";
      end else begin
        result = "FAIL";
        failures++;
      end
      $display("%5d  %5d  %8s  %7d  %5d  %6s  %s", chain, length, measured_text, unknown, wrong,
               result, output_kind);
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d of %0d chains broken, misordered or of the wrong length", failures, chain_count);
    end else begin
      $display("SCAN PASS: %0d chains, %0d steps", chain_count, step_count);
    end
  endtask

endmodule
