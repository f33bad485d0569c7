module dispatch #(
  parameter int LANES_TOTAL = 12,
  parameter int LOOKUP_TAIL = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0]                head_valid,
  input  logic [95:0]               head_group,
  input  logic [1:0]                head_first,
  input  logic [1:0]                head_last,
  input  logic [3:0]                head_set,
  input  logic [1:0]                head_mode,
  output logic [1:0]                head_take,

  input  logic                      codeword_accepted,
  input  logic [1:0]                codeword_accepted_set,

  input  logic                      stall,

  output logic [LANES_TOTAL-1:0]    cell_valid,
  output logic [48*LANES_TOTAL-1:0] cell_group,
  output logic [LANES_TOTAL-1:0]    cell_mode,

  output logic [1:0]                issue_valid,
  output logic [1:0]                issue_last,
  input  logic                      issue_room,

  output logic                      broadcast_request,
  output logic [1:0]                broadcast_set,
  input  logic                      broadcast_start,
  input  logic                      broadcast_active,
  input  logic                      table_written,
  input  logic [1:0]                table_written_set,

  output logic                      loaded_valid,
  output logic [1:0]                loaded_set,
  output logic [3:0]                busy,
  output logic [31:0]               set_changes
);

  localparam int GROUP_CYCLES = 8;
  localparam int WORK_CYCLES = GROUP_CYCLES + LOOKUP_TAIL;
  localparam int WORK_WIDTH = $clog2(WORK_CYCLES + 1);

  typedef enum logic [1:0] {
    RUNNING,
    DRAINING,
    LOADING,
    BROADCASTING
  } state_t;

  state_t state_q;
  logic loaded_valid_q;
  logic [1:0] loaded_set_q;
  logic [1:0] change_set_q;
  logic request_q;
  logic [31:0] set_changes_q;

  // lane occupancy model
  // the engine's pin register holds one waiting group, and the lane takes it when neither busy nor
  // frozen, one group every eight unfrozen cycles. the model follows that cycle for cycle. the lookup
  // tail keeps a drained lane counted busy until its last table read has left the macro.
  logic lane_stall_q;
  logic [LANES_TOTAL-1:0] cell_valid_q;
  logic [LANES_TOTAL-1:0] holding_q;
  logic [WORK_WIDTH-1:0] work_q [LANES_TOTAL];
  logic [LANES_TOTAL-1:0] lane_free;
  logic [LANES_TOTAL-1:0] lane_idle;
  logic [LANES_TOTAL-1:0] lane_start;
  logic [LANES_TOTAL-1:0] issue_lane;
  logic all_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_stall_q <= 1'b0;
      cell_valid_q <= '0;
    end else begin
      lane_stall_q <= stall;
      cell_valid_q <= issue_lane;
    end
  end

  for (genvar l = 0; l < LANES_TOTAL; l++) begin : g_lane
    assign lane_start[l] = !lane_stall_q && holding_q[l] && (work_q[l] <= WORK_WIDTH'(LOOKUP_TAIL + 1));
    assign lane_free[l] = (!holding_q[l] || lane_start[l]) && !cell_valid_q[l];
    assign lane_idle[l] = !holding_q[l] && !cell_valid_q[l] && (work_q[l] == '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        holding_q[l] <= 1'b0;
        work_q[l] <= '0;
      end else begin
        if (cell_valid_q[l]) begin
          holding_q[l] <= 1'b1;
        end else if (lane_start[l]) begin
          holding_q[l] <= 1'b0;
        end
        if (lane_start[l]) begin
          work_q[l] <= WORK_WIDTH'(WORK_CYCLES);
        end else if (!lane_stall_q && work_q[l] != '0) begin
          work_q[l] <= work_q[l] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(cell_valid_q[l] && holding_q[l] && !lane_start[l])) else $error("lane %0d holding register overrun", l);
      end
    end
  end

  assign all_idle = &lane_idle;

  // issue decision
  logic [LANES_TOTAL-1:0] lane_pointer_q;
  logic [LANES_TOTAL-1:0] next_pointer;
  logic free_first;
  logic free_second;
  logic match_first;
  logic match_second;
  logic issue_first;
  logic issue_second;
  logic change_needed;

  assign next_pointer = {lane_pointer_q[LANES_TOTAL-2:0], lane_pointer_q[LANES_TOTAL-1]};
  assign free_first = |(lane_pointer_q & lane_free);
  assign free_second = |(next_pointer & lane_free);
  assign match_first = !head_first[0] || (loaded_valid_q && loaded_set_q == head_set[1:0]);
  assign match_second = !head_first[1] || (loaded_valid_q && loaded_set_q == head_set[3:2]);
  assign issue_first = (state_q == RUNNING) && head_valid[0] && match_first && free_first && issue_room;
  assign issue_second = issue_first && head_valid[1] && match_second && free_second;
  assign change_needed = (state_q == RUNNING) && head_valid[0] && !match_first;
  assign issue_lane = (issue_first ? lane_pointer_q : '0) | (issue_second ? next_pointer : '0);
  assign head_take = {issue_second, issue_first};

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer_q <= LANES_TOTAL'(1);
    end else if (issue_second) begin
      lane_pointer_q <= {next_pointer[LANES_TOTAL-2:0], next_pointer[LANES_TOTAL-1]};
    end else if (issue_first) begin
      lane_pointer_q <= next_pointer;
    end
  end

  // lane ports
  // two groups issued together always go to lanes of opposite parity, which lets the lanes of one
  // parity in an engine share a group register. a lane takes cell_group only with its own cell_valid.
  localparam int ENGINE_LANES = LANES_TOTAL / 4;

  logic [47:0] group_q [8];
  logic [7:0] mode_q;

  for (genvar r = 0; r < 8; r++) begin : g_group
    logic [LANES_TOTAL-1:0] served;

    for (genvar l = 0; l < LANES_TOTAL; l++) begin : g_served
      assign served[l] = (l / ENGINE_LANES == r / 2) && (l % 2 == r % 2);
    end

    always_ff @(posedge clk) begin
      if (issue_first && |(lane_pointer_q & served)) begin
        group_q[r] <= head_group[47:0];
        mode_q[r] <= head_mode[0];
      end else if (issue_second && |(next_pointer & served)) begin
        group_q[r] <= head_group[95:48];
        mode_q[r] <= head_mode[1];
      end
    end
  end

  for (genvar l = 0; l < LANES_TOTAL; l++) begin : g_port
    assign cell_group[48*l +: 48] = group_q[2 * (l / ENGINE_LANES) + l % 2];
    assign cell_mode[l] = mode_q[2 * (l / ENGINE_LANES) + l % 2];
  end

  assign cell_valid = cell_valid_q;

  // issue_room allows issue_valid in the same cycle, so these are not registered
  assign issue_valid = head_take;
  assign issue_last = head_last & head_take;

  // table-set change
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RUNNING;
      loaded_valid_q <= 1'b0;
      loaded_set_q <= '0;
      change_set_q <= '0;
      request_q <= 1'b0;
      set_changes_q <= '0;
    end else begin
      if (table_written && table_written_set == loaded_set_q) begin
        loaded_valid_q <= 1'b0;
      end

      case (state_q)
        RUNNING: begin
          if (change_needed) begin
            change_set_q <= head_set[1:0];
            state_q <= DRAINING;
          end
        end

        DRAINING: begin
          if (all_idle) begin
            request_q <= 1'b1;
            state_q <= LOADING;
          end
        end

        LOADING: begin
          if (broadcast_start) begin
            request_q <= 1'b0;
            loaded_set_q <= change_set_q;
            loaded_valid_q <= 1'b1;
            set_changes_q <= set_changes_q + 32'd1;
            state_q <= BROADCASTING;
          end
        end

        // broadcast_active falls two cycles after the last table row leaves, which covers the
        // engine's pin and fan-out registers ahead of the first new lookup
        BROADCASTING: begin
          if (!broadcast_active) begin
            state_q <= RUNNING;
          end
        end

        default: state_q <= RUNNING;
      endcase
    end
  end

  assign broadcast_request = request_q;
  assign broadcast_set = change_set_q;
  assign loaded_valid = loaded_valid_q;
  assign loaded_set = loaded_set_q;
  assign set_changes = set_changes_q;

  // codewords of each set from acceptance to the issue of their last group
  // the issue side reaches the counters a cycle late, which keeps a set busy one cycle longer
  logic [9:0] codewords_q [4];
  logic [1:0] leaving_q [4];
  logic [3:0] lanes_on_set;

  for (genvar s = 0; s < 4; s++) begin : g_set
    logic arriving;

    assign arriving = codeword_accepted && codeword_accepted_set == 2'(s);

    always_ff @(posedge clk) begin
      if (rst) begin
        leaving_q[s] <= '0;
        codewords_q[s] <= '0;
      end else begin
        leaving_q[s] <= 2'(issue_first && head_last[0] && head_set[1:0] == 2'(s))
                      + 2'(issue_second && head_last[1] && head_set[3:2] == 2'(s));
        codewords_q[s] <= codewords_q[s] + 10'(arriving) - 10'(leaving_q[s]);
      end
    end

    assign lanes_on_set[s] = !all_idle && loaded_set_q == 2'(s);
    assign busy[s] = codewords_q[s] != '0 || arriving || lanes_on_set[s];

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (codewords_q[s] + 10'(arriving) >= 10'(leaving_q[s])) else $error("set %0d codeword count underflow", s);
      end
    end
  end

endmodule
