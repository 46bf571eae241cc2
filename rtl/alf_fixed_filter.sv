// Fixed 5x5 diamond filter with a constant weight table for the 25 classes
// We filter in the form cur + sum(f_i * (p_i+ + p_i- - 2*cur)) / 128, which equals the centre
// weight form and needs no multiplier for the centre. The class selects Booth digits for the six
// pair weights from a table that the constant functions below build from the activity rows and
// the band shift. Stage 1 forms the pair terms and their partial products and halves the rows,
// stage 2 finishes the sum, rounds and saturates.
module alf_fixed_filter
  import alf_pkg::*;
(
  input  logic              clk,
  input  logic              en,
  input  logic              scan_en,
  input  logic [12:0][9:0]  taps,
  input  logic [4:0]        class_id,
  output logic [9:0]        fixed
);

  localparam int PAIRS = 6;
  localparam int DIGITS = 3;
  localparam int TERM_W = 12;
  localparam int PART_W = 13;
  localparam int SUM_W = 19;
  localparam int CORR_W = 8;
  localparam int ENTRY_W = CORR_W + PAIRS * DIGITS * 3;
  localparam int PRODUCT_ROWS = 14;
  localparam int ROWS = PRODUCT_ROWS + 2;
  localparam int STAGE_ROWS = 8;

  // Activity rows f0 to f5
  localparam int BASE [5][PAIRS] = '{
    '{4, 3, 14, 3, 4, 14},
    '{3, 2, 12, 2, 3, 12},
    '{2, 1, 9, 1, 2, 9},
    '{1, 0, 6, 0, 1, 6},
    '{0, -1, 3, -1, 0, 3}
  };

  function automatic int class_weight(int class_index, int pair);
    int band;
    int weight;
    band = class_index / 5;
    weight = BASE[class_index % 5][pair];
    if (pair == 2) begin
      weight = weight + (band - 2);
    end
    if (pair == 5) begin
      weight = weight - (band - 2);
    end
    return weight;
  endfunction

  // Table entry: rounding plus Booth negation corrections, then three Booth digits per pair
  function automatic logic [ENTRY_W-1:0] class_entry(int class_index);
    logic [CORR_W-1:0] correction;
    logic [PAIRS-1:0][DIGITS-1:0][2:0] digits;
    correction = CORR_W'(64);
    digits = '0;
    for (int i = 0; i < PAIRS; i++) begin
      logic [5:0] weight;
      weight = 6'(class_weight(class_index, i));
      for (int d = 0; d < DIGITS; d++) begin
        logic high;
        logic middle;
        logic low;
        logic negate;
        high = weight[2*d+1];
        middle = weight[2*d];
        low = (d == 0) ? 1'b0 : weight[2*d-1];
        negate = high & ~(middle & low);
        digits[i][d] = {negate, (high & ~middle & ~low) | (~high & middle & low), middle ^ low};
        correction = correction + (CORR_W'(negate) << (2 * d));
      end
    end
    return {correction, digits};
  endfunction

  // Classes 25 to 31 never occur and filter with zero weights
  function automatic logic [31:0][ENTRY_W-1:0] class_table();
    logic [31:0][ENTRY_W-1:0] entries;
    for (int c = 0; c < 32; c++) begin
      entries[c] = (c < 25) ? class_entry(c) : ENTRY_W'(CORR_W'(64)) << (ENTRY_W - CORR_W);
    end
    return entries;
  endfunction

  localparam logic [31:0][ENTRY_W-1:0] CLASS_TABLE = class_table();

  // Only f2 and f5 reach 16 and need a third digit
  function automatic int pair_digits(int pair);
    return (pair == 2 || pair == 5) ? 3 : 2;
  endfunction

  function automatic int first_row(int pair);
    int row;
    row = 0;
    for (int i = 0; i < pair; i++) begin
      row = row + pair_digits(i);
    end
    return row;
  endfunction

  // Rows left after each 3:2 level, counted from the given start
  function automatic int tree_rows(int start, int level);
    int count;
    count = start;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int start, int target);
    int levels;
    levels = 0;
    for (int l = 0; l < start; l++) begin
      if (tree_rows(start, l) > target) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int FIRST_LEVELS = tree_levels(ROWS, STAGE_ROWS);
  localparam int STAGED = tree_rows(ROWS, FIRST_LEVELS);
  localparam int SECOND_LEVELS = tree_levels(STAGED, 2);

  // Stage 1 class lookup
  logic [CORR_W-1:0]                  correction;
  logic [PAIRS-1:0][DIGITS-1:0][2:0]  digits;

  assign {correction, digits} = CLASS_TABLE[class_id];

  // Stage 1 pair terms
  logic [9:0]                     cur;
  logic [PAIRS-1:0][TERM_W-1:0]   term;

  assign cur = taps[12];

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      term[i] = {2'b00, taps[2*i]} + {2'b00, taps[2*i+1]} - {1'b0, cur, 1'b0};
    end
  end

  // Stage 1 partial products and carry-save levels
  for (genvar l = 0; l <= FIRST_LEVELS; l++) begin : g_first
    localparam int COUNT = tree_rows(ROWS, l);

    logic [SUM_W-1:0] rows [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar i = 0; i < PAIRS; i++) begin : g_pair
        for (genvar d = 0; d < pair_digits(i); d++) begin : g_digit
          logic [PART_W-1:0] single;
          logic [PART_W-1:0] double;
          logic [PART_W-1:0] partial;

          assign single = {term[i][TERM_W-1], term[i]};
          assign double = {term[i], 1'b0};
          assign partial = (({PART_W{digits[i][d][0]}} & single) | ({PART_W{digits[i][d][1]}} & double)) ^ {PART_W{digits[i][d][2]}};
          assign rows[first_row(i) + d] = SUM_W'($signed(partial)) << (2 * d);
        end
      end

      assign rows[PRODUCT_ROWS] = SUM_W'({cur, 7'd0});
      assign rows[PRODUCT_ROWS+1] = SUM_W'(correction);
    end else begin : g_reduce
      localparam int ABOVE = tree_rows(ROWS, l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [SUM_W-1:0] a;
        logic [SUM_W-1:0] b;
        logic [SUM_W-1:0] c;

        assign a = g_first[l-1].rows[3*g];
        assign b = g_first[l-1].rows[3*g+1];
        assign c = g_first[l-1].rows[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign rows[r-GROUPS] = g_first[l-1].rows[r];
      end
    end
  end

  logic [STAGED-1:0][SUM_W-1:0] staged_d;
  logic [STAGED-1:0][SUM_W-1:0] staged_q;

  for (genvar r = 0; r < STAGED; r++) begin : g_stage_rows
    assign staged_d[r] = g_first[FIRST_LEVELS].rows[r];
  end

  alf_pipe_reg #(
    .WIDTH(STAGED * SUM_W)
  ) u_stage1 (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .d(staged_d),
    .q(staged_q)
  );

  // Stage 2 carry-save levels
  for (genvar l = 0; l <= SECOND_LEVELS; l++) begin : g_second
    localparam int COUNT = tree_rows(STAGED, l);

    logic [SUM_W-1:0] rows [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar r = 0; r < STAGED; r++) begin : g_row
        assign rows[r] = staged_q[r];
      end
    end else begin : g_reduce
      localparam int ABOVE = tree_rows(STAGED, l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [SUM_W-1:0] a;
        logic [SUM_W-1:0] b;
        logic [SUM_W-1:0] c;

        assign a = g_second[l-1].rows[3*g];
        assign b = g_second[l-1].rows[3*g+1];
        assign c = g_second[l-1].rows[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign rows[r-GROUPS] = g_second[l-1].rows[r];
      end
    end
  end

  // Stage 2 final add and saturation
  logic [SUM_W-1:0]  total;
  logic [9:0]        result;

  assign total = g_second[SECOND_LEVELS].rows[0] + g_second[SECOND_LEVELS].rows[1];

  always_comb begin
    if (total[SUM_W-1]) begin
      result = 10'd0;
    end else if (total[SUM_W-2]) begin
      result = 10'd1023;
    end else begin
      result = total[16:7];
    end
  end

  alf_pipe_reg #(
    .WIDTH(10)
  ) u_stage2 (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .d(result),
    .q(fixed)
  );

endmodule
