module regfile_32x46 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [4:0]  raddr_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  output logic [45:0] rdata_out
);

  fakeregfile_32x46 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .rdata_out (rdata_out)
  );

endmodule
