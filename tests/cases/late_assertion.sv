// a design assertion that fails once, long after the reset window
module late_assertion (
  input logic clk
);

  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    assert (edges != 200)
      else $error("late assertion at clk edge %0d", edges);
  end

endmodule

bind demapper late_assertion u_late_assertion (.clk(clk));
