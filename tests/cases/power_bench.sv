`timescale 1ns / 1ps

// Stimulus for the power reading: +load=stream keeps every lane busy, +load=half
// sends codewords at half that rate, +load=idle leaves the clocks running with a
// table loaded and no groups, and +load=shift
// shifts random data through every chain. Activity is read from the end of the
// setup to the end of the window.
module power_bench;

  logic clk;
  logic ctrl_clk;
  logic rst_n;
  logic ctrl_rst_n;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tlast;
  logic [3:0] s_axis_tuser;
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

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] TABLE_SELECT = 12'h004;
  localparam logic [11:0] TABLE_WINDOW = 12'h800;
  localparam int GROUPS_PER_CODEWORD = 16;

  real period_ns = 1.0;
  string load = "stream";
  int setup_cycles = 8000;
  // the eight-channel derivative has six lanes (+lanes=6), which sets the
  // egress beats that a load must give
  int lanes = 12;
  int window_cycles = 2000;
  int seed = 1;

  longint cycle = 0;
  longint egress_beats = 0;
  longint codewords_out = 0;
  longint window_beats = 0;

  // clocks
  // ctrl_clk is clk divided by two and rises with clk, except in shift mode,
  // where both clocks run in phase at the shift period.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("load=%s", load));
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctrl_clk = (load == "shift") ? 1'b1 : !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (load == "shift")
        ctrl_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_beats <= egress_beats + 1;
      if (cycle >= setup_cycles)
        window_beats <= window_beats + 1;
      if (m_axis_tlast === 1'b1)
        codewords_out <= codewords_out + 1;
    end
  end

  task automatic fail(string message);
    $display("POWER BENCH FAIL %s: %s", load, message);
    $error("power bench failed");
    $finish;
  endtask

  // AXI4-Lite write, driven at the falling clk edge
  task automatic write_register(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge ctrl_clk);
      address_done |= s_axil_awready === 1'b1;
      data_done |= s_axil_wready === 1'b1;
      @(negedge clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      if (++waited > 100)
        fail($sformatf("write of %h not accepted", address));
    end
    do begin
      @(posedge ctrl_clk);
      if (++waited > 200)
        fail($sformatf("write of %h not answered", address));
    end while (s_axil_bvalid !== 1'b1);
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("write of %h answered %b", address, s_axil_bresp));
  endtask

  // one codeword of table set 0, sixteen groups in eight beats
  task automatic push_codeword();
    for (int beat = 0; beat < GROUPS_PER_CODEWORD / 2; beat++) begin
      @(negedge clk);
      for (int c = 0; c < 16; c++)
        s_axis_tdata[8*c +: 8] = {2'b00, 6'($urandom_range(0, 63))};
      s_axis_tkeep = 16'hFFFF;
      s_axis_tuser = 4'd0;
      s_axis_tlast = (beat == GROUPS_PER_CODEWORD / 2 - 1);
      s_axis_tvalid = 1'b1;
      do
        @(posedge clk);
      while (s_axis_tready !== 1'b1);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic load_table();
    write_register(CONTROL, 32'h0000_0011);
    write_register(TABLE_SELECT, 32'd0);
    for (int row = 0; row < 64; row++)
      for (int word = 0; word < 6; word++)
        write_register(TABLE_WINDOW | 12'(row << 5) | 12'(word << 2), $urandom);
  endtask

  initial begin
    void'($value$plusargs("setup_cycles=%d", setup_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = (load == "shift");
    scan_in = '0;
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
    if (load != "stream" && load != "half" && load != "idle" && load != "shift")
      fail("unknown load");

    // the resets stay released in shift mode, where the flops hold random data
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (16) @(negedge clk);

    if (load == "shift") begin
      while (cycle < setup_cycles + window_cycles) begin
        @(negedge clk);
        scan_in = 12'($urandom);
      end
    end else begin
      // The first codeword broadcasts the table to every lane.
      load_table();
      push_codeword();
      while (codewords_out == 0 && cycle < setup_cycles)
        @(negedge clk);
      if (codewords_out == 0)
        fail($sformatf("no codeword left within %0d cycles", setup_cycles));
      if (load == "idle") begin
        while (cycle < setup_cycles + window_cycles)
          @(negedge clk);
        if (window_beats != 0)
          fail($sformatf("%0d egress beats in the idle window", window_beats));
      end else if (load == "half") begin
        // each codeword is followed by a pause as long as its own transfer;
        // the ingress takes a codeword as fast with six lanes, so there the
        // pause is three transfers long, for the same share of the lanes' rate
        while (cycle < setup_cycles)
          @(negedge clk);
        while (cycle < setup_cycles + window_cycles) begin
          longint start;
          start = cycle;
          push_codeword();
          repeat ((cycle - start) * (24 / lanes - 1))
            @(negedge clk);
        end
        if (window_beats < window_cycles * 5 * lanes / 192 || window_beats > window_cycles * 5 * lanes / 96)
          fail($sformatf("%0d egress beats in %0d cycles at half load", window_beats, window_cycles));
      end else begin
        while (cycle < setup_cycles)
          @(negedge clk);
        while (cycle < setup_cycles + window_cycles)
          push_codeword();
        // twelve lanes give 54 LLRs a cycle, so a full stream leaves a beat
        // in most cycles of the window, and six lanes in three eighths of them
        if (window_beats < window_cycles * 3 * lanes / 48)
          fail($sformatf("%0d egress beats in %0d cycles", window_beats, window_cycles));
      end
    end
    $display("POWER BENCH PASS %s: window %0d cycles of %0.3f ns from %0.3f ns, %0d egress beats", load,
             window_cycles, period_ns, setup_cycles * period_ns, window_beats);
    $finish;
  end

endmodule
