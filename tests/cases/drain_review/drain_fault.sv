// Port faults for the drain review runs: +fault=delay holds fetch_ready low for 12 cycles from the
// fetch numbered +fault_at, +fault=drop corrupts the pointer of that fetch so the bench never sees it.
module drain_fault;
  string fault = "";
  int at = 0;
  int seen = 0;

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_at=%d", at));
  end

  always @(posedge tahoua_rpe_tb.clk) begin
    if (tahoua_rpe_tb.fetch_valid === 1 && tahoua_rpe_tb.fetch_ready === 1)
      seen++;
    #0.3;
    if (fault == "delay" && seen == at - 1 && tahoua_rpe_tb.fetch_valid === 1) begin
      $display("FAULT fetch_ready held low for 12 cycles at fetch %0d cycle %0d", at, tahoua_rpe_tb.cycle);
      force tahoua_rpe_tb.fetch_ready = 1'b0;
      repeat (12) @(posedge tahoua_rpe_tb.clk);
      #0.3;
      release tahoua_rpe_tb.fetch_ready;
      fault = "";
    end
    if (fault == "drop" && seen == at - 1 && tahoua_rpe_tb.fetch_valid === 1 && tahoua_rpe_tb.next_fetch_ready) begin
      $display("FAULT fetch %0d corrupted", at);
      force tahoua_rpe_tb.fetch_data = tahoua_rpe_tb.fetch_data ^ 64'h1;
      @(posedge tahoua_rpe_tb.clk);
      #0.3;
      release tahoua_rpe_tb.fetch_data;
      fault = "";
    end
  end
endmodule

bind tahoua_rpe_tb drain_fault fault_inject();
