// Our own model of the library clock gate, written from its Liberty statetable, for the four-state reset check only

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
