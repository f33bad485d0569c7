module model_check_tb;
  import demapper_model_pkg::*;

  int errors = 0;
  int groups = 1250;
  int seed = 1;
  longint llr_count [2];
  longint open_count [2];
  longint saturated_fields [2];

  // cell styles
  localparam int UNIFORM = 0;
  localparam int NEAR_FLAT = 1;
  localparam int EXTREME = 2;
  localparam int FLAT = 3;
  localparam int PEAKED = 4;
  localparam int SPARSE = 5;
  localparam int STYLES = 6;

  function automatic table_row_t random_row(int style, bit mode);
    table_row_t row = '0;
    int base = $urandom_range(0, 255);
    int spread = 1 << $urandom_range(0, 4);
    int center = $urandom_range(0, level_count(mode) - 1);
    int slope = $urandom_range(1, 40);
    int metric;

    for (int level = 0; level < 24; level++) begin
      case (style)
        UNIFORM: metric = $urandom_range(0, 255);
        NEAR_FLAT: metric = base + $urandom_range(0, spread - 1) - spread / 2;
        EXTREME: metric = $urandom_range(0, 1) * 255;
        FLAT: metric = base;
        PEAKED: metric = 255 - slope * (level > center ? level - center : center - level) + $urandom_range(0, 7);
        default: metric = ($urandom_range(0, 7) == 0) ? $urandom_range(0, 255) : 0;
      endcase
      if (metric < 0)
        metric = 0;
      if (metric > 255)
        metric = 255;
      row[8*level +: 8] = 8'(metric);
    end
    return row;
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 10)
      $error("%s", what);
  endfunction

  // one group against brute force, with modulo start offsets 0 and random
  task automatic check_group(table_t table_set, logic [47:0] group, bit mode);
    group_llrs_t expected;
    group_llrs_t seen;
    group_llrs_t shifted;
    record_t records [8];
    int wide [36];

    maxlog_wide(table_set, group, mode, wide);
    expected = clip_group(wide, mode);
    seen = group_llrs(table_set, group, mode);
    for (int c = 0; c < 8; c++)
      records[c] = branch_record(table_set[group[6*c +: 6]], mode);
    shifted = llrs_from_records(records, mode, 12'($urandom), 12'($urandom));

    if (seen !== expected)
      fail($sformatf("mode %0d group %h: record LLRs %h, max-log %h", mode, group, seen, expected));
    if (shifted !== expected)
      fail($sformatf("mode %0d group %h: shifted record LLRs %h, max-log %h", mode, group, shifted, expected));

    for (int i = 0; i < llrs_per_group(mode); i++) begin
      llr_count[mode]++;
      if (wide[i] > -LLR_LIMIT && wide[i] < LLR_LIMIT)
        open_count[mode]++;
    end
    for (int c = 0; c < 8; c++)
      for (int n = 0; n < 9; n++)
        if (records[c][18 + 5*n +: 5] == 5'd15 || records[c][18 + 5*n +: 5] == 5'd17)
          saturated_fields[mode]++;
  endtask

  task automatic check_paths();
    int valid = 0;
    int digits [8];
    int rest;
    bit ok;

    if (trellis_paths() != longint'(PATHS))
      fail($sformatf("trellis has %0d paths", trellis_paths()));

    for (int n = 0; n < 6561; n++) begin
      rest = n;
      ok = 1'b1;
      for (int c = 0; c < 8; c++) begin
        digits[c] = rest % 3;
        rest = rest / 3;
      end
      for (int c = 1; c < 8; c++)
        ok &= branch_valid(c, digits[c-1], digits[c]);
      valid += ok;
    end
    if (valid != PATHS)
      fail($sformatf("%0d digit sequences pass the trellis", valid));
  endtask

  // words to levels and back, and every codeword level tuple reached once
  task automatic check_bijection(bit mode);
    int k = low_bits(mode);
    int levels [8];
    int back [8];
    logic [35:0] word;
    logic [35:0] again;
    int valid = 0;
    int rest;

    for (int high = 0; high < PATHS; high++) begin
      for (int trial = 0; trial < 4; trial++) begin
        word = '0;
        word[8*k +: 12] = 12'(high);
        for (int b = 0; b < 8*k; b++)
          word[b] = (trial == 0) ? 1'b0 : (trial == 1) ? 1'b1 : 1'($urandom);
        word_to_levels(word, mode, levels);
        if (!levels_to_word(levels, mode, again) || again !== word)
          fail($sformatf("mode %0d word %h returns as %h", mode, word, again));
      end
    end

    for (int n = 0; n < 6561; n++) begin
      rest = n;
      for (int c = 0; c < 8; c++) begin
        levels[c] = ((rest % 3) << k) | $urandom_range(0, (1 << k) - 1);
        rest = rest / 3;
      end
      if (levels_to_word(levels, mode, word)) begin
        valid++;
        word_to_levels(word, mode, back);
        if (back != levels)
          fail($sformatf("mode %0d levels of word %h differ", mode, word));
      end
    end
    if (valid != PATHS)
      fail($sformatf("mode %0d: %0d level tuples are codewords", mode, valid));
  endtask

  // a high bit must follow from the odd-step branch of its pair alone
  task automatic check_high_bits(bit mode);
    int k = low_bits(mode);
    int levels [8];
    logic [35:0] word;
    for (int n = 0; n < 2000; n++) begin
      for (int c = 0; c < 8; c++)
        levels[c] = $urandom_range(0, level_count(mode) - 1);
      if (levels_to_word(levels, mode, word))
        for (int p = 0; p < 4; p++)
          if (int'(word[8*k + 3*p +: 3]) != 3 * (levels[2*p] >> k) + (levels[2*p+1] >> k))
            fail($sformatf("mode %0d pair %0d of word %h", mode, p, word));
    end
  endtask

  task automatic check_record_fields();
    table_row_t row = '0;
    record_t record;
    // ties go to the lowest digit, offsets in ascending digit order
    for (int level = 0; level < 24; level++)
      row[8*level +: 8] = 8'd100;
    row[8*8 +: 8] = 8'd200;
    row[8*16 +: 8] = 8'd200;
    row[8*0 +: 8] = 8'd150;
    record = branch_record(row, 1'b1);
    if (record[1:0] !== 2'd1 || record[9:2] !== 8'd50 || record[17:10] !== 8'd0 || record[63] !== 1'b0)
      fail($sformatf("record of the tie row is %h", record));
    if (record[18 + 5*3 +: 5] !== 5'd15 || record[18 + 5*6 +: 5] !== 5'd15 || record[18 + 5*0 +: 5] !== 5'd15)
      fail($sformatf("saturated fields of the tie row in %h", record));
    record = branch_record(row, 1'b0);
    if (record[18 + 5*2 +: 5] !== 5'd0 || record[18 + 5*5 +: 5] !== 5'd0 || record[18 + 5*8 +: 5] !== 5'd0)
      fail($sformatf("unused fields of mode 0 in %h", record));
  endtask

  task automatic check_packing();
    group_llrs_t codeword [$];
    beat_t beats [$];
    group_llrs_t llrs;

    for (int g = 0; g < 9; g++) begin
      for (int i = 0; i < 36; i++)
        llrs[4*i +: 4] = 4'((g * 36 + i) % 15 + 1);
      codeword.push_back(llrs);
    end
    pack_codeword(codeword, 1'b1, beats);
    if (beats.size() != 6 || beats[4].last || !beats[5].last || beats[4].keep !== '1 || beats[5].keep !== 32'h3)
      fail("packing of a 9-group 4.5-bit codeword");
    if (beats[5].data[255:16] !== '0 || beats[5].data[3:0] !== 4'((320 % 15) + 1) || beats[1].data[3:0] !== 4'((64 % 15) + 1))
      fail("beat contents of a 9-group 4.5-bit codeword");

    codeword.delete();
    for (int g = 0; g < 16; g++)
      codeword.push_back(llrs);
    pack_codeword(codeword, 1'b0, beats);
    if (beats.size() != 7 || !beats[6].last || beats[6].keep !== '1)
      fail("packing of a 16-group 3.5-bit codeword");
  endtask

  initial begin
    table_t table_set;
    logic [47:0] group;
    int style;

    void'($value$plusargs("groups=%d", groups));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    check_paths();
    check_bijection(1'b0);
    check_bijection(1'b1);
    check_high_bits(1'b0);
    check_high_bits(1'b1);
    check_record_fields();
    check_packing();

    for (int mode = 0; mode < 2; mode++) begin
      llr_count[mode] = 0;
      open_count[mode] = 0;
      saturated_fields[mode] = 0;

      // random groups, one style a cell
      for (int n = 0; n < groups; n++) begin
        for (int c = 0; c < 8; c++) begin
          table_set[c] = random_row($urandom_range(0, STYLES - 1), 1'(mode));
          group[6*c +: 6] = 6'(c);
        end
        check_group(table_set, group, 1'(mode));
      end

      // one style a group, regions drawn from a full table
      for (int n = 0; n < groups; n++) begin
        style = n % STYLES;
        for (int r = 0; r < 64; r++)
          table_set[r] = random_row(style, 1'(mode));
        for (int c = 0; c < 8; c++)
          group[6*c +: 6] = 6'($urandom_range(0, 63));
        check_group(table_set, group, 1'(mode));
      end

      // all flat, all zero, all full
      foreach (table_set[r])
        table_set[r] = {24{8'd77}};
      check_group(table_set, 48'h0, 1'(mode));
      foreach (table_set[r])
        table_set[r] = '0;
      check_group(table_set, 48'h0, 1'(mode));
      foreach (table_set[r])
        table_set[r] = {24{8'd255}};
      check_group(table_set, 48'h0, 1'(mode));

      $display("mode %0d: %0d cells, %0d LLRs, %0d inside the clip, %0d saturated record fields",
               mode, 2 * groups * 8 + 24, llr_count[mode], open_count[mode], saturated_fields[mode]);
    end

    if (errors != 0) begin
      $display("MODEL FAIL: %0d mismatches", errors);
      $error("model check failed");
    end else begin
      $display("MODEL PASS");
    end
    $finish;
  end

endmodule
