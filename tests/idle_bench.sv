`timescale 1ns / 1ps

// The netlist run compares the routed top against the frozen RTL, so the
// lane probes read the frozen RTL's registers there.
`ifdef IDLE_BENCH_NETLIST
  `define PROBE frozen
`else
  `define PROBE dut
`endif

module idle_bench;

  localparam int LANES_TOTAL = 12;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTRL_RESET_CYCLES = 4;
  localparam int QUIET_WINDOW = 64;
  localparam int TABLE_ROWS = 16;
  localparam int ERROR_LIMIT = 8;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] TABLE_SELECT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] GROUPS_IN = 12'h010;
  localparam logic [11:0] CODEWORDS_OUT = 12'h014;
  localparam logic [11:0] SET_CHANGES = 12'h01C;
  localparam logic [11:0] TABLE_WINDOW = 12'h800;

  // m_axis_tready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSES = 3;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic last;
    logic [3:0] user;
    logic [15:0] gap;
  } stream_beat_t;

  typedef struct packed {
    logic s_axis_tready;
    logic [255:0] m_axis_tdata;
    logic [31:0] m_axis_tkeep;
    logic m_axis_tvalid;
    logic m_axis_tlast;
    logic s_axil_awready;
    logic s_axil_wready;
    logic [1:0] s_axil_bresp;
    logic s_axil_bvalid;
    logic s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic s_axil_rvalid;
    logic [11:0] scan_out;
  } port_values_t;

  logic clk;
  logic ctrl_clk;
  logic sample_clk;
  logic rst_n;
  logic ctrl_rst_n;
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic [3:0] s_axis_tuser;
  logic m_axis_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [11:0] scan_in;

  port_values_t gated;
  port_values_t frozen_ports;

  // the 1 GHz design under test: patched RTL or its netlist
  demapper dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (gated.s_axis_tready),
    .m_axis_tdata   (gated.m_axis_tdata),
    .m_axis_tkeep   (gated.m_axis_tkeep),
    .m_axis_tvalid  (gated.m_axis_tvalid),
    .m_axis_tlast   (gated.m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (gated.s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (gated.s_axil_wready),
    .s_axil_bresp   (gated.s_axil_bresp),
    .s_axil_bvalid  (gated.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (gated.s_axil_arready),
    .s_axil_rdata   (gated.s_axil_rdata),
    .s_axil_rresp   (gated.s_axil_rresp),
    .s_axil_rvalid  (gated.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (gated.scan_out)
  );

  // release 1.3, module names prefixed
  frozen_demapper frozen (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (frozen_ports.s_axis_tready),
    .m_axis_tdata   (frozen_ports.m_axis_tdata),
    .m_axis_tkeep   (frozen_ports.m_axis_tkeep),
    .m_axis_tvalid  (frozen_ports.m_axis_tvalid),
    .m_axis_tlast   (frozen_ports.m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (frozen_ports.s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (frozen_ports.s_axil_wready),
    .s_axil_bresp   (frozen_ports.s_axil_bresp),
    .s_axil_bvalid  (frozen_ports.s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (frozen_ports.s_axil_arready),
    .s_axil_rdata   (frozen_ports.s_axil_rdata),
    .s_axil_rresp   (frozen_ports.s_axil_rresp),
    .s_axil_rvalid  (frozen_ports.s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (frozen_ports.scan_out)
  );

  // clocks at 1 GHz, inputs driven at the falling edge and sampled a quarter
  // period ahead of the rising edge
  real period_ns = 1.0;

  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    sample_clk = 1'b0;
    forever begin
      #(period_ns / 4.0);
      sample_clk = 1'b1;
      #(period_ns / 4.0);
      clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      sample_clk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int seed = 1;
  int errors = 0;
  int mismatches = 0;

  function automatic void finish_bench();
    if (errors != 0 || mismatches != 0) begin
      $display("IDLE BENCH FAIL: %0d port mismatches, %0d other errors", mismatches, errors);
      $fatal(1, "idle bench failed");
    end
    $display("IDLE BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("IDLE BENCH ERROR cycle %0d: %s", cycle, message);
    $error("%s", message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endfunction

  // port comparison
  // Every output is compared once a cycle with four-state equality, from
  // time 0 between the RTL copies. The netlist is compared from the 8th clk
  // edge, once the first reset has acted, because the RTL takes an unknown
  // reset as inactive and the gates do not. The netlist's scan_out carries
  // the last flop of each chain, which the RTL ties to 0, so it is left out.
`ifdef IDLE_BENCH_NETLIST
  bit compare_on = 1'b0;
`else
  bit compare_on = 1'b1;
`endif
  longint first_mismatch = -1;

  function automatic void report_field(string name, logic [255:0] gated_value, logic [255:0] frozen_value, int width);
    if (gated_value !== frozen_value) begin
      $display("IDLE BENCH MISMATCH cycle %0d: %s", cycle, name);
      $display("  gated  %0d'h%0h", width, gated_value);
      $display("  frozen %0d'h%0h", width, frozen_value);
    end
  endfunction

  always @(posedge sample_clk) begin
    port_values_t gated_value;
    port_values_t frozen_value;
    gated_value = gated;
    frozen_value = frozen_ports;
`ifdef IDLE_BENCH_NETLIST
    gated_value.scan_out = '0;
    frozen_value.scan_out = '0;
`endif
    if (compare_on && gated_value !== frozen_value) begin
      mismatches++;
      if (first_mismatch < 0)
        first_mismatch = cycle;
      report_field("s_axis_tready", 256'(gated_value.s_axis_tready), 256'(frozen_value.s_axis_tready), 1);
      report_field("m_axis_tdata", gated_value.m_axis_tdata, frozen_value.m_axis_tdata, 256);
      report_field("m_axis_tkeep", 256'(gated_value.m_axis_tkeep), 256'(frozen_value.m_axis_tkeep), 32);
      report_field("m_axis_tvalid", 256'(gated_value.m_axis_tvalid), 256'(frozen_value.m_axis_tvalid), 1);
      report_field("m_axis_tlast", 256'(gated_value.m_axis_tlast), 256'(frozen_value.m_axis_tlast), 1);
      report_field("s_axil_awready", 256'(gated_value.s_axil_awready), 256'(frozen_value.s_axil_awready), 1);
      report_field("s_axil_wready", 256'(gated_value.s_axil_wready), 256'(frozen_value.s_axil_wready), 1);
      report_field("s_axil_bresp", 256'(gated_value.s_axil_bresp), 256'(frozen_value.s_axil_bresp), 2);
      report_field("s_axil_bvalid", 256'(gated_value.s_axil_bvalid), 256'(frozen_value.s_axil_bvalid), 1);
      report_field("s_axil_arready", 256'(gated_value.s_axil_arready), 256'(frozen_value.s_axil_arready), 1);
      report_field("s_axil_rdata", 256'(gated_value.s_axil_rdata), 256'(frozen_value.s_axil_rdata), 32);
      report_field("s_axil_rresp", 256'(gated_value.s_axil_rresp), 256'(frozen_value.s_axil_rresp), 2);
      report_field("s_axil_rvalid", 256'(gated_value.s_axil_rvalid), 256'(frozen_value.s_axil_rvalid), 1);
      report_field("scan_out", 256'(gated_value.scan_out), 256'(frozen_value.scan_out), 12);
      if (mismatches >= ERROR_LIMIT) begin
        $error("outputs differ from cycle %0d", first_mismatch);
        finish_bench();
      end
    end
  end

  // lane probes
  logic [LANES_TOTAL-1:0] lane_cell_valid;
  logic [LANES_TOTAL-1:0] lane_cell_mode;
  logic [LANES_TOTAL-1:0] lane_lookup;
  logic [LANES_TOTAL-1:0] lane_fetch;
  logic [LANES_TOTAL-1:0] lane_combiner;
  logic [LANES_TOTAL-1:0] lane_enable;
  logic [LANES_TOTAL-1:0] lane_work;
  logic engine_stall;
  logic engine_reset;
  logic table_write;
  logic broadcast_start;

`ifdef IDLE_BENCH_NETLIST
  `define LANE_PROBES(block, engine, first) \
    for (genvar l = 0; l < 3; l++) begin : block \
      assign lane_cell_valid[first + l] = `PROBE.engine.g_lane[l].u_lane.cell_valid; \
      assign lane_cell_mode[first + l] = `PROBE.engine.g_lane[l].u_lane.cell_mode; \
      assign lane_lookup[first + l] = `PROBE.engine.g_lane[l].u_lane.lookup_valid_q \
        | `PROBE.engine.g_lane[l].u_lane.u_level_lookup.fetch_valid_q \
        | `PROBE.engine.g_lane[l].u_lane.u_level_lookup.row_valid; \
      assign lane_fetch[first + l] = `PROBE.engine.g_lane[l].u_lane.u_level_lookup.fetch_valid_q; \
      assign lane_combiner[first + l] = `PROBE.engine.g_lane[l].u_lane.u_combiner.path_valid_q \
        | `PROBE.engine.g_lane[l].u_lane.u_combiner.best_valid_q \
        | `PROBE.engine.g_lane[l].u_lane.u_combiner.clip_valid_q; \
      assign lane_enable[first + l] = 1'b0; \
      assign lane_work[first + l] = 1'b0; \
    end
`else
  `define LANE_PROBES(block, engine, first) \
    for (genvar l = 0; l < 3; l++) begin : block \
      assign lane_cell_valid[first + l] = `PROBE.engine.g_lane[l].u_lane.cell_valid; \
      assign lane_cell_mode[first + l] = `PROBE.engine.g_lane[l].u_lane.cell_mode; \
      assign lane_lookup[first + l] = `PROBE.engine.g_lane[l].u_lane.lookup_valid_q \
        | `PROBE.engine.g_lane[l].u_lane.lookup_holds; \
      assign lane_fetch[first + l] = `PROBE.engine.g_lane[l].u_lane.u_level_lookup.fetch_valid_q; \
      assign lane_combiner[first + l] = `PROBE.engine.g_lane[l].u_lane.combiner_holds; \
      assign lane_enable[first + l] = `PROBE.engine.g_lane[l].u_lane.lane_enable; \
      assign lane_work[first + l] = `PROBE.engine.g_lane[l].u_lane.lane_work; \
    end
`endif

  `LANE_PROBES(g_probe_0, u_engine_0, 0)
  `LANE_PROBES(g_probe_1, u_engine_1, 3)
  `LANE_PROBES(g_probe_2, u_engine_2, 6)
  `LANE_PROBES(g_probe_3, u_engine_3, 9)

  assign engine_stall = `PROBE.u_engine_0.stall_q;
  assign engine_reset = `PROBE.u_engine_0.rst_q;
  assign table_write = `PROBE.u_engine_0.table_write_q;
  assign broadcast_start = `PROBE.broadcast_start;

  // stall and drain figures
  longint groups_in_lanes = 0;
  longint groups_wide = 0;
  longint stalls = 0;
  longint stall_cycles = 0;
  longint stalls_lookup = 0;
  longint stalls_fetch = 0;
  longint stalls_combiner = 0;
  longint broadcasts = 0;
  longint broadcast_rows = 0;
  longint idle_lane_rows = 0;
  bit stall_before = 1'b0;
  int drain [LANES_TOTAL];
  bit draining [LANES_TOTAL];
  bit enable_seen [LANES_TOTAL];
  int drain_max = -1;
  int drain_max_lane = -1;
  longint drain_max_cycle = -1;
  longint drains = 0;

  always @(posedge sample_clk) begin
    if (engine_reset === 1'b0) begin
      groups_in_lanes += $countones(lane_cell_valid);
      groups_wide += $countones(lane_cell_valid & lane_cell_mode);
      if (engine_stall === 1'b1) begin
        stall_cycles++;
        if (!stall_before) begin
          stalls++;
          if (lane_lookup != '0)
            stalls_lookup++;
          if (lane_fetch != '0)
            stalls_fetch++;
          if (lane_combiner != '0)
            stalls_combiner++;
        end
      end
      if (broadcast_start === 1'b1)
        broadcasts++;
      if (table_write === 1'b1) begin
        broadcast_rows++;
`ifndef IDLE_BENCH_NETLIST
        idle_lane_rows += LANES_TOTAL - $countones(lane_work);
`endif
      end
    end
    stall_before = engine_stall === 1'b1 && engine_reset === 1'b0;

`ifndef IDLE_BENCH_NETLIST
    // Unstalled cycles from a group's cell_valid at the lane to the fall of
    // its lane gate enable. The intent assertion counts from the last group,
    // so a later group restarts the count.
    for (int l = 0; l < LANES_TOTAL; l++) begin
      if (engine_reset !== 1'b0) begin
        draining[l] = 1'b0;
      end else if (lane_cell_valid[l]) begin
        draining[l] = 1'b1;
        enable_seen[l] = 1'b0;
        drain[l] = 0;
      end else if (draining[l] && engine_stall === 1'b0) begin
        drain[l]++;
        if (lane_enable[l] === 1'b1) begin
          enable_seen[l] = 1'b1;
        end else if (enable_seen[l]) begin
          draining[l] = 1'b0;
          drains++;
          if (drain[l] > drain_max) begin
            drain_max = drain[l];
            drain_max_lane = l;
            drain_max_cycle = cycle;
          end
        end
      end
    end
`endif
  end

  // ingress driver
  stream_beat_t send_queue [$];
  stream_beat_t shown;
  bit showing = 1'b0;
  bit gap_started = 1'b0;
  int gap_left = 0;
  longint groups_taken = 0;
  longint first_beats_taken = 0;
  bit next_first = 1'b1;
  longint last_activity = 0;

  always @(posedge sample_clk) begin
    if (showing && s_axis_tvalid && frozen_ports.s_axis_tready === 1'b1) begin
      groups_taken += (shown.last && shown.keep == 16'h00FF) ? 1 : 2;
      if (next_first)
        first_beats_taken++;
      next_first = shown.last;
      showing = 1'b0;
      last_activity = cycle;
    end

    if (!showing && send_queue.size() != 0) begin
      if (!gap_started) begin
        gap_left = int'(send_queue[0].gap);
        gap_started = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        shown = send_queue.pop_front();
        gap_started = 1'b0;
        showing = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid = showing;
    s_axis_tdata = shown.data;
    s_axis_tkeep = shown.keep;
    s_axis_tlast = shown.last;
    s_axis_tuser = shown.user;
  end

  // egress
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int pulse_every = 20;
  int pulse_longest = 30;
  int pulse_left = 0;
  logic ready_next = 1'b1;
  longint egress_beats = 0;
  bit outputs_known = 1'b0;
  longint codewords_out = 0;

  always @(posedge sample_clk) begin
    case (ready_mode)
      READY_HIGH: ready_next = 1'b1;
      READY_LOW: ready_next = 1'b0;
      READY_RANDOM: ready_next = $urandom_range(0, 99) < ready_percent;
      default: begin
        if (pulse_left > 0) begin
          pulse_left--;
          ready_next = 1'b0;
        end else if ($urandom_range(1, pulse_every) == 1) begin
          pulse_left = $urandom_range(0, pulse_longest - 1);
          ready_next = 1'b0;
        end else begin
          ready_next = 1'b1;
        end
      end
    endcase

    // X against X would compare equal, so handshakes and taken beats must be known
    if (outputs_known && $isunknown({frozen_ports.s_axis_tready, frozen_ports.m_axis_tvalid, frozen_ports.s_axil_awready,
                                     frozen_ports.s_axil_wready, frozen_ports.s_axil_bvalid, frozen_ports.s_axil_arready,
                                     frozen_ports.s_axil_rvalid}))
      fail("a handshake output of release 1.3 is unknown");
    if (frozen_ports.m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1
        && $isunknown({frozen_ports.m_axis_tdata, frozen_ports.m_axis_tkeep, frozen_ports.m_axis_tlast}))
      fail("egress beat with unknown bits");

    if (frozen_ports.m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      egress_beats++;
      codewords_out += frozen_ports.m_axis_tlast === 1'b1;
      last_activity = cycle;
    end
  end

  always @(negedge clk)
    m_axis_tready = ready_next;

  // watchdog
  longint watchdog = 0;

  initial begin
    int phases;
    phases = 40;
    void'($value$plusargs("phases=%d", phases));
    watchdog = 20000 + 3000 * longint'(phases);
    void'($value$plusargs("watchdog=%d", watchdog));
    wait (cycle == watchdog);
    fail($sformatf("watchdog after %0d cycles, %0d beats to send", watchdog, send_queue.size()));
    finish_bench();
  end

  // AXI4-Lite master
  int ctrl_resets_done = 0;
  longint axil_writes = 0;
  longint axil_reads = 0;

  task automatic ctrl_sample();
    do
      @(posedge sample_clk);
    while (ctrl_clk !== 1'b0);
  endtask

  // a control reset ends the access without a response
  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit aw_done;
    bit w_done;
    int generation;

    generation = ctrl_resets_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    while (!(aw_done && w_done)) begin
      ctrl_sample();
      aw_done |= s_axil_awvalid && frozen_ports.s_axil_awready === 1'b1;
      w_done |= s_axil_wvalid && frozen_ports.s_axil_wready === 1'b1;
      @(negedge clk);
      s_axil_awvalid = !aw_done;
      s_axil_wvalid = !w_done;
      if (ctrl_resets_done != generation) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    do begin
      ctrl_sample();
      if (ctrl_resets_done != generation)
        return;
    end while (frozen_ports.s_axil_bvalid !== 1'b1);
    axil_writes++;
  endtask

  task automatic axil_read(logic [11:0] address);
    bit ar_done;
    int generation;

    generation = ctrl_resets_done;
    ar_done = 1'b0;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    while (!ar_done) begin
      ctrl_sample();
      ar_done = frozen_ports.s_axil_arready === 1'b1;
      @(negedge clk);
      s_axil_arvalid = !ar_done;
      if (ctrl_resets_done != generation) begin
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    do begin
      ctrl_sample();
      if (ctrl_resets_done != generation)
        return;
    end while (frozen_ports.s_axil_rvalid !== 1'b1);
    axil_reads++;
  endtask

  // tables and modes
  logic [3:0] modes = 4'b0000;
  logic [1:0] selected = 2'd0;
  int known_rows [4][$];
  longint table_words = 0;
  longint mode_changes = 0;

  task automatic write_control(logic [3:0] new_modes);
    if (new_modes != modes)
      mode_changes++;
    modes = new_modes;
    axil_write(CONTROL, {24'd0, modes, 4'd1});
  endtask

  task automatic select_set(int set);
    if (selected != 2'(set)) begin
      axil_write(TABLE_SELECT, 32'(set));
      selected = 2'(set);
    end
  endtask

  function automatic logic [11:0] window_address(int row, int word);
    return TABLE_WINDOW | 12'(row << 5) | 12'(word << 2);
  endfunction

  function automatic logic [31:0] random_metrics();
    logic [31:0] value;
    int base;
    base = $urandom_range(0, 255);
    for (int b = 0; b < 4; b++)
      value[8*b +: 8] = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'(base - $urandom_range(0, 24));
    return value;
  endfunction

  task automatic write_table_word(int set, int row, int word, logic [3:0] strobe = 4'hF);
    select_set(set);
    axil_write(window_address(row, word), random_metrics(), strobe);
    table_words++;
  endtask

  task automatic program_tables();
    int offset;
    for (int set = 0; set < 4; set++) begin
      offset = $urandom_range(0, 63);
      for (int n = 0; n < TABLE_ROWS; n++) begin
        known_rows[set].push_back((offset + 4 * n) % 64);
        for (int word = 0; word < 6; word++)
          write_table_word(set, known_rows[set][n], word);
      end
    end
  endtask

  // traffic
  function automatic int pick_gap(int density);
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < density)
      return $urandom_range(1, 3);
    if (draw < density + (100 - density) / 2)
      return $urandom_range(4, 40);
    if (draw < 95)
      return $urandom_range(41, 150);
    return $urandom_range(151, 400);
  endfunction

  int codeword_set = 0;

  task automatic push_codeword(int groups, int density, bit packed_beats = 1'b0);
    stream_beat_t beat;
    int beat_count;
    int cells;

    if ($urandom_range(0, 2) == 0)
      codeword_set = $urandom_range(0, 3);
    beat_count = (groups + 1) / 2;
    for (int b = 0; b < beat_count; b++) begin
      beat = '0;
      beat.last = (b == beat_count - 1);
      cells = (beat.last && groups % 2 == 1) ? 8 : 16;
      for (int c = 0; c < 16; c++)
        beat.data[8*c +: 8] = (c < cells) ? 8'(known_rows[codeword_set][$urandom_range(0, TABLE_ROWS - 1)]) : 8'd0;
      beat.keep = (cells == 8) ? 16'h00FF : 16'hFFFF;
      beat.user = {2'b00, 2'(codeword_set)};
      if (b == 0)
        beat.gap = 16'(pick_gap(density));
      else if (!packed_beats && $urandom_range(0, 1))
        beat.gap = 16'(pick_gap(density));
      else
        beat.gap = 16'd0;
      send_queue.push_back(beat);
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // idle once the queue is empty and neither stream has moved for a while
  task automatic wait_idle();
    ready_mode = READY_HIGH;
    while (send_queue.size() != 0 || showing || cycle - last_activity < 200)
      @(posedge clk);
  endtask

  // resets
  longint core_resets_busy = 0;
  longint core_resets_idle = 0;
  longint ctrl_resets_busy = 0;
  longint ctrl_resets_idle = 0;

  task automatic core_reset(int cycles);
    if ((lane_cell_valid | lane_lookup | lane_combiner) != '0 || send_queue.size() != 0 || showing)
      core_resets_busy++;
    else
      core_resets_idle++;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ctrl_reset(int cycles);
    if (send_queue.size() != 0 || showing || cycle - last_activity < 40)
      ctrl_resets_busy++;
    else
      ctrl_resets_idle++;
    @(negedge clk);
    ctrl_rst_n = 1'b0;
    ctrl_resets_done++;
    repeat (2 * cycles) @(negedge clk);
    ctrl_rst_n = 1'b1;
    selected = 2'd0;
    modes = 4'b0000;
  endtask

  // one of: core reset, control reset, both
  task automatic some_reset();
    int kind;
    kind = $urandom_range(0, 2);
    fork
      if (kind != 1)
        core_reset($urandom_range(CORE_RESET_CYCLES, 3 * CORE_RESET_CYCLES));
      if (kind != 0)
        ctrl_reset($urandom_range(CTRL_RESET_CYCLES, 2 * CTRL_RESET_CYCLES));
    join
    if (kind != 0)
      write_control(4'($urandom));
  endtask

  // A burst sends a few codewords with one pattern of gaps and backpressure,
  // and may take a reset once its first codeword is in.
  longint bursts = 0;

  task automatic run_burst();
    int codewords;
    int density;
    longint target;

    bursts++;

    // a full-rate stream under backpressure, which stalls lanes in mid-group
    if ($urandom_range(0, 3) == 0) begin
      ready_mode = $urandom_range(0, 1) ? READY_RANDOM : READY_PULSES;
      ready_percent = $urandom_range(25, 75);
      pulse_every = $urandom_range(4, 16);
      pulse_longest = $urandom_range(4, 24);
      repeat ($urandom_range(2, 6))
        push_codeword($urandom_range(6, 32), 100, 1'b1);
      while (send_queue.size() != 0 || showing)
        @(posedge clk);
      wait_cycles($urandom_range(0, 200));
      return;
    end

    codewords = $urandom_range(1, 6);
    density = $urandom_range(0, 1) ? 90 : $urandom_range(10, 60);
    case ($urandom_range(0, 9))
      0, 1, 2: ready_mode = READY_HIGH;
      3, 4, 5: begin
        ready_mode = READY_RANDOM;
        ready_percent = $urandom_range(30, 90);
      end
      6, 7, 8: begin
        ready_mode = READY_PULSES;
        pulse_every = $urandom_range(4, 40);
        pulse_longest = $urandom_range(2, 40);
      end
      default: ready_mode = READY_LOW;
    endcase

    target = first_beats_taken + 1;
    for (int n = 0; n < codewords; n++)
      push_codeword(($urandom_range(0, 3) == 0) ? 1 : $urandom_range(2, 24), density);

    if (ready_mode == READY_LOW) begin
      wait_cycles($urandom_range(100, 700));
      ready_mode = READY_RANDOM;
      ready_percent = $urandom_range(50, 95);
    end

    if ($urandom_range(0, 5) == 0) begin
      while (first_beats_taken < target && (send_queue.size() != 0 || showing))
        @(posedge clk);
      wait_cycles($urandom_range(0, 120));
      some_reset();
    end

    while (send_queue.size() != 0 || showing)
      @(posedge clk);
    wait_cycles($urandom_range(0, 200));
  endtask

  // idle work between bursts
  longint idle_steps = 0;

  task automatic run_idle();
    idle_steps++;
    wait_idle();
    case ($urandom_range(0, 9))
      0, 1, 2: begin
        repeat ($urandom_range(1, 4))
          write_table_word($urandom_range(0, 3), known_rows[$urandom_range(0, 3)][$urandom_range(0, TABLE_ROWS - 1)],
                           $urandom_range(0, 5), ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'hF);
      end
      3: write_control(4'($urandom));
      4: begin
        axil_read(STATUS);
        axil_read(GROUPS_IN);
        axil_read(CODEWORDS_OUT);
        axil_read(SET_CHANGES);
      end
      5: some_reset();
      default: wait_cycles($urandom_range(QUIET_WINDOW, 6 * QUIET_WINDOW));
    endcase
  endtask

  initial begin
    int phases;

    phases = 40;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases));
    void'($urandom(seed));

    // both resets from time 0, design assertions held off until they have acted
    $assertoff;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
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
    repeat (8) @(posedge clk);
    compare_on = 1'b1;
    $asserton;
    @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(8);
    outputs_known = 1'b1;

    write_control(4'($urandom));
    program_tables();
    $display("tables programmed at cycle %0d, modes %b", cycle, modes);

    for (int phase = 0; phase < phases; phase++) begin
      run_burst();
      if ($urandom_range(0, 1))
        run_idle();
    end
    wait_idle();
    wait_cycles(2 * QUIET_WINDOW);

    $display("idle bench seed %0d: %0d cycles, %0d bursts, %0d idle steps", seed, cycle, bursts, idle_steps);
    $display("traffic: %0d groups in, %0d groups entered lanes (%0d at 4.5 bits, %0d at 3.5 bits), %0d egress beats, %0d codewords out",
             groups_taken, groups_in_lanes, groups_wide, groups_in_lanes - groups_wide, egress_beats, codewords_out);
    $display("stalls: %0d (%0d cycles); with cells in a lane's lookup %0d, with the table read in flight %0d, with cells in a lane's combiner %0d",
             stalls, stall_cycles, stalls_lookup, stalls_fetch, stalls_combiner);
    $display("resets: core %0d in bursts, %0d idle; control %0d in bursts, %0d idle",
             core_resets_busy, core_resets_idle, ctrl_resets_busy, ctrl_resets_idle);
`ifdef IDLE_BENCH_NETLIST
    $display("broadcasts: %0d started, %0d rows; %0d table words written, %0d mode changes",
             broadcasts, broadcast_rows, table_words, mode_changes);
    $display("drain: not measured on the netlist");
`else
    $display("broadcasts: %0d started, %0d rows, %0d row writes to lanes without work; %0d table words written, %0d mode changes",
             broadcasts, broadcast_rows, idle_lane_rows, table_words, mode_changes);
    $display("drain: largest %0d unstalled cycles from cell_valid to the lane enable falling (lane %0d, cycle %0d), %0d drains, window %0d",
             drain_max, drain_max_lane, drain_max_cycle, drains, QUIET_WINDOW);
    if (drain_max < 0 || drain_max > QUIET_WINDOW)
      fail($sformatf("largest drain %0d is not inside the %0d-cycle window", drain_max, QUIET_WINDOW));
`endif
    $display("AXI4-Lite: %0d writes, %0d reads completed", axil_writes, axil_reads);

    if (stalls_lookup == 0)
      fail("no stall found cells in a lane's lookup");
    if (stalls_combiner == 0)
      fail("no stall found cells in a lane's combiner");
    if (groups_wide == 0 || groups_wide == groups_in_lanes)
      fail("groups entered the lanes in one cell mode only");
    if (codewords_out == 0)
      fail("no codeword left the egress");
    if (broadcasts == 0)
      fail("no table broadcast");
    finish_bench();
  end

endmodule
