module ingress #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [3:0]   s_axis_tuser,
  output logic         s_axis_tready,

  input  logic         control_enable,
  input  logic [3:0]   control_modes,

  output logic [1:0]   head_valid,
  output logic [95:0]  head_group,
  output logic [1:0]   head_first,
  output logic [1:0]   head_last,
  output logic [3:0]   head_set,
  output logic [1:0]   head_mode,
  input  logic [1:0]   head_take,

  output logic         codeword_accepted,
  output logic [1:0]   codeword_accepted_set,
  output logic [31:0]  groups_in,
  output logic [31:0]  malformed,
  output logic         buffer_not_empty
);

  localparam int BEAT_BITS = 102;
  localparam int ENTRY_BITS = 53;
  localparam int QUEUE_INDEX = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = QUEUE_INDEX + 2;
  localparam int BUFFER_DEPTH = 256;

  // stored beat: cells [95:0], first 96, last 97, one group 98, set 100:99, mode 101
  // queue entry: group [47:0], first 48, last 49, set 51:50, mode 52

  // beat at the port
  logic tready_q;
  logic in_codeword_q;
  logic [1:0] codeword_set_q;
  logic codeword_mode_q;
  logic accept;
  logic port_first;
  logic port_one_group;
  logic [1:0] port_set;
  logic port_mode;
  logic [95:0] port_cells;
  logic [15:0] port_high_bits;
  logic port_malformed;

  assign accept = s_axis_tvalid && tready_q;
  assign port_first = !in_codeword_q;
  assign port_one_group = s_axis_tlast && !s_axis_tkeep[8];
  assign port_set = port_first ? s_axis_tuser[1:0] : codeword_set_q;
  assign port_mode = port_first ? control_modes[s_axis_tuser[1:0]] : codeword_mode_q;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      port_cells[6*c +: 6] = s_axis_tdata[8*c +: 6];
      port_high_bits[c] = |s_axis_tdata[8*c+6 +: 2];
    end
  end

  // bits 7:6 of cells 8 to 15 count only when the beat carries two groups
  always_comb begin
    port_malformed = |port_high_bits[7:0];
    if (!port_one_group && |port_high_bits[15:8]) begin
      port_malformed = 1'b1;
    end
    if (s_axis_tlast) begin
      if (s_axis_tkeep != 16'hFFFF && s_axis_tkeep != 16'h00FF) begin
        port_malformed = 1'b1;
      end
    end else if (s_axis_tkeep != 16'hFFFF) begin
      port_malformed = 1'b1;
    end
    if (port_first && |s_axis_tuser[3:2]) begin
      port_malformed = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_codeword_q <= 1'b0;
      codeword_set_q <= '0;
      codeword_mode_q <= 1'b0;
    end else if (accept) begin
      in_codeword_q <= !s_axis_tlast;
      codeword_set_q <= port_set;
      codeword_mode_q <= port_mode;
    end
  end

  // counters
  logic accepted_q;
  logic accepted_first_q;
  logic accepted_one_group_q;
  logic accepted_malformed_q;
  logic [1:0] accepted_set_q;
  logic [31:0] groups_in_q;
  logic [31:0] malformed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
      accepted_first_q <= 1'b0;
      accepted_one_group_q <= 1'b0;
      accepted_malformed_q <= 1'b0;
      accepted_set_q <= '0;
      groups_in_q <= '0;
      malformed_q <= '0;
    end else begin
      accepted_q <= accept;
      accepted_first_q <= accept && port_first;
      accepted_one_group_q <= port_one_group;
      accepted_malformed_q <= accept && port_malformed;
      accepted_set_q <= port_set;
      if (accepted_q) begin
        groups_in_q <= groups_in_q + (accepted_one_group_q ? 32'd1 : 32'd2);
      end
      if (accepted_malformed_q) begin
        malformed_q <= malformed_q + 32'd1;
      end
    end
  end

  assign codeword_accepted = accepted_first_q;
  assign codeword_accepted_set = accepted_set_q;
  assign groups_in = groups_in_q;
  assign malformed = malformed_q;

  // stage register
  logic stage_valid_q;
  logic [BEAT_BITS-1:0] stage_beat_q;
  logic stage_leaves;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else if (accept) begin
      stage_valid_q <= 1'b1;
    end else if (stage_leaves) begin
      stage_valid_q <= 1'b0;
    end
  end

  // the stage always empties in a cycle with tready high, which lets it load on tready alone and
  // keeps s_axis_tvalid off the enable of its 102 flops
  always_ff @(posedge clk) begin
    if (tready_q) begin
      stage_beat_q <= {port_mode, port_set, port_one_group, s_axis_tlast, port_first, port_cells};
    end
  end

  // buffer macro and its queue
  logic [8:0] buffer_count_q;
  logic [7:0] buffer_write_q;
  logic [7:0] buffer_read_q;
  logic memory_enable_q;
  logic memory_write_q;
  logic [7:0] memory_address_q;
  logic [BEAT_BITS-1:0] memory_wdata_q;
  logic [127:0] memory_rdata;
  logic read_sampled_q;
  logic read_valid_q;
  logic [BEAT_BITS-1:0] read_beat_q;
  logic draining_q;
  logic [QUEUE_INDEX:0] queue_count_q;
  logic [1:0] reads_pending;
  logic [COUNT_WIDTH-1:0] queue_reserved;
  logic stage_groups_fit;
  logic macro_idle;
  logic can_read;
  logic do_bypass;
  logic do_read;
  logic do_write;

  assign reads_pending = 2'(memory_enable_q && !memory_write_q) + 2'(read_sampled_q) + 2'(read_valid_q);
  assign queue_reserved = COUNT_WIDTH'(queue_count_q) + COUNT_WIDTH'({reads_pending, 1'b0});
  assign macro_idle = (buffer_count_q == 9'd0) && (reads_pending == 2'd0);
  assign stage_groups_fit = COUNT_WIDTH'(queue_count_q) + (stage_beat_q[98] ? COUNT_WIDTH'(1) : COUNT_WIDTH'(2)) <= COUNT_WIDTH'(QUEUE_DEPTH);
  assign can_read = (buffer_count_q != 9'd0) && (queue_reserved + COUNT_WIDTH'(2) <= COUNT_WIDTH'(QUEUE_DEPTH));

  // reads win over writes once the macro is draining, and the stage holds its beat meanwhile
  assign do_bypass = stage_valid_q && macro_idle && stage_groups_fit;
  assign do_read = can_read && (draining_q || !stage_valid_q);
  assign do_write = stage_valid_q && !do_bypass && !do_read && (buffer_count_q != 9'(BUFFER_DEPTH));
  assign stage_leaves = do_bypass || do_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count_q <= '0;
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      memory_enable_q <= 1'b0;
      memory_write_q <= 1'b0;
      read_sampled_q <= 1'b0;
      read_valid_q <= 1'b0;
      draining_q <= 1'b0;
    end else begin
      memory_enable_q <= do_read || do_write;
      memory_write_q <= do_write;
      read_sampled_q <= memory_enable_q && !memory_write_q;
      read_valid_q <= read_sampled_q;
      if (do_write) begin
        buffer_write_q <= buffer_write_q + 8'd1;
      end
      if (do_read) begin
        buffer_read_q <= buffer_read_q + 8'd1;
      end
      buffer_count_q <= buffer_count_q + 9'(do_write) - 9'(do_read);
      if (can_read) begin
        draining_q <= 1'b1;
      end else if (macro_idle) begin
        draining_q <= 1'b0;
      end
    end
  end

  // data registers load every cycle and are read only in the cycles that hold valid data
  always_ff @(posedge clk) begin
    memory_address_q <= do_read ? buffer_read_q : buffer_write_q;
    memory_wdata_q <= stage_beat_q;
    read_beat_q <= memory_rdata[BEAT_BITS-1:0];
  end

  sram_256x128 u_buffer (
    .clk     (clk),
    .ce_in   (memory_enable_q),
    .we_in   (memory_write_q),
    .addr_in (memory_address_q),
    .wd_in   ({{(128-BEAT_BITS){1'b0}}, memory_wdata_q}),
    .rd_out  (memory_rdata)
  );

  assign buffer_not_empty = buffer_count_q != 9'd0;

  // tready is registered and may rise only when the stage is certain to be free at the next edge
  logic buffer_has_room;
  logic next_first;
  logic ready_next;

  assign buffer_has_room = (buffer_count_q + 9'(do_write)) <= 9'(BUFFER_DEPTH - 2);
  assign next_first = accept ? s_axis_tlast : !in_codeword_q;
  assign ready_next = (control_enable || !next_first) && !(can_read || (draining_q && !macro_idle)) && buffer_has_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ready_next;
    end
  end

  assign s_axis_tready = tready_q;

  // group queue
  logic [ENTRY_BITS-1:0] queue_q [QUEUE_DEPTH];
  logic [QUEUE_INDEX-1:0] queue_write_q;
  logic [QUEUE_INDEX-1:0] queue_read_q;
  logic push;
  logic [BEAT_BITS-1:0] push_beat;
  logic push_two;
  logic [ENTRY_BITS-1:0] push_entry [2];
  logic [1:0] pop_count;

  assign push = do_bypass || read_valid_q;
  assign push_beat = read_valid_q ? read_beat_q : stage_beat_q;
  assign push_two = !push_beat[98];
  assign push_entry[0] = {push_beat[101], push_beat[100:99], push_beat[97] && push_beat[98], push_beat[96], push_beat[47:0]};
  assign push_entry[1] = {push_beat[101], push_beat[100:99], push_beat[97], 1'b0, push_beat[95:48]};
  assign pop_count = 2'(head_take[0]) + 2'(head_take[1]);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[queue_write_q] <= push_entry[0];
      if (push_two) begin
        queue_q[QUEUE_INDEX'(queue_write_q + 1'b1)] <= push_entry[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        queue_write_q <= queue_write_q + (push_two ? QUEUE_INDEX'(2) : QUEUE_INDEX'(1));
      end
      queue_read_q <= queue_read_q + QUEUE_INDEX'(pop_count);
      queue_count_q <= queue_count_q + (push ? (push_two ? (QUEUE_INDEX+1)'(2) : (QUEUE_INDEX+1)'(1)) : '0) - (QUEUE_INDEX+1)'(pop_count);
    end
  end

  logic [ENTRY_BITS-1:0] head_entry [2];

  assign head_entry[0] = queue_q[queue_read_q];
  assign head_entry[1] = queue_q[QUEUE_INDEX'(queue_read_q + 1'b1)];
  assign head_valid[0] = queue_count_q != '0;
  assign head_valid[1] = queue_count_q > (QUEUE_INDEX+1)'(1);

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      head_group[48*i +: 48] = head_entry[i][47:0];
      head_first[i] = head_entry[i][48];
      head_last[i] = head_entry[i][49];
      head_set[2*i +: 2] = head_entry[i][51:50];
      head_mode[i] = head_entry[i][52];
    end
  end

  // protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tready_q && stage_valid_q && !stage_leaves)) else $error("ingress stage held while tready is high");
      assert (!(push && do_bypass && read_valid_q)) else $error("ingress bypass overtakes a read");
      assert (int'(queue_count_q) + (push ? (push_two ? 2 : 1) : 0) - int'(pop_count) <= QUEUE_DEPTH) else $error("ingress queue overflow");
      assert (!(head_take[1] && !head_take[0])) else $error("second group taken alone");
      assert (!(head_take[0] && !head_valid[0]) && !(head_take[1] && !head_valid[1])) else $error("take from an empty queue");
    end
  end

endmodule
