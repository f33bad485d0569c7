package demapper_model_pkg;

  // types
  typedef logic [191:0] table_row_t;
  typedef table_row_t table_t [64];
  typedef logic [143:0] group_llrs_t;
  typedef logic [63:0] record_t;
  typedef logic [11:0] metric_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
  } beat_t;

  localparam int GROUP_CELLS = 8;
  localparam int PATHS = 4096;
  localparam int LLR_LIMIT = 7;
  localparam int RECORD_LIMIT = 15;

  // api

  // mode 1 is 4.5 bits a cell (24 levels), mode 0 is 3.5 bits (12 levels)
  function automatic int low_bits(bit mode);
    return mode ? 3 : 2;
  endfunction

  function automatic int level_count(bit mode);
    return 3 << low_bits(mode);
  endfunction

  function automatic int llrs_per_group(bit mode);
    return GROUP_CELLS * low_bits(mode) + 12;
  endfunction

  // LLRs of one group in codeword order, clipped, LLR i at [4i +: 4]; the hardware result
  function automatic group_llrs_t group_llrs(table_t table_set, logic [47:0] group, bit mode);
    record_t records [8];
    for (int c = 0; c < GROUP_CELLS; c++)
      records[c] = branch_record(table_set[group[6*c +: 6]], mode);
    return llrs_from_records(records, mode, 12'd0, 12'd0);
  endfunction

  // the same LLRs by full-precision max-log over every word of the group
  function automatic group_llrs_t group_llrs_maxlog(table_t table_set, logic [47:0] group, bit mode);
    int wide [36];
    maxlog_wide(table_set, group, mode, wide);
    return clip_group(wide, mode);
  endfunction

  // beats of one codeword: 64 LLRs a beat, the last beat marked by last and keep
  function automatic void pack_codeword(group_llrs_t groups [$], bit mode, ref beat_t beats [$]);
    int count = llrs_per_group(mode);
    int total = count * groups.size();
    int position = 0;
    beat_t beat = '0;

    beats.delete();
    foreach (groups[g]) begin
      for (int i = 0; i < count; i++) begin
        beat.data[4*(position % 64) +: 4] = groups[g][4*i +: 4];
        position++;
        if (position % 64 == 0) begin
          beat.keep = '1;
          beat.last = (position == total);
          beats.push_back(beat);
          beat = '0;
        end
      end
    end

    if (position % 64 != 0) begin
      for (int b = 0; b < (position % 64) / 2; b++)
        beat.keep[b] = 1'b1;
      beat.last = 1'b1;
      beats.push_back(beat);
    end
  endfunction

  // code

  // high bits of pair p are v = 3a + b of its digits (a, b); the pair (2, 2) is not a codeword
  function automatic bit pair_valid(int a, int b);
    return !(a == 2 && b == 2);
  endfunction

  // word layout: low bits of cell c at [k*c +: k], high bits H[11:0] above them
  function automatic void word_to_levels(logic [35:0] word, bit mode, output int levels [8]);
    int k;
    logic [11:0] high;
    int v;
    int low;

    k = low_bits(mode);
    high = word[8*k +: 12];
    for (int c = 0; c < GROUP_CELLS; c++) begin
      v = int'(high[3*(c/2) +: 3]);
      low = 0;
      for (int j = 0; j < k; j++)
        low |= int'(word[k*c + j]) << j;
      levels[c] = (((c % 2 == 0) ? v / 3 : v % 3) << k) | low;
    end
  endfunction

  // returns 0 when the levels form no codeword
  function automatic bit levels_to_word(int levels [8], bit mode, output logic [35:0] word);
    int k;
    int a;
    int b;

    k = low_bits(mode);
    word = '0;
    for (int c = 0; c < GROUP_CELLS; c++) begin
      if (levels[c] < 0 || levels[c] >= level_count(mode))
        return 1'b0;
      for (int j = 0; j < k; j++)
        word[k*c + j] = 1'((levels[c] >> j) & 1);
    end

    for (int p = 0; p < 4; p++) begin
      a = levels[2*p] >> k;
      b = levels[2*p+1] >> k;
      if (!pair_valid(a, b))
        return 1'b0;
      word[8*k + 3*p +: 3] = 3'(3*a + b);
    end
    return 1'b1;
  endfunction

  // trellis: the state after step c is the digit of cell c; step 0 leaves the fixed start state
  function automatic bit branch_valid(int c, int from, int to);
    if (c == 0)
      return 1'b1;
    if (c % 2 == 1)
      return pair_valid(from, to);
    return 1'b1;
  endfunction

  // paths through the trellis, counted by the forward recursion
  function automatic longint trellis_paths();
    longint count [3];
    longint next [3];
    for (int d = 0; d < 3; d++)
      count[d] = 1;
    for (int c = 1; c < GROUP_CELLS; c++) begin
      for (int d = 0; d < 3; d++) begin
        next[d] = 0;
        for (int s = 0; s < 3; s++)
          if (branch_valid(c, s, d))
            next[d] += count[s];
      end
      count = next;
    end
    return count[0] + count[1] + count[2];
  endfunction

  // branch metrics

  // gamma[d]: best metric of digit d; best[d][j][x]: best of digit d with low bit j = x
  function automatic void cell_branches(table_row_t row, bit mode, output int gamma [3], output int best [3][3][2]);
    int k = low_bits(mode);
    int metric;

    for (int d = 0; d < 3; d++) begin
      gamma[d] = -1;
      for (int j = 0; j < 3; j++) begin
        best[d][j][0] = -1;
        best[d][j][1] = -1;
      end
      for (int low = 0; low < (1 << k); low++) begin
        metric = int'(row[8*((d << k) | low) +: 8]);
        if (metric > gamma[d])
          gamma[d] = metric;
        for (int j = 0; j < k; j++)
          if (metric > best[d][j][(low >> j) & 1])
            best[d][j][(low >> j) & 1] = metric;
      end
    end
  endfunction

  function automatic int saturate(int x, int limit);
    if (x > limit)
      return limit;
    if (x < -limit)
      return -limit;
    return x;
  endfunction

  // best digit [1:0], offsets of the other two digits [9:2] and [17:10], field 3d+j at [18+5n +: 5]
  function automatic record_t branch_record(table_row_t row, bit mode);
    int gamma [3];
    int best [3][3][2];
    int top = 0;
    int slot = 0;
    record_t record = '0;

    cell_branches(row, mode, gamma, best);
    for (int d = 1; d < 3; d++)
      if (gamma[d] > gamma[top])
        top = d;
    record[1:0] = 2'(top);

    for (int d = 0; d < 3; d++) begin
      if (d != top) begin
        record[2 + 8*slot +: 8] = 8'(gamma[top] - gamma[d]);
        slot++;
      end
    end

    for (int d = 0; d < 3; d++)
      for (int j = 0; j < low_bits(mode); j++)
        record[18 + 5*(3*d + j) +: 5] = 5'(saturate(best[d][j][0] - best[d][j][1], RECORD_LIMIT));
    return record;
  endfunction

  // normalized branch metrics (best 0, others minus their offset) and the low-bit differences
  function automatic void decode_record(record_t record, output int gamma [3], output int diff [3][3]);
    int top = int'(record[1:0]);
    int slot = 0;
    for (int d = 0; d < 3; d++) begin
      if (d == top) begin
        gamma[d] = 0;
      end else begin
        gamma[d] = -int'(record[2 + 8*slot +: 8]);
        slot++;
      end
      for (int j = 0; j < 3; j++)
        diff[d][j] = int'($signed(record[18 + 5*(3*d + j) +: 5]));
    end
  endfunction

  // modulo metrics

  // a >= b for 12-bit modulo metrics whose true values lie less than 2,048 apart
  function automatic bit metric_ge(metric_t a, metric_t b);
    metric_t difference = a - b;
    return !difference[11];
  endfunction

  function automatic metric_t metric_max(metric_t a, metric_t b);
    return metric_ge(a, b) ? a : b;
  endfunction

  function automatic int metric_difference(metric_t a, metric_t b);
    metric_t difference = a - b;
    return int'($signed(difference));
  endfunction

  // best forward metric into state d at step c (c = 0 leaves the start state)
  function automatic metric_t predecessor_max(int c, int d, metric_t alpha [3], metric_t start);
    metric_t best;
    bit found = 1'b0;
    if (c == 0)
      return start;
    for (int s = 0; s < 3; s++) begin
      if (branch_valid(c, s, d)) begin
        best = found ? metric_max(best, alpha[s]) : alpha[s];
        found = 1'b1;
      end
    end
    return best;
  endfunction

  // LLRs

  function automatic logic [3:0] clip(int x);
    return 4'(saturate(x, LLR_LIMIT));
  endfunction

  function automatic group_llrs_t clip_group(int wide [36], bit mode);
    group_llrs_t llrs = '0;
    for (int i = 0; i < llrs_per_group(mode); i++)
      llrs[4*i +: 4] = clip(wide[i]);
    return llrs;
  endfunction

  // the recursions of the lane, in 12-bit modulo arithmetic from the records alone
  function automatic void record_wide(record_t records [8], bit mode, metric_t alpha_start, metric_t beta_start, output int wide [36]);
    int k = low_bits(mode);
    int gamma [8][3];
    int diff [8][3][3];
    metric_t alpha_in [8][3];
    metric_t alpha [3];
    metric_t beta [8][3];
    int position = 0;
    bit found;
    metric_t candidate;
    metric_t with_zero;
    metric_t with_one;
    metric_t path;
    int v;

    for (int c = 0; c < GROUP_CELLS; c++) begin
      int g [3];
      int f [3][3];
      decode_record(records[c], g, f);
      for (int d = 0; d < 3; d++) begin
        gamma[c][d] = g[d];
        for (int j = 0; j < 3; j++)
          diff[c][d][j] = f[d][j];
      end
    end

    // forward
    for (int d = 0; d < 3; d++)
      alpha[d] = '0;
    for (int c = 0; c < GROUP_CELLS; c++) begin
      metric_t next [3];
      alpha_in[c] = alpha;
      for (int d = 0; d < 3; d++)
        next[d] = predecessor_max(c, d, alpha, alpha_start) + metric_t'(gamma[c][d]);
      alpha = next;
    end

    // backward, free end
    for (int d = 0; d < 3; d++)
      beta[7][d] = beta_start;
    for (int c = GROUP_CELLS - 1; c > 0; c--) begin
      for (int s = 0; s < 3; s++) begin
        found = 1'b0;
        for (int d = 0; d < 3; d++) begin
          if (branch_valid(c, s, d)) begin
            candidate = metric_t'(gamma[c][d]) + beta[c][d];
            beta[c-1][s] = found ? metric_max(beta[c-1][s], candidate) : candidate;
            found = 1'b1;
          end
        end
      end
    end

    // combiner
    for (int c = 0; c < GROUP_CELLS; c++) begin
      metric_t total [3];
      for (int d = 0; d < 3; d++)
        total[d] = predecessor_max(c, d, alpha_in[c], alpha_start) + metric_t'(gamma[c][d]) + beta[c][d];

      for (int j = 0; j < k; j++) begin
        metric_t zero;
        metric_t one;
        for (int d = 0; d < 3; d++) begin
          with_zero = total[d] + metric_t'(diff[c][d][j] < 0 ? diff[c][d][j] : 0);
          with_one = total[d] - metric_t'(diff[c][d][j] > 0 ? diff[c][d][j] : 0);
          zero = (d == 0) ? with_zero : metric_max(zero, with_zero);
          one = (d == 0) ? with_one : metric_max(one, with_one);
        end
        wide[position++] = metric_difference(zero, one);
      end

      if (c % 2 == 1) begin
        metric_t zero [3];
        metric_t one [3];
        bit zero_found [3];
        bit one_found [3];
        zero_found = '{3{1'b0}};
        one_found = '{3{1'b0}};
        for (int a = 0; a < 3; a++) begin
          for (int b = 0; b < 3; b++) begin
            if (pair_valid(a, b)) begin
              v = 3*a + b;
              path = alpha_in[c][a] + metric_t'(gamma[c][b]) + beta[c][b];
              for (int j = 0; j < 3; j++) begin
                if (((v >> j) & 1) == 1) begin
                  one[j] = one_found[j] ? metric_max(one[j], path) : path;
                  one_found[j] = 1'b1;
                end else begin
                  zero[j] = zero_found[j] ? metric_max(zero[j], path) : path;
                  zero_found[j] = 1'b1;
                end
              end
            end
          end
        end
        for (int j = 0; j < 3; j++)
          wide[position++] = metric_difference(zero[j], one[j]);
      end
    end

    for (int i = position; i < 36; i++)
      wide[i] = 0;
  endfunction

  function automatic group_llrs_t llrs_from_records(record_t records [8], bit mode, metric_t alpha_start, metric_t beta_start);
    int wide [36];
    record_wide(records, mode, alpha_start, beta_start, wide);
    return clip_group(wide, mode);
  endfunction

  // brute force over the 4,096 digit paths; low bits are maximized cell by cell, which is exact
  function automatic void maxlog_wide(table_t table_set, logic [47:0] group, bit mode, output int wide [36]);
    int k = low_bits(mode);
    int gamma [8][3];
    int best [8][3][3][2];
    int high_best [12][2];
    int low_best [8][3][2];
    int position = 0;
    int digits [8];
    int path;
    int v;
    int rest;

    for (int c = 0; c < GROUP_CELLS; c++) begin
      int g [3];
      int b [3][3][2];
      cell_branches(table_set[group[6*c +: 6]], mode, g, b);
      for (int d = 0; d < 3; d++) begin
        gamma[c][d] = g[d];
        for (int j = 0; j < 3; j++) begin
          best[c][d][j][0] = b[d][j][0];
          best[c][d][j][1] = b[d][j][1];
        end
      end
    end

    for (int i = 0; i < 12; i++)
      high_best[i] = '{-1, -1};
    for (int c = 0; c < GROUP_CELLS; c++)
      for (int j = 0; j < 3; j++)
        low_best[c][j] = '{-1, -1};

    for (int high = 0; high < PATHS; high++) begin
      path = 0;
      for (int p = 0; p < 4; p++) begin
        v = (high >> (3*p)) & 7;
        digits[2*p] = v / 3;
        digits[2*p+1] = v % 3;
      end
      for (int c = 0; c < GROUP_CELLS; c++)
        path += gamma[c][digits[c]];

      for (int i = 0; i < 12; i++)
        if (path > high_best[i][(high >> i) & 1])
          high_best[i][(high >> i) & 1] = path;

      for (int c = 0; c < GROUP_CELLS; c++) begin
        rest = path - gamma[c][digits[c]];
        for (int j = 0; j < k; j++)
          for (int x = 0; x < 2; x++)
            if (rest + best[c][digits[c]][j][x] > low_best[c][j][x])
              low_best[c][j][x] = rest + best[c][digits[c]][j][x];
      end
    end

    for (int c = 0; c < GROUP_CELLS; c++) begin
      for (int j = 0; j < k; j++)
        wide[position++] = low_best[c][j][0] - low_best[c][j][1];
      if (c % 2 == 1)
        for (int j = 0; j < 3; j++)
          wide[position++] = high_best[3*(c/2) + j][0] - high_best[3*(c/2) + j][1];
    end
    for (int i = position; i < 36; i++)
      wide[i] = 0;
  endfunction

endpackage
