module egress_packer #(
  parameter int LANES_TOTAL = 12
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [LANES_TOTAL-1:0]     slot_full,
  input  logic [LANES_TOTAL-1:0]     slot_mode,
  input  logic [LANES_TOTAL-1:0]     slot_waited,
  input  logic [144*LANES_TOTAL-1:0] slot_group,
  output logic [LANES_TOTAL-1:0]     slot_read,

  input  logic                       one_ready,
  input  logic                       two_ready,
  input  logic                       odd,
  input  logic                       last_even,
  input  logic                       last_odd,
  output logic [1:0]                 pop_count,

  output logic                       beat_valid,
  output logic [255:0]               beat_data,
  output logic                       beat_last,
  output logic [3:0]                 beat_units,
  input  logic                       beat_ready
);

  localparam int PAIRS = LANES_TOTAL / 2;

  // 3.5-bit groups drop the third low-bit nibble of every cell
  function automatic logic [143:0] compact(logic [143:0] wide, logic mode);
    logic [143:0] narrow;
    narrow = '0;
    for (int p = 0; p < 4; p++) begin
      narrow[28*p +: 8] = wide[36*p +: 8];
      narrow[28*p + 8 +: 8] = wide[36*p + 12 +: 8];
      narrow[28*p + 16 +: 12] = wide[36*p + 24 +: 12];
    end
    return mode ? wide : narrow;
  endfunction

  // selection state
  logic [PAIRS-1:0]     pair_select;
  logic [PAIRS-1:0]     pair_data;
  logic [3:0]           fill;

  logic                 full_even;
  logic                 full_odd;
  logic                 mode_even;
  logic                 mode_odd;
  logic                 waited_even;
  logic                 room_for_two;
  logic                 take_odd;
  logic                 take_even;
  logic                 take_both;
  logic                 decide;
  logic [4:0]           take_units;
  logic [4:0]           take_end;
  logic                 take_last;
  logic                 take_mode;

  // decision register, holding the chosen groups
  logic                 d_valid;
  logic [143:0]         d_even;
  logic [143:0]         d_odd;
  logic                 d_swap;
  logic                 d_two;
  logic                 d_mode;
  logic [3:0]           d_shift;
  logic [4:0]           d_end;
  logic                 d_last;
  logic                 d_free;
  logic                 d_consume;
  logic                 d_emits;

  // assembly
  logic [255:0]         residue;
  logic                 flush_pending;
  logic [3:0]           flush_units;
  logic [511:0]         window;

  logic [143:0]         even_group;
  logic [143:0]         odd_group;
  logic [143:0]         first_group;
  logic [143:0]         second_group;
  logic [287:0]         block;

  // choose the next groups in stream order
  always_comb begin
    full_even = 1'b0;
    full_odd = 1'b0;
    mode_even = 1'b0;
    mode_odd = 1'b0;
    waited_even = 1'b0;
    for (int k = 0; k < PAIRS; k++) begin
      full_even = full_even | (slot_full[2*k] & pair_select[k]);
      full_odd = full_odd | (slot_full[2*k+1] & pair_select[k]);
      mode_even = mode_even | (slot_mode[2*k] & pair_select[k]);
      mode_odd = mode_odd | (slot_mode[2*k+1] & pair_select[k]);
      waited_even = waited_even | (slot_waited[2*k] & pair_select[k]);
    end
  end

  assign room_for_two = !mode_even || fill <= 4'd13;

  // an even group goes alone only when its partner cannot join it, or has
  // already kept it waiting for a cycle
  assign take_odd = odd && full_odd && one_ready;
  assign take_both = !odd && full_even && full_odd && two_ready && !last_even && room_for_two;
  assign take_even = take_both || (!odd && full_even && one_ready && (last_even || !two_ready || !room_for_two || waited_even));
  assign decide = d_free && (take_odd || take_even);

  assign take_mode = odd ? mode_odd : mode_even;
  assign take_units = take_both ? (mode_even ? 5'd18 : 5'd14) : (take_mode ? 5'd9 : 5'd7);
  assign take_end = {1'b0, fill} + take_units;
  assign take_last = odd || take_both ? last_odd : last_even;

  assign pop_count = decide ? (take_both ? 2'd2 : 2'd1) : 2'd0;

  // pair_data repeats pair_select for the group multiplexer, so that its load
  // stays off the decision path
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_select <= PAIRS'(1);
      pair_data <= PAIRS'(1);
      fill <= '0;
    end else if (decide) begin
      if (take_odd || take_both) begin
        pair_select <= {pair_select[PAIRS-2:0], pair_select[PAIRS-1]};
        pair_data <= {pair_data[PAIRS-2:0], pair_data[PAIRS-1]};
      end
      fill <= take_last ? 4'd0 : take_end[3:0];
    end
  end

  assign d_free = !d_valid || d_consume;

  always_ff @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else if (d_free)
      d_valid <= decide;
  end

  // read the chosen slots as the decision is taken, which frees them at once
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      slot_read[2*k] = decide && pair_select[k] && !odd;
      slot_read[2*k+1] = decide && pair_select[k] && (odd || take_both);
    end
  end

  always_comb begin
    even_group = '0;
    odd_group = '0;
    for (int k = 0; k < PAIRS; k++) begin
      even_group = even_group | (slot_group[288*k +: 144] & {144{pair_data[k]}});
      odd_group = odd_group | (slot_group[288*k + 144 +: 144] & {144{pair_data[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      d_even <= even_group;
      d_odd <= odd_group;
      d_swap <= odd;
      d_two <= take_both;
      d_mode <= take_mode;
      d_shift <= fill;
      d_end <= take_end;
      d_last <= take_last;
    end
  end

  // place the groups behind the residue and cut beats
  assign first_group = compact(d_swap ? d_odd : d_even, d_mode);
  assign second_group = d_two ? compact(d_odd, d_mode) : '0;
  assign block = {144'b0, first_group} | (d_mode ? {second_group, 144'b0} : {32'b0, second_group, 112'b0});

  // while the residue leaves as a last beat, a block that starts the next
  // codeword and cuts no beat of its own is taken in the same cycle
  assign window = ({224'b0, block} << {d_shift, 4'b0}) | {256'b0, residue & {256{!flush_pending}}};

  assign d_emits = d_end[4] || d_last;
  assign d_consume = d_valid && (flush_pending ? !d_emits && beat_ready : !d_emits || beat_ready);

  assign beat_valid = flush_pending || (d_valid && d_emits);
  assign beat_data = flush_pending ? residue : window[255:0];
  assign beat_last = flush_pending || (d_last && d_end <= 5'd16);
  assign beat_units = flush_pending ? flush_units : d_end[3:0] - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      residue <= '0;
      flush_pending <= 1'b0;
    end else if (flush_pending) begin
      if (d_consume)
        residue <= window[255:0];
      else if (beat_ready)
        residue <= '0;
      if (beat_ready)
        flush_pending <= 1'b0;
    end else if (d_consume) begin
      if (d_last && d_end <= 5'd16)
        residue <= '0;
      else if (d_end[4])
        residue <= window[511:256];
      else
        residue <= window[255:0];
      flush_pending <= d_last && d_end > 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (d_consume)
      flush_units <= d_end[3:0] - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst && decide && take_both) begin
      assert (mode_even == mode_odd)
        else $error("groups of one codeword differ in mode");
    end
    if (!rst && flush_pending && d_consume) begin
      assert (d_shift == 4'd0)
        else $error("block taken beside a flush does not start a codeword");
    end
  end

endmodule
