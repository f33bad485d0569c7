module assertion_window (
  input logic clk
);

  int cycles = 20;

  // The design's assertions read its registers before the reset has reached
  // them, so they are held off for the first clk cycles of a random start.
  initial begin
    void'($value$plusargs("assertion_window=%d", cycles));
    $assertoff(0, demapper_tb.dut);
    repeat (cycles) @(posedge clk);
    $asserton(0, demapper_tb.dut);
    $display("design assertions on from clk edge %0d", cycles);
  end

endmodule

bind demapper_tb assertion_window u_assertion_window (.clk(clk));
