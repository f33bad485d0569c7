module level_lookup
  import demapper_pkg::*;
(
  input  logic         clk,
  input  logic         lane_clk,
  input  logic         rst_q,
  input  logic         stall_q,
  input  logic         scan_en,

  input  logic         table_write,
  input  logic [5:0]   table_row,
  input  logic [191:0] table_data,

  input  logic         lookup_valid,
  input  logic [5:0]   lookup_region,
  input  cell_tag_t    lookup_tag,

  output logic         row_valid,
  output cell_tag_t    row_tag,
  output logic [191:0] row_metrics
);

  logic         write_q;
  logic [5:0]   write_row_q;
  logic [191:0] write_data_q;
  logic         table_clk;
  logic [255:0] read_data;
  logic         fetch_valid_q;
  cell_tag_t    fetch_tag_q;

  // broadcast fan-out, never stalled
  always_ff @(posedge clk) begin
    write_q <= table_write & ~rst_q;
    write_row_q <= table_row;
    write_data_q <= table_data;
  end

  // the macro clock stops with the lane, so a read result waits in the macro through a stall.
  // it still runs for broadcast writes, which the dispatch keeps clear of pending lookups.
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (~stall_q | rst_q | write_q),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  sram_64x256 u_table (
    .clk     (table_clk),
    .ce_in   (write_q | lookup_valid),
    .we_in   (write_q),
    .addr_in (write_q ? write_row_q : lookup_region),
    .wd_in   ({64'd0, write_data_q}),
    .rd_out  (read_data)
  );

  // macro read cycle
  always_ff @(posedge lane_clk) begin
    fetch_valid_q <= lookup_valid & ~rst_q;
    fetch_tag_q <= lookup_tag;
  end

  // registered macro output
  always_ff @(posedge lane_clk) begin
    row_valid <= fetch_valid_q & ~rst_q;
    row_tag <= fetch_tag_q;
    row_metrics <= read_data[191:0];
  end

  always_ff @(posedge clk)
    if (!rst_q && write_q)
      assert (stall_q ? !fetch_valid_q : !lookup_valid)
      else $error("table write met a pending lookup");

endmodule
