module egress_output (
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [3:0]   beat_units,
  output logic         beat_ready,

  output logic         draining,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic [31:0]  codewords_out,
  output logic         buffer_not_empty
);

  localparam int SKID_DEPTH = 4;
  localparam int END_DEPTH = 8;
  localparam int SPILL_WAIT = 8;

  // the first two bytes of a beat are always used, so only bytes 31:2 are kept in flops
  function automatic logic [31:2] keep_bytes(logic last, logic [3:0] units);
    logic [31:2] used;
    for (int j = 1; j < 16; j++)
      used[2*j +: 2] = {2{!last || 4'(j) <= units}};
    return used;
  endfunction

  logic [31:2]  keep;

  // skid, entry 0 is the oldest
  logic [255:0] skid_data [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic [3:0]   skid_units [SKID_DEPTH];
  logic [2:0]   skid_count;
  logic [2:0]   skid_count_next;
  logic [2:0]   push_index;
  logic         skid_push;
  logic         skid_pop;

  logic         accept;
  logic         out_free;
  logic         out_blocked;
  logic         from_skid;
  logic         from_beat;

  // buffer state
  logic         buffer_active;
  logic         draining_next;
  logic         finish;
  logic         spill_start;
  logic [3:0]   blocked_cycles;
  logic         start_write;
  logic         start_read;

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_address;
  logic [127:0] mem_read_data;
  logic [127:0] mem_write_data;

  logic [7:0]   write_pointer;
  logic [7:0]   write_pointer_next;
  logic [7:0]   issue_pointer;
  logic [7:0]   issue_pointer_next;
  logic [7:0]   commit_pointer;
  logic [7:0]   commit_pointer_next;
  logic         write_first;
  logic         write_second;
  logic         read_first;
  logic         read_second;

  logic         fetch_valid;
  logic         fetch_word;
  logic         read_valid;
  logic         read_word;
  logic [127:0] read_data;
  logic         land_low;
  logic         land_high;
  logic         drop;

  // codeword ends held in the buffer
  logic [6:0]   end_address [END_DEPTH];
  logic [3:0]   end_units [END_DEPTH];
  logic [3:0]   end_write;
  logic [3:0]   end_read;
  logic [3:0]   end_count;
  logic [3:0]   end_count_next;
  logic         end_push;
  logic         end_pop;
  logic         end_match;

  // flow between packer, skid and output register
  assign out_blocked = m_axis_tvalid && !m_axis_tready;
  assign out_free = !out_blocked;
  assign beat_ready = skid_count != 3'(SKID_DEPTH);
  assign accept = beat_valid && beat_ready;
  assign from_skid = !buffer_active && out_free && skid_count != 3'd0;
  assign from_beat = !buffer_active && out_free && skid_count == 3'd0 && accept;

  assign skid_pop = from_skid || write_second;
  assign skid_push = accept && !from_beat;
  assign push_index = skid_count - 3'(skid_pop);
  assign skid_count_next = skid_count + 3'(skid_push) - 3'(skid_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_push && push_index == 3'(i)) begin
        skid_data[i] <= beat_data;
        skid_last[i] <= beat_last;
        skid_units[i] <= beat_units;
      end else if (skid_pop && i < SKID_DEPTH - 1) begin
        skid_data[i] <= skid_data[i+1];
        skid_last[i] <= skid_last[i+1];
        skid_units[i] <= skid_units[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_count <= '0;
    else
      skid_count <= skid_count_next;
  end

  // output register
  always_ff @(posedge clk) begin
    if (from_skid) begin
      m_axis_tdata <= skid_data[0];
    end else if (from_beat) begin
      m_axis_tdata <= beat_data;
    end else begin
      if (land_low)
        m_axis_tdata[127:0] <= read_data;
      if (land_high)
        m_axis_tdata[255:128] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      keep <= '1;
    end else if (from_skid) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= skid_last[0];
      keep <= keep_bytes(skid_last[0], skid_units[0]);
    end else if (from_beat) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= beat_last;
      keep <= keep_bytes(beat_last, beat_units);
    end else if (land_high) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= end_match;
      keep <= keep_bytes(end_match, end_units[end_read[2:0]]);
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  assign m_axis_tkeep = {keep, 2'b11};

  always_ff @(posedge clk) begin
    if (rst)
      codewords_out <= '0;
    else if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
      codewords_out <= codewords_out + 32'd1;
  end

  // beats enter the buffer only after the output has been held for eight cycles,
  // because every trip through the single-port macro costs output cycles
  always_ff @(posedge clk) begin
    if (rst || !out_blocked)
      blocked_cycles <= '0;
    else if (blocked_cycles != 4'(SPILL_WAIT))
      blocked_cycles <= blocked_cycles + 4'd1;
  end

  assign spill_start = !buffer_active && blocked_cycles == 4'(SPILL_WAIT) && skid_count != 3'd0;
  assign finish = draining && commit_pointer == write_pointer && !mem_we;
  assign draining_next = (draining || (buffer_active && out_free)) && !finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_active <= 1'b0;
      draining <= 1'b0;
    end else begin
      buffer_active <= (buffer_active && !finish) || start_write;
      draining <= draining_next;
    end
  end

  // the port is scheduled one cycle ahead, so every macro input leaves a flop
  assign write_first = mem_ce && mem_we && !mem_address[0];
  assign write_second = mem_ce && mem_we && mem_address[0];
  assign read_first = mem_ce && !mem_we && !mem_address[0];
  assign read_second = mem_ce && !mem_we && mem_address[0];

  assign write_pointer_next = write_pointer + 8'(write_second);
  assign issue_pointer_next = drop ? commit_pointer : issue_pointer + 8'(read_second);
  assign commit_pointer_next = commit_pointer + 8'(land_high);

  assign start_read = draining_next && !drop && out_free && issue_pointer_next != write_pointer_next;
  assign start_write = !draining && !draining_next && (buffer_active || spill_start) && skid_count_next != 3'd0
                       && write_pointer_next - commit_pointer != 8'd128 && end_count_next != 4'(END_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_address <= '0;
    end else if (write_first) begin
      mem_ce <= 1'b1;
      mem_we <= 1'b1;
      mem_address <= {write_pointer[6:0], 1'b1};
    end else if (read_first && !drop) begin
      mem_ce <= 1'b1;
      mem_we <= 1'b0;
      mem_address <= {issue_pointer[6:0], 1'b1};
    end else if (start_read) begin
      mem_ce <= 1'b1;
      mem_we <= 1'b0;
      mem_address <= {issue_pointer_next[6:0], 1'b0};
    end else if (start_write) begin
      mem_ce <= 1'b1;
      mem_we <= 1'b1;
      mem_address <= {write_pointer_next[6:0], 1'b0};
    end else begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      commit_pointer <= '0;
      buffer_not_empty <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      issue_pointer <= issue_pointer_next;
      commit_pointer <= commit_pointer_next;
      buffer_not_empty <= write_pointer_next != commit_pointer_next;
    end
  end

  assign mem_write_data = mem_address[0] ? skid_data[0][255:128] : skid_data[0][127:0];

  sram_256x128 u_buffer (
    .clk     (clk),
    .ce_in   (mem_ce),
    .we_in   (mem_we),
    .addr_in (mem_address),
    .wd_in   (mem_write_data),
    .rd_out  (mem_read_data)
  );

  // read data lands in the output register word 0 first, and a word 0 that finds
  // the output register still full is dropped and its beat read again
  assign land_low = read_valid && !read_word && out_free;
  assign land_high = read_valid && read_word;
  assign drop = read_valid && !read_word && out_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fetch_valid <= mem_ce && !mem_we && !drop;
      read_valid <= fetch_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    fetch_word <= mem_address[0];
    read_word <= fetch_word;
  end

  always_ff @(posedge clk)
    read_data <= mem_read_data;

  // codeword ends
  assign end_push = write_second && skid_last[0];
  assign end_match = end_count != 4'd0 && end_address[end_read[2:0]] == commit_pointer[6:0];
  assign end_pop = land_high && end_match;
  assign end_count = end_write - end_read;
  assign end_count_next = end_count + 4'(end_push) - 4'(end_pop);

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_address[end_write[2:0]] <= write_pointer[6:0];
      end_units[end_write[2:0]] <= skid_units[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_write <= '0;
      end_read <= '0;
    end else begin
      end_write <= end_write + 4'(end_push);
      end_read <= end_read + 4'(end_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(beat_valid && beat_ready && skid_count_next > 3'(SKID_DEPTH)))
        else $error("egress skid overflow");
      assert (!(from_skid && write_second))
        else $error("egress skid popped twice");
      assert (end_count <= 4'(END_DEPTH))
        else $error("codeword end fifo overflow");
      assert (!(write_second && write_pointer - commit_pointer == 8'd128))
        else $error("egress buffer overflow");
    end
  end

endmodule
