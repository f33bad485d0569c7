module branch_metric
  import demapper_pkg::*;
(
  input  logic         lane_clk,
  input  logic         rst_q,

  input  logic         row_valid,
  input  cell_tag_t    row_tag,
  input  logic [191:0] row_metrics,

  output logic         branch_valid,
  output cell_tag_t    branch_tag,
  output logic         branch_first,
  output level_t [STATES-1:0] branch_gamma,
  output logic [9*DIFF_WIDTH-1:0] branch_diff
);

  localparam logic signed [LEVEL_WIDTH:0] SPLIT_LIMIT = (LEVEL_WIDTH+1)'(DIFF_LIMIT);

  level_t levels [STATES][8];
  level_t pair_04 [STATES];
  level_t pair_26 [STATES];
  level_t pair_15 [STATES];
  level_t pair_37 [STATES];
  level_t pair_01 [STATES];
  level_t pair_23 [STATES];
  level_t pair_45 [STATES];
  level_t pair_67 [STATES];
  level_t best_zero [STATES][LOW_BITS];
  level_t best_one [STATES][LOW_BITS];
  logic   split_valid_q;
  cell_tag_t split_tag_q;
  level_t best_zero_q [STATES][LOW_BITS];
  level_t best_one_q [STATES][LOW_BITS];
  level_t [STATES-1:0] gamma;
  logic [9*DIFF_WIDTH-1:0] diff;

  // level metrics by digit
  // at 3.5 bits the upper four low values read as 0, which changes no maximum
  always_comb
    for (int digit = 0; digit < STATES; digit++)
      for (int low = 0; low < 8; low++)
        if (row_tag.mode)
          levels[digit][low] = row_metrics[8*(8*digit+low) +: 8];
        else if (low < 4)
          levels[digit][low] = row_metrics[8*(4*digit+low) +: 8];
        else
          levels[digit][low] = '0;

  // best level with each low bit at 0 and at 1
  always_comb
    for (int digit = 0; digit < STATES; digit++) begin
      pair_04[digit] = level_max(levels[digit][0], levels[digit][4]);
      pair_26[digit] = level_max(levels[digit][2], levels[digit][6]);
      pair_15[digit] = level_max(levels[digit][1], levels[digit][5]);
      pair_37[digit] = level_max(levels[digit][3], levels[digit][7]);
      pair_01[digit] = level_max(levels[digit][0], levels[digit][1]);
      pair_23[digit] = level_max(levels[digit][2], levels[digit][3]);
      pair_45[digit] = level_max(levels[digit][4], levels[digit][5]);
      pair_67[digit] = level_max(levels[digit][6], levels[digit][7]);
      best_zero[digit][0] = level_max(pair_04[digit], pair_26[digit]);
      best_one[digit][0] = level_max(pair_15[digit], pair_37[digit]);
      best_zero[digit][1] = level_max(pair_04[digit], pair_15[digit]);
      best_one[digit][1] = level_max(pair_26[digit], pair_37[digit]);
      best_zero[digit][2] = level_max(pair_01[digit], pair_23[digit]);
      best_one[digit][2] = level_max(pair_45[digit], pair_67[digit]);
    end

  always_ff @(posedge lane_clk) begin
    split_valid_q <= row_valid & ~rst_q;
    split_tag_q <= row_tag;
    best_zero_q <= best_zero;
    best_one_q <= best_one;
  end

  // branch metric of each digit
  always_comb
    for (int digit = 0; digit < STATES; digit++)
      gamma[digit] = level_max(best_zero_q[digit][0], best_one_q[digit][0]);

  // saturated low-bit differences
  always_comb
    for (int digit = 0; digit < STATES; digit++)
      for (int bit_index = 0; bit_index < LOW_BITS; bit_index++) begin
        logic signed [LEVEL_WIDTH:0] difference;
        difference = $signed({1'b0, best_zero_q[digit][bit_index]}) - $signed({1'b0, best_one_q[digit][bit_index]});
        if (bit_index == 2 && !split_tag_q.mode)
          diff[DIFF_WIDTH*(3*digit+bit_index) +: DIFF_WIDTH] = '0;
        else if (difference > SPLIT_LIMIT)
          diff[DIFF_WIDTH*(3*digit+bit_index) +: DIFF_WIDTH] = SPLIT_LIMIT[DIFF_WIDTH-1:0];
        else if (difference < -SPLIT_LIMIT)
          diff[DIFF_WIDTH*(3*digit+bit_index) +: DIFF_WIDTH] = DIFF_WIDTH'(-SPLIT_LIMIT);
        else
          diff[DIFF_WIDTH*(3*digit+bit_index) +: DIFF_WIDTH] = difference[DIFF_WIDTH-1:0];
      end

  always_ff @(posedge lane_clk) begin
    branch_valid <= split_valid_q & ~rst_q;
    branch_tag <= split_tag_q;
    branch_first <= split_tag_q.cell_index == 3'd0;
    branch_gamma <= gamma;
    branch_diff <= diff;
  end

endmodule
