package demapper_pkg;

  localparam int LANES = 3;
  localparam int METRIC_WIDTH = 12;
  localparam int LEVEL_WIDTH = 8;
  localparam int DIFF_WIDTH = 5;
  localparam int DIFF_LIMIT = 15;
  localparam int RECORD_WIDTH = 63;
  localparam int LLR_WIDTH = 4;
  localparam int LLR_LIMIT = 7;
  localparam int STATES = 3;
  localparam int LOW_BITS = 3;

  typedef logic [METRIC_WIDTH-1:0] metric_t;
  typedef logic [LEVEL_WIDTH-1:0] level_t;
  typedef logic signed [DIFF_WIDTH-1:0] diff_t;

  typedef struct packed {
    logic [2:0] slot;
    logic       mode;
    logic [2:0] cell_index;
  } cell_tag_t;

  // metrics wrap at 12 bits, so order is the sign of the difference
  function automatic logic metric_ge(metric_t a, metric_t b);
    metric_t difference;
    difference = a - b;
    return !difference[METRIC_WIDTH-1];
  endfunction

  function automatic metric_t metric_max(metric_t a, metric_t b);
    return metric_ge(a, b) ? a : b;
  endfunction

  // three-way compare and select, without x2 when use_x2 is low
  function automatic metric_t metric_select(metric_t x0, metric_t x1, metric_t x2, logic use_x2);
    logic ge01;
    logic ge02;
    logic ge12;
    ge01 = metric_ge(x0, x1);
    ge02 = metric_ge(x0, x2);
    ge12 = metric_ge(x1, x2);
    if (!use_x2)
      return ge01 ? x0 : x1;
    if (ge01 && ge02)
      return x0;
    if (ge12)
      return x1;
    return x2;
  endfunction

  function automatic level_t level_max(level_t a, level_t b);
    return (a >= b) ? a : b;
  endfunction

endpackage
