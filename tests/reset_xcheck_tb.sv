`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS = 1.111;

  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic [3:0] s_axis_tuser;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  demapper dut (.*);

  // run settings
  int core_reset_cycles = 8;
  int ctrl_reset_cycles = 4;
  int ctrl_phase = 0;
  int core_delay = 0;
  int ctrl_delay = 0;
  int check_cycles = 300;

  longint clk_edges = 0;
  longint ctrl_edges = 0;
  bit core_released = 1'b0;
  bit ctrl_released = 1'b0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge ctrl_clk)
    ctrl_edges <= ctrl_edges + 1;

  // idle inputs
  initial begin
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = '0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ctrl_reset_cycles=%d", ctrl_reset_cycles));
    void'($value$plusargs("ctrl_phase=%d", ctrl_phase));
    void'($value$plusargs("core_delay=%d", core_delay));
    void'($value$plusargs("ctrl_delay=%d", ctrl_delay));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    // the design's assertions would read unknown registers until both resets have acted
    $assertoff(0, dut);

    fork

      // clocks
      // ctrl_clk toggles with every clk rising edge. With ctrl_phase 1 it starts
      // high, so its first rising edge comes with the second clk edge.
      begin
        clk = 1'b0;
        ctrl_clk = (ctrl_phase != 0);
        forever begin
          #(PERIOD_NS / 2.0);
          clk = 1'b1;
          ctrl_clk = !ctrl_clk;
          #(PERIOD_NS / 2.0);
          clk = 1'b0;
        end
      end

      // resets
      // A reset input falls at time 0, or the given delay in clk cycles later,
      // stays low across exactly the given number of rising edges of its own
      // clock, and rises between edges. A length of 0 leaves it high.
      begin
        repeat (core_delay) @(negedge clk);
        if (core_reset_cycles > 0) begin
          rst_n = 1'b0;
          repeat (core_reset_cycles) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        core_released = 1'b1;
      end

      begin
        repeat (ctrl_delay) @(negedge clk);
        if (ctrl_reset_cycles > 0) begin
          ctrl_rst_n = 1'b0;
          repeat (ctrl_reset_cycles) @(posedge ctrl_clk);
          @(negedge clk);
          ctrl_rst_n = 1'b1;
        end
        ctrl_released = 1'b1;
      end

    join_none
  end

  // checks
  // Outputs are sampled at every clk falling edge from the release of the reset
  // behind them, when the design has settled after the rising edge.
  int failures = 0;
  int checked = 0;

  task automatic judge(string name, bit unknown, string shown);
    if (unknown) begin
      failures++;
      if (failures <= 20)
        $display("XCHECK FAIL clk edge %0d: %s is %s", clk_edges, name, shown);
    end
  endtask

  always @(negedge clk) begin
    if (core_released) begin
      judge("s_axis_tready", $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      judge("m_axis_tvalid", $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
      judge("m_axis_tlast", $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
      judge("m_axis_tkeep", $isunknown(m_axis_tkeep), $sformatf("%h", m_axis_tkeep));
    end
    if (ctrl_released) begin
      judge("s_axil_awready", $isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
      judge("s_axil_wready", $isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
      judge("s_axil_bvalid", $isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
      judge("s_axil_bresp", $isunknown(s_axil_bresp), $sformatf("%b", s_axil_bresp));
      judge("s_axil_arready", $isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
      judge("s_axil_rvalid", $isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
      judge("s_axil_rresp", $isunknown(s_axil_rresp), $sformatf("%b", s_axil_rresp));
    end
    if (core_released && ctrl_released) begin
      judge("scan_out", $isunknown(scan_out), $sformatf("%h", scan_out));
      checked++;
    end
  end

  initial begin
    wait (core_released && ctrl_released);
    $asserton(0, dut);
    repeat (check_cycles) @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs seen", failures);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: every control output known in %0d clk cycles after both resets", checked);
    end
    $finish;
  end

endmodule
