module table_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         core_req,
  input  logic         core_write,
  input  logic [11:0]  core_addr,
  input  logic [1:0]   core_set,
  input  logic [31:0]  core_wdata,
  input  logic [3:0]   core_wstrb,
  output logic         core_ack,
  output logic [31:0]  core_rdata,
  output logic         core_error,

  input  logic         broadcast_request,
  input  logic [1:0]   broadcast_set,
  output logic         broadcast_start,
  output logic         broadcast_active,
  input  logic [3:0]   busy,
  output logic         table_written,
  output logic [1:0]   table_written_set,

  input  logic         loaded_valid,
  input  logic [1:0]   loaded_set,
  input  logic         ingress_not_empty,
  input  logic         egress_not_empty,
  input  logic [31:0]  groups_in,
  input  logic [31:0]  codewords_out,
  input  logic [31:0]  malformed,
  input  logic [31:0]  set_changes,

  output logic         table_write,
  output logic [5:0]   table_row,
  output logic [191:0] table_data
);

  typedef enum logic [2:0] {
    IDLE,
    ANSWER,
    WINDOW_WAIT,
    WINDOW_READ,
    WINDOW_SAMPLE,
    WINDOW_DATA,
    WINDOW_WRITE,
    DONE
  } state_t;

  // macros
  logic [3:0] memory_enable_q;
  logic [3:0] memory_write_q;
  logic [6:0] memory_address_q [4];
  logic [127:0] memory_wdata_q;
  logic [127:0] memory_rdata [4];
  logic [127:0] read_data_q [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_256x128 u_table_set (
      .clk     (clk),
      .ce_in   (memory_enable_q[m]),
      .we_in   (memory_write_q[m]),
      .addr_in ({1'b0, memory_address_q[m]}),
      .wd_in   (memory_wdata_q),
      .rd_out  (memory_rdata[m])
    );

    // loaded every cycle and valid only in the cycle after a read
    always_ff @(posedge clk) begin
      read_data_q[m] <= memory_rdata[m];
    end
  end

  // window access decode
  state_t state_q;
  logic op_write_q;
  logic [11:2] op_addr_q;
  logic [1:0] op_set_q;
  logic [31:0] op_wdata_q;
  logic [3:0] op_wstrb_q;
  logic ack_q;
  logic [31:0] rdata_q;
  logic error_q;
  logic written_q;
  logic withdrawn_q;

  logic [5:0] op_row;
  logic [2:0] op_word;
  logic [1:0] op_macro;
  logic [6:0] op_address;
  logic [1:0] op_lane;
  logic op_in_macro;
  logic window_go;
  logic [127:0] op_word_data;
  logic [127:0] merged;
  logic [31:0] status_word;

  assign op_row = op_addr_q[10:5];
  assign op_word = op_addr_q[4:2];
  assign op_macro = op_word[2] ? (op_set_q ^ 2'd1) : op_set_q;
  assign op_address = {op_word[2], op_row};
  assign op_lane = op_word[2] ? {1'b0, op_word[0]} : op_word[1:0];
  assign op_in_macro = (state_q == WINDOW_READ) || (state_q == WINDOW_SAMPLE) || (state_q == WINDOW_DATA) || (state_q == WINDOW_WRITE);
  assign op_word_data = read_data_q[op_macro];

  always_comb begin
    merged = op_word_data;
    // constant selects: a variable one is a negative shift in the netlist
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (op_lane == 2'(l) && op_wstrb_q[b]) begin
          merged[32*l + 8*b +: 8] = op_wdata_q[8*b +: 8];
        end
      end
    end
  end

  always_comb begin
    case (op_addr_q[4:2])
      3'd2: status_word = {22'd0, egress_not_empty, ingress_not_empty, busy, broadcast_active, loaded_set, loaded_valid};
      3'd4: status_word = groups_in;
      3'd5: status_word = codewords_out;
      3'd6: status_word = malformed;
      3'd7: status_word = set_changes;
      default: status_word = '0;
    endcase
  end

  // broadcast
  logic bc_active_q;
  logic bc_reading_q;
  logic bc_start_q;
  logic [1:0] bc_set_q;
  logic [5:0] bc_row_q;
  logic [2:0] bc_valid_q;
  logic [5:0] bc_stage_row_q [3];
  logic bc_go;
  logic table_write_q;
  logic [5:0] table_row_q;
  logic [191:0] table_data_q;

  // a broadcast waits for a window access already in the macros, and window accesses wait for the broadcast
  assign bc_go = broadcast_request && !bc_active_q && !op_in_macro;
  assign window_go = (state_q == WINDOW_WAIT) && !bc_active_q && !broadcast_request && !(op_write_q && busy[op_set_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      bc_active_q <= 1'b0;
      bc_reading_q <= 1'b0;
      bc_start_q <= 1'b0;
      bc_set_q <= '0;
      bc_row_q <= '0;
      bc_valid_q <= '0;
    end else begin
      bc_start_q <= bc_go;
      if (bc_go) begin
        bc_active_q <= 1'b1;
        bc_reading_q <= 1'b1;
        bc_set_q <= broadcast_set;
        bc_row_q <= '0;
      end else if (bc_reading_q) begin
        bc_row_q <= bc_row_q + 6'd1;
        if (bc_row_q == 6'd63) begin
          bc_reading_q <= 1'b0;
        end
      end else if (bc_valid_q == '0 && !table_write_q) begin
        bc_active_q <= 1'b0;
      end
      bc_valid_q <= {bc_valid_q[1:0], bc_reading_q};
    end
  end

  always_ff @(posedge clk) begin
    bc_stage_row_q[0] <= bc_row_q;
    bc_stage_row_q[1] <= bc_stage_row_q[0];
    bc_stage_row_q[2] <= bc_stage_row_q[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= bc_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    if (bc_valid_q[2]) begin
      table_row_q <= bc_stage_row_q[2];
      table_data_q <= {read_data_q[bc_set_q ^ 2'd1][63:0], read_data_q[bc_set_q]};
    end
  end

  assign table_write = table_write_q;
  assign table_row = table_row_q;
  assign table_data = table_data_q;
  assign broadcast_start = bc_start_q;
  assign broadcast_active = bc_active_q;

  // macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable_q <= '0;
      memory_write_q <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (bc_reading_q) begin
          memory_enable_q[m] <= (2'(m) == bc_set_q) || (2'(m) == (bc_set_q ^ 2'd1));
          memory_write_q[m] <= 1'b0;
        end else if (window_go || (state_q == WINDOW_DATA && op_write_q && !withdrawn_q && core_req)) begin
          memory_enable_q[m] <= 2'(m) == op_macro;
          memory_write_q[m] <= state_q == WINDOW_DATA;
        end else begin
          memory_enable_q[m] <= 1'b0;
          memory_write_q[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (bc_reading_q) begin
        memory_address_q[m] <= {2'(m) != bc_set_q, bc_row_q};
      end else if (window_go) begin
        memory_address_q[m] <= op_address;
      end
    end
    if (state_q == WINDOW_DATA && op_write_q) begin
      memory_wdata_q <= merged;
    end
  end

  // core requests
  // a request whose core_req drops before the answer was withdrawn by a control reset. it is dropped
  // unless its macro access has started, and is never acknowledged, to avoid answering a new request
  // raised after the reset with the old one.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      op_write_q <= 1'b0;
      op_addr_q <= '0;
      op_set_q <= '0;
      op_wdata_q <= '0;
      op_wstrb_q <= '0;
      ack_q <= 1'b0;
      rdata_q <= '0;
      error_q <= 1'b0;
      written_q <= 1'b0;
      withdrawn_q <= 1'b0;
    end else begin
      written_q <= 1'b0;
      if (!core_req && state_q != IDLE && state_q != DONE) begin
        withdrawn_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          withdrawn_q <= 1'b0;
          if (core_req && !ack_q) begin
            op_write_q <= core_write;
            op_addr_q <= core_addr[11:2];
            op_set_q <= core_set;
            op_wdata_q <= core_wdata;
            op_wstrb_q <= core_wstrb;
            state_q <= core_addr[11] && core_addr[4:3] != 2'b11 ? WINDOW_WAIT : ANSWER;
          end
        end

        ANSWER: begin
          if (core_req) begin
            rdata_q <= op_addr_q[11] || op_write_q ? 32'd0 : status_word;
            error_q <= op_addr_q[11] || op_write_q;
            ack_q <= 1'b1;
            state_q <= DONE;
          end else begin
            state_q <= IDLE;
          end
        end

        WINDOW_WAIT: begin
          if (!core_req) begin
            state_q <= IDLE;
          end else if (window_go) begin
            state_q <= WINDOW_READ;
          end
        end

        WINDOW_READ: begin
          state_q <= WINDOW_SAMPLE;
        end

        WINDOW_SAMPLE: begin
          state_q <= WINDOW_DATA;
        end

        WINDOW_DATA: begin
          if (withdrawn_q || !core_req) begin
            state_q <= IDLE;
          end else if (op_write_q) begin
            state_q <= WINDOW_WRITE;
          end else begin
            rdata_q <= op_word_data[32*op_lane +: 32];
            error_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= DONE;
          end
        end

        WINDOW_WRITE: begin
          written_q <= 1'b1;
          if (withdrawn_q || !core_req) begin
            state_q <= IDLE;
          end else begin
            rdata_q <= '0;
            error_q <= 1'b0;
            ack_q <= 1'b1;
            state_q <= DONE;
          end
        end

        DONE: begin
          if (!core_req) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign core_ack = ack_q;
  assign core_rdata = rdata_q;
  assign core_error = error_q;
  assign table_written = written_q;
  assign table_written_set = op_set_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bc_reading_q && op_in_macro)) else $error("broadcast and window access share the macros");
      assert (!(window_go && busy[op_set_q] && op_write_q)) else $error("table write to a busy set");
    end
  end

endmodule
