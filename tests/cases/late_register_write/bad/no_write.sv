// Bench that never drives valid, so no simulator takes a write

module late_write_tb;

  logic clk = 1'b0;
  logic register_clock = 1'b0;
  logic taken_q = 1'b0;

  always #5 clk = ~clk;

  always @(posedge clk) register_clock <= ~register_clock;

  always @(posedge register_clock)
    $strobe("EDGE %0t taken %b", $time, taken_q);

  initial #60 $finish;

endmodule
