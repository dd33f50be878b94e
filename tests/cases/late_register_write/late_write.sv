// Register on a divided clock, written from a class method as the bench does

module late_write_dut (
  input  logic clk,
  input  logic valid,
  output logic ready_q,
  output logic taken_q
);

`ifdef PLAIN_CLOCK
  wire register_clock = clk;
`else
  logic divider_q = 1'b0;

  always_ff @(posedge clk) divider_q <= ~divider_q;

  wire register_clock = divider_q;
`endif

  logic take;

  assign take = valid & ready_q;

  initial begin
    ready_q = 1'b1;
    taken_q = 1'b0;
  end

  always_ff @(posedge register_clock) begin
    ready_q <= ~(take | taken_q);
    taken_q <= take | taken_q;
  end

endmodule

module late_write_tb;

  logic clk = 1'b0;
  logic valid = 1'b0;
  wire  ready_q;
  wire  taken_q;

  late_write_dut dut (.clk(clk), .valid(valid), .ready_q(ready_q), .taken_q(taken_q));

  always #5 clk = ~clk;

  // Driver
`ifdef MODULE_DRIVER
  task automatic drive();
    @(posedge dut.register_clock);
    #1 valid = 1'b1;
    $display("DRIVE %0t", $time);
  endtask

  initial drive();
`else
  class driver;
    task drive();
      @(posedge dut.register_clock);
      #1 valid = 1'b1;
      $display("DRIVE %0t", $time);
    endtask
  endclass

  driver bus = new();

  initial bus.drive();
`endif

  always @(posedge dut.register_clock)
    $strobe("EDGE %0t taken %b", $time, taken_q);

  initial #60 $finish;

endmodule
