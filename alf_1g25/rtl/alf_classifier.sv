// Block classifier: Laplacian activity and intensity band of every 4x4 block, and the class store.
// Each beat j adds the Laplacians of columns 2j-1 and 2j over the block row's six position rows, and
// the window sum of block a is complete when beat 2a+4 brings columns 4a+8 and 4a+9. Its class is
// then ready for beat 2a+2, two beats behind, as that beat enters PR. On a block's first row the fresh
// class is used and written to the store, and the block's other three rows read it back.
module alf_classifier
  import alf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pipe_en,
  input  logic                  scan_en,

  input  logic [7:0][1:0][9:0]  cls_rows,
  input  logic [1:0]            cls_keep,

  input  logic [6:0]            pr_in_index,
  input  logic                  pr_in_first_row,
  input  logic                  pr_in_out_valid,
  input  logic [2:0]            pr_in_ctu_set,

  output logic                  coef_rd_en,
  output logic [7:0]            coef_rd_addr,
  output logic [4:0]            fix_class
);

  // Activity limits on the window sum, as counted by T[min(15, S >> 6)]. A block row at the virtual
  // boundary scales its four-row sum S4 to S4 + (S4 >> 1); that sum is monotonic in S4, so we compare
  // S4 against the smallest values that reach each limit instead.
  localparam logic [17:0] ACT_LIMIT [4] = '{18'd64, 18'd128, 18'd448, 18'd960};
  localparam logic [17:0] ACT_LIMIT_SCALED [4] = '{18'd43, 18'd86, 18'd299, 18'd640};

  // Band limits: (sum16 * 5) >> 14 reaches n when sum16 >= ceil(16384 * n / 5)
  localparam logic [13:0] BAND_LIMIT [4] = '{14'd3277, 14'd6554, 14'd9831, 14'd13108};

  // Previous beat's rows: odd column 2j-1 at rows 7 to 0, even column 2j-2 at rows 6 to 1
  logic [7:0][9:0] prev_odd_d;
  logic [6:1][9:0] prev_even_d;
  logic [7:0][9:0] prev_odd;
  logic [6:1][9:0] prev_even;

  for (genvar i = 0; i < 8; i++) begin : g_prev_odd
    assign prev_odd_d[i] = cls_rows[i][1];
  end

  for (genvar i = 1; i < 7; i++) begin : g_prev_even
    assign prev_even_d[i] = cls_rows[i][0];
  end

  alf_pipe_reg #(.WIDTH(140)) u_prev (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({prev_even_d, prev_odd_d}),
    .q({prev_even, prev_odd})
  );

  // C1, into P4: Laplacians of columns 2j-1 and 2j at the position rows 6 to 1 (y = b-1 to b+4)
  function automatic logic [11:0] laplacian(input logic [9:0] centre, input logic [9:0] side_a, input logic [9:0] side_b);
    return {1'b0, centre, 1'b0} - {2'b00, side_a} - {2'b00, side_b};
  endfunction

  logic [6:1][3:0][11:0] lap;
  logic [6:1][3:0][10:0] magnitude_d;
  logic [6:1][3:0]       negative_d;
  logic [11:0]           half_even_d;
  logic [11:0]           half_odd_d;

  for (genvar i = 1; i < 7; i++) begin : g_position
    assign lap[i][0] = laplacian(prev_odd[i], prev_odd[i+1], prev_odd[i-1]);
    assign lap[i][1] = laplacian(cls_rows[i][0], cls_rows[i+1][0], cls_rows[i-1][0]);
    assign lap[i][2] = laplacian(prev_odd[i], prev_even[i], cls_rows[i][0]);
    assign lap[i][3] = laplacian(cls_rows[i][0], prev_odd[i], cls_rows[i][1]);

    // A negative Laplacian is kept in ones' complement; C2 adds the missing one
    for (genvar n = 0; n < 4; n++) begin : g_term
      assign magnitude_d[i][n] = lap[i][n][10:0] ^ {11{lap[i][n][11]}};
      assign negative_d[i][n] = lap[i][n][11];
    end
  end

  // Band halves, rows b to b+3 of each column
  assign half_even_d = 12'(cls_rows[5][0]) + 12'(cls_rows[4][0]) + 12'(cls_rows[3][0]) + 12'(cls_rows[2][0]);
  assign half_odd_d = 12'(cls_rows[5][1]) + 12'(cls_rows[4][1]) + 12'(cls_rows[3][1]) + 12'(cls_rows[2][1]);

  // First carry-save level of the pair sums
  // At 1.25 GHz C2 cannot take all eight magnitudes of a pair, so C1 reduces magnitudes 0 to 2 and
  // 3 to 5 to a sum and a carry row each; magnitudes 6 and 7 pass. The carry rows are kept unshifted.
  logic [2:0][1:0][10:0] level_sum_d;
  logic [2:0][1:0][10:0] level_carry_d;
  logic [2:0][1:0][10:0] level_pass_d;
  logic [2:0][7:0]       pair_negative_d;

  for (genvar p = 0; p < 3; p++) begin : g_level
    localparam int UPPER = 6 - 2 * p;
    localparam int LOWER = 5 - 2 * p;

    logic [7:0][10:0] term;

    assign term = {magnitude_d[LOWER], magnitude_d[UPPER]};
    assign pair_negative_d[p] = {negative_d[LOWER], negative_d[UPPER]};

    for (genvar g = 0; g < 2; g++) begin : g_group
      logic [10:0] a;
      logic [10:0] b;
      logic [10:0] c;

      assign a = term[3*g];
      assign b = term[3*g+1];
      assign c = term[3*g+2];
      assign level_sum_d[p][g] = a ^ b ^ c;
      assign level_carry_d[p][g] = (a & b) | (a & c) | (b & c);
    end

    assign level_pass_d[p] = {term[7], term[6]};
  end

  logic [2:0][1:0][10:0] level_sum;
  logic [2:0][1:0][10:0] level_carry;
  logic [2:0][1:0][10:0] level_pass;
  logic [2:0][7:0]       pair_negative;
  logic [11:0]           half_even;
  logic [11:0]           half_odd;
  logic [1:0]            keep_c2;

  alf_pipe_reg #(.WIDTH(2 + 24 + 3 * (22 + 22 + 22 + 8))) u_c1 (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({cls_keep, half_odd_d, half_even_d, pair_negative_d, level_pass_d, level_carry_d, level_sum_d}),
    .q({keep_c2, half_odd, half_even, pair_negative, level_pass, level_carry, level_sum})
  );

  // C2, into P5: sums of the position row pairs (b-1, b), (b+1, b+2) and (b+3, b+4)
  logic [2:0][13:0] pair_sum_d;
  logic [12:0]      row_sum_d;

  for (genvar p = 0; p < 3; p++) begin : g_pair
    logic [3:0] carry_count;

    assign carry_count = 4'(pair_negative[p][0]) + 4'(pair_negative[p][1]) + 4'(pair_negative[p][2]) + 4'(pair_negative[p][3])
                       + 4'(pair_negative[p][4]) + 4'(pair_negative[p][5]) + 4'(pair_negative[p][6]) + 4'(pair_negative[p][7]);
    assign pair_sum_d[p] = 14'(level_sum[p][0]) + 14'({level_carry[p][0], 1'b0}) + 14'(level_sum[p][1]) + 14'({level_carry[p][1], 1'b0})
                         + 14'(level_pass[p][0]) + 14'(level_pass[p][1]) + 14'(carry_count);
  end

  assign row_sum_d = 13'(half_even) + 13'(half_odd);

  logic [2:0][13:0] pair_sum;
  logic [12:0]      row_sum;
  logic [1:0]       keep_c3;

  alf_pipe_reg #(.WIDTH(57)) u_c2 (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({keep_c2, row_sum_d, pair_sum_d}),
    .q({keep_c3, row_sum, pair_sum})
  );

  // C3, into P6: beat sum P(j), window sum P(j) + P(j-1) + P(j-2) and block sum of beats j-1 and j-2
  logic [2:0][13:0] kept;
  logic [15:0]      beat_sum_d;
  logic [17:0]      window_sum_d;
  logic [13:0]      block_sum_d;
  logic             scale_d;
  logic [15:0]      beat_sum;
  logic [15:0]      beat_sum_prev;
  logic [12:0]      row_sum_prev;
  logic [12:0]      row_sum_prev2;
  logic [17:0]      window_sum;
  logic [13:0]      block_sum;
  logic             scale;

  assign kept[0] = keep_c3[0] ? pair_sum[0] : 14'd0;
  assign kept[1] = pair_sum[1];
  assign kept[2] = keep_c3[1] ? pair_sum[2] : 14'd0;

  assign beat_sum_d = 16'(kept[0]) + 16'(kept[1]) + 16'(kept[2]);
  assign window_sum_d = 18'(kept[0]) + 18'(kept[1]) + 18'(kept[2]) + 18'(beat_sum) + 18'(beat_sum_prev);
  assign block_sum_d = 14'(row_sum_prev) + 14'(row_sum_prev2);
  assign scale_d = ~&keep_c3;

  alf_pipe_reg #(.WIDTH(62)) u_c3 (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({scale_d, block_sum_d, window_sum_d, row_sum, beat_sum_d}),
    .q({scale, block_sum, window_sum, row_sum_prev, beat_sum})
  );

  alf_pipe_reg #(.WIDTH(29)) u_c3_prev (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({row_sum_prev, beat_sum}),
    .q({row_sum_prev2, beat_sum_prev})
  );

  // C4, into PR for the beat two behind: activity, band and class
  logic [3:0] act_step;
  logic [3:0] band_step;
  logic [2:0] activity;
  logic [2:0] band;
  logic [4:0] fresh_class;

  for (genvar n = 0; n < 4; n++) begin : g_limit
    assign act_step[n] = scale ? window_sum >= ACT_LIMIT_SCALED[n] : window_sum >= ACT_LIMIT[n];
    assign band_step[n] = block_sum >= BAND_LIMIT[n];
  end

  assign activity = 3'(act_step[0]) + 3'(act_step[1]) + 3'(act_step[2]) + 3'(act_step[3]);
  assign band = 3'(band_step[0]) + 3'(band_step[1]) + 3'(band_step[2]) + 3'(band_step[3]);
  assign fresh_class = 5'(band) * 5'd5 + 5'(activity);

  // Class store, one entry per block at the beat pair index a + 1
  logic [BLOCKS:1][4:0] stored;
  logic [BLOCKS:1][4:0] stored_d;
  logic [4:0]           stored_class;
  logic [4:0]           class_d;
  logic [4:0]           class_q;
  logic [2:0]           ctu_set_q;
  logic [5:0]           entry_q;
  logic                 first_beat;
  logic                 class_en;
  logic                 read_q;
  logic                 store_q;
  logic                 store_en;

  assign first_beat = ~pr_in_index[0];

  // Apron beats give entries 0 and 63, which read as 0
  always_comb begin
    stored_class = 5'd0;
    for (int e = 1; e <= BLOCKS; e++) begin
      stored_class = stored_class | (stored[e] & {5{pr_in_index[6:1] == 6'(e)}});
    end
  end

  assign class_d = pr_in_first_row ? fresh_class : stored_class;

  // The class register loads on a block's first beat and holds for its second
  assign class_en = pipe_en & first_beat;

  alf_pipe_reg #(.WIDTH(5)) u_class (
    .clk(clk),
    .en(class_en),
    .test_en(scan_en),
    .d(class_d),
    .q(class_q)
  );

  alf_pipe_reg #(.WIDTH(9)) u_pr_tags (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({pr_in_index[6:1], pr_in_ctu_set}),
    .q({entry_q, ctu_set_q})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      store_q <= 1'b0;
    end else if (pipe_en) begin
      read_q <= pr_in_out_valid & first_beat;
      store_q <= pr_in_out_valid & first_beat & pr_in_first_row;
    end
  end

  assign coef_rd_en = read_q;
  assign coef_rd_addr = {ctu_set_q, class_q};

  // Store write as the block's first beat leaves PR
  assign store_en = pipe_en & store_q;

  for (genvar e = 1; e <= BLOCKS; e++) begin : g_entry
    assign stored_d[e] = entry_q == 6'(e) ? class_q : stored[e];
  end

  alf_pipe_reg #(.WIDTH(5 * BLOCKS)) u_store (
    .clk(clk),
    .en(store_en),
    .test_en(scan_en),
    .d(stored_d),
    .q(stored)
  );

  // Fixed filter class at PF
  alf_pipe_reg #(.WIDTH(5)) u_fix_class (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d(class_q),
    .q(fix_class)
  );

endmodule
