// 7x7 diamond filter lane
// The lane filters one sample per step in four stages. L1 forms the 26 differences to the centre
// sample and compares each with the three finite clip bounds, so that L2, the only stage that
// reads the coefficient register, just selects the clipped value, adds the pairs, and selects the
// four Booth rows of each product. L3 compresses the 56 rows with the centre and the constants,
// and L4 adds, saturates and applies the CTU bypass.
module alf_lane
  import alf_pkg::*;
(
  input  logic                clk,
  input  logic                en,
  input  logic                scan_en,
  input  logic [24:0][9:0]    taps,
  input  logic [9:0]          pre,
  input  logic [9:0]          fixed,
  input  logic                ctu_en,
  input  logic [COEF_W-1:0]   coef_word,
  output logic [9:0]          out
);

  localparam int PAIRS = 12;
  localparam int PRODUCTS = 14;
  localparam int DIFFS = 26;
  localparam int DIGITS = 4;
  localparam int DIFF_W = 11;
  localparam int PAIR_W = 12;
  localparam int PART_W = 13;
  localparam int CORR_W = 11;
  localparam int TOTAL_W = 24;
  localparam int TREE_ROWS = DIGITS * PRODUCTS + 3;

  // Finite clip bounds for clip indices 1 to 3
  localparam logic [2:0][DIFF_W-1:0] BOUND_POS = {11'd6, 11'd32, 11'd181};
  localparam logic [2:0][DIFF_W-1:0] BOUND_NEG = {-11'd6, -11'd32, -11'd181};

  // Each Booth row is kept unsigned by inverting its sign bit, which adds 2^12 at its weight.
  // This row takes all of those back out in L3.
  localparam int PART_BIAS = PRODUCTS * (1 + 4 + 16 + 64) * 4096;
  localparam logic [TOTAL_W-1:0] BIAS_ROW = TOTAL_W'(-PART_BIAS);

  // Rows left after each 3:2 level of the L3 tree
  function automatic int tree_rows(int level);
    int count;
    count = TREE_ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    for (int l = 0; l < TREE_ROWS; l++) begin
      if (tree_rows(l) > 2) begin
        levels = l + 1;
      end
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = tree_levels();

  // L1 differences and bound compares
  logic [9:0]                    cur;
  logic [DIFFS-1:0][9:0]         operand;
  logic [DIFFS-1:0][DIFF_W-1:0]  diff;
  logic [DIFFS-1:0][2:0]         exceeds;

  assign cur = taps[24];

  always_comb begin
    for (int j = 0; j < 2 * PAIRS; j++) begin
      operand[j] = taps[j];
    end
    operand[24] = fixed;
    operand[25] = pre;
  end

  always_comb begin
    for (int j = 0; j < DIFFS; j++) begin
      diff[j] = {1'b0, operand[j]} - {1'b0, cur};
      for (int b = 0; b < 3; b++) begin
        exceeds[j][b] = $signed(diff[j]) > $signed(BOUND_POS[b]) || $signed(diff[j]) < $signed(BOUND_NEG[b]);
      end
    end
  end

  logic                          l1_ctu_en;
  logic [9:0]                    l1_cur;
  logic [DIFFS-1:0][2:0]         l1_exceeds;
  logic [DIFFS-1:0][DIFF_W-1:0]  l1_diff;

  alf_pipe_reg #(
    .WIDTH(1 + 10 + DIFFS * 3 + DIFFS * DIFF_W)
  ) u_l1 (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .d({ctu_en, cur, exceeds, diff}),
    .q({l1_ctu_en, l1_cur, l1_exceeds, l1_diff})
  );

  // Coefficient word fields
  logic [CORR_W-1:0]                   correction;
  logic [PRODUCTS-1:0][2:0]            bound_select;
  logic [PRODUCTS-1:0][DIGITS-1:0][2:0] booth;

  assign {correction, bound_select, booth} = coef_word;

  // L2 clip
  logic [DIFFS-1:0][DIFF_W-1:0]  clipped;

  always_comb begin
    for (int j = 0; j < DIFFS; j++) begin
      int product;
      logic over;
      logic [DIFF_W-1:0] limit;
      product = (j < 2 * PAIRS) ? j / 2 : j - PAIRS;
      over = |(bound_select[product] & l1_exceeds[j]);
      limit = '0;
      for (int b = 0; b < 3; b++) begin
        if (bound_select[product][b]) begin
          limit = limit | (l1_diff[j][DIFF_W-1] ? BOUND_NEG[b] : BOUND_POS[b]);
        end
      end
      clipped[j] = over ? limit : l1_diff[j];
    end
  end

  // L2 pair sums
  logic [PRODUCTS-1:0][PAIR_W-1:0]  pair_sum;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_sum[i] = {clipped[2*i][DIFF_W-1], clipped[2*i]} + {clipped[2*i+1][DIFF_W-1], clipped[2*i+1]};
    end
    pair_sum[12] = {clipped[24][DIFF_W-1], clipped[24]};
    pair_sum[13] = {clipped[25][DIFF_W-1], clipped[25]};
  end

  // L2 Booth rows
  // The rows are registered as selected, and L3 adds them, so that every load of the coefficient
  // register stays in L2 and L2 still fits the 1.25 GHz period.
  logic [PRODUCTS-1:0][DIGITS-1:0][PART_W-1:0]  part;

  always_comb begin
    for (int i = 0; i < PRODUCTS; i++) begin
      logic [PART_W-1:0] single;
      logic [PART_W-1:0] double;
      logic [PART_W-1:0] partial;
      single = {pair_sum[i][PAIR_W-1], pair_sum[i]};
      double = {pair_sum[i], 1'b0};
      for (int d = 0; d < DIGITS; d++) begin
        partial = ({PART_W{booth[i][d][0]}} & single) | ({PART_W{booth[i][d][1]}} & double);
        partial = partial ^ {PART_W{booth[i][d][2]}};
        part[i][d] = {~partial[PART_W-1], partial[PART_W-2:0]};
      end
    end
  end

  logic                                         l2_ctu_en;
  logic [9:0]                                   l2_cur;
  logic [CORR_W-1:0]                            l2_correction;
  logic [PRODUCTS-1:0][DIGITS-1:0][PART_W-1:0]  l2_part;

  alf_pipe_reg #(
    .WIDTH(1 + 10 + CORR_W + PRODUCTS * DIGITS * PART_W)
  ) u_l2 (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .d({l1_ctu_en, l1_cur, correction, part}),
    .q({l2_ctu_en, l2_cur, l2_correction, l2_part})
  );

  // L3 carry-save tree
  for (genvar l = 0; l <= TREE_LEVELS; l++) begin : g_level
    localparam int COUNT = tree_rows(l);

    logic [TOTAL_W-1:0] rows [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar i = 0; i < PRODUCTS; i++) begin : g_product
        for (genvar d = 0; d < DIGITS; d++) begin : g_digit
          assign rows[DIGITS*i+d] = TOTAL_W'(l2_part[i][d]) << (2 * d);
        end
      end

      assign rows[DIGITS*PRODUCTS] = TOTAL_W'({l2_cur, 7'd0});
      assign rows[DIGITS*PRODUCTS+1] = TOTAL_W'(l2_correction);
      assign rows[DIGITS*PRODUCTS+2] = BIAS_ROW;
    end else begin : g_reduce
      localparam int ABOVE = tree_rows(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [TOTAL_W-1:0] a;
        logic [TOTAL_W-1:0] b;
        logic [TOTAL_W-1:0] c;

        assign a = g_level[l-1].rows[3*g];
        assign b = g_level[l-1].rows[3*g+1];
        assign c = g_level[l-1].rows[3*g+2];
        assign rows[2*g] = a ^ b ^ c;
        assign rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign rows[r-GROUPS] = g_level[l-1].rows[r];
      end
    end
  end

  logic                l3_ctu_en;
  logic [9:0]          l3_cur;
  logic [TOTAL_W-1:0]  l3_sum;
  logic [TOTAL_W-1:0]  l3_carry;

  alf_pipe_reg #(
    .WIDTH(1 + 10 + 2 * TOTAL_W)
  ) u_l3 (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .d({l2_ctu_en, l2_cur, g_level[TREE_LEVELS].rows[1], g_level[TREE_LEVELS].rows[0]}),
    .q({l3_ctu_en, l3_cur, l3_carry, l3_sum})
  );

  // L4 final add, saturation and bypass
  logic [TOTAL_W-1:0]  total;
  logic [9:0]          filtered;
  logic [9:0]          result;

  assign total = l3_sum + l3_carry;

  always_comb begin
    if (total[TOTAL_W-1]) begin
      filtered = 10'd0;
    end else if (|total[TOTAL_W-2:17]) begin
      filtered = 10'd1023;
    end else begin
      filtered = total[16:7];
    end
  end

  assign result = l3_ctu_en ? filtered : l3_cur;

  alf_pipe_reg #(
    .WIDTH(10)
  ) u_l4 (
    .clk(clk),
    .en(en),
    .test_en(scan_en),
    .d(result),
    .q(out)
  );

endmodule
