module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // a mask bit of 1 writes that data bit
  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // a read that meets a write to its address on the same edge returns unknown data
  always_ff @(posedge rclk)
    if (ren_in && wen_in && wclk && raddr_in == waddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 'x;

endmodule
