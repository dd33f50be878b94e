// A register split over two clocks, for the select step

module split_top (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic [15:0] d
);

  logic [15:0] count_q;

  always_ff @(posedge clk_a) begin
    count_q[7:0] <= d[7:0];
  end

`ifdef OVERLAP
  always_ff @(posedge clk_b) begin
    count_q[15:4] <= d[15:4];
  end
`elsif VARIABLE
  always_ff @(posedge clk_b) begin
    count_q[d[3:0]] <= d[15];
  end
`else
  always_ff @(posedge clk_b) begin
    count_q[15:8] <= d[15:8];
  end
`endif

endmodule
