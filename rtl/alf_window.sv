// Row selection, column delay and tap windows for the classifier, the fixed filters and the lanes.
// The stored rows r to r-8 arrive at P3. We pick the padded rows of the lane diamond there (picture
// edges by repetition, the virtual boundary symmetrically) with select codes that the tag stages
// P1 to P3 derive from the beat's line, and carry them down a column delay to S0. The taps of a
// beat then come from the registers of its own position and of the two beats on either side.
module alf_window
  import alf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pipe_en,
  input  logic                   scan_en,

  input  logic [13:0]            beat_line,
  input  logic [6:0]             beat_index,
  input  logic                   beat_ctu_en,
  input  logic [2:0]             beat_ctu_set,
  input  logic                   beat_out_valid,
  input  logic                   beat_last,
  input  logic [13:0]            stripe_height,

  input  logic [8:0][1:0][9:0]   rows_dbk,
  input  logic [1:0][9:0]        row_pre,

  output logic [7:0][1:0][9:0]   cls_rows,
  output logic [1:0]             cls_keep,

  output logic [6:0]             pr_in_index,
  output logic                   pr_in_first_row,
  output logic                   pr_in_out_valid,
  output logic [2:0]             pr_in_ctu_set,

  output logic [1:0][12:0][9:0]  fix_taps,

  output logic [1:0][24:0][9:0]  lane_taps,
  output logic [1:0][9:0]        lane_pre,
  output logic                   s0_ctu_en,
  output logic                   s0_out_valid,
  output logic                   s0_last
);

  localparam int SELECT_POS = LB_LAT + 1;

  // Beat tags, P1 to PR-1
  typedef struct packed {
    logic       first_row;
    logic       ctu_en;
    logic [2:0] ctu_set;
    logic [6:0] index;
  } tag_t;

  tag_t tag_in;
  tag_t tag_q [1:PR_POS-1];

  // Centre row c = r - 5 is a block's first row when r mod 4 = 1
  assign tag_in.first_row = beat_line[1:0] == 2'd1;
  assign tag_in.ctu_en = beat_ctu_en;
  assign tag_in.ctu_set = beat_ctu_set;
  assign tag_in.index = beat_index;

  alf_pipe_reg #(.WIDTH($bits(tag_t))) u_tag_1 (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d(tag_in),
    .q(tag_q[1])
  );

  for (genvar p = 2; p < PR_POS; p++) begin : g_tag
    alf_pipe_reg #(.WIDTH($bits(tag_t))) u_reg (
      .clk(clk),
      .en(pipe_en),
      .test_en(scan_en),
      .d(tag_q[p-1]),
      .q(tag_q[p])
    );
  end

  assign pr_in_index = tag_q[PR_POS-1].index;
  assign pr_in_first_row = tag_q[PR_POS-1].first_row;
  assign pr_in_ctu_set = tag_q[PR_POS-1].ctu_set;

  // CTU enable, PR to S0
  logic ctu_en_q [PR_POS:S0_POS];

  alf_pipe_reg #(.WIDTH(1)) u_ctu_en (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d(tag_q[PR_POS-1].ctu_en),
    .q(ctu_en_q[PR_POS])
  );

  for (genvar p = PR_POS + 1; p <= S0_POS; p++) begin : g_ctu_en
    alf_pipe_reg #(.WIDTH(1)) u_reg (
      .clk(clk),
      .en(pipe_en),
      .test_en(scan_en),
      .d(ctu_en_q[p-1]),
      .q(ctu_en_q[p])
    );
  end

  assign s0_ctu_en = ctu_en_q[S0_POS];

  // Output valid and last flags, reset so that nothing leaves after a reset
  logic valid_q [1:S0_POS];
  logic last_q [1:S0_POS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 1; p <= S0_POS; p++) begin
        valid_q[p] <= 1'b0;
        last_q[p] <= 1'b0;
      end
    end else if (pipe_en) begin
      valid_q[1] <= beat_out_valid;
      last_q[1] <= beat_last;
      for (int p = 2; p <= S0_POS; p++) begin
        valid_q[p] <= valid_q[p-1];
        last_q[p] <= last_q[p-1];
      end
    end
  end

  assign pr_in_out_valid = valid_q[PR_POS-1];
  assign s0_out_valid = valid_q[S0_POS];
  assign s0_last = last_q[S0_POS];

  // P1: distances to the picture top and bottom
  logic signed [14:0] centre_d;
  logic signed [14:0] below_d;
  logic signed [14:0] centre;
  logic signed [14:0] below;

  assign centre_d = $signed({1'b0, beat_line}) - 15'sd5;
  assign below_d = $signed({1'b0, stripe_height}) + 15'sd4 - $signed({1'b0, beat_line});

  alf_pipe_reg #(.WIDTH(30)) u_distance (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({below_d, centre_d}),
    .q({below, centre})
  );

  // P2: clamp and virtual boundary flags
  logic [13:0] boundary;
  logic        boundary_inside;
  logic [6:0]  ctu_row_pos;
  logic [3:1]  above_ge_d;
  logic [5:1]  below_ge_d;
  logic [3:1]  reach_ge_d;
  logic        vb_above_d;
  logic        vb_below_d;
  logic [3:1]  above_ge;
  logic [5:1]  below_ge;
  logic [3:1]  reach_ge;
  logic        vb_above;
  logic        vb_below;

  assign boundary = {centre[13:7], 7'd124};
  assign boundary_inside = boundary < stripe_height;
  assign ctu_row_pos = centre[6:0];

  for (genvar k = 1; k <= 3; k++) begin : g_above
    assign above_ge_d[k] = centre >= $signed(15'(k));
  end

  for (genvar k = 1; k <= 5; k++) begin : g_below
    assign below_ge_d[k] = below >= $signed(15'(k));
  end

  // Symmetric padding reach m: 2, 1, 0 on rows 121 to 123 of a CTU row, 0, 1, 2 on rows 124 to 126
  assign reach_ge_d[1] = ~(boundary_inside & (ctu_row_pos == 7'd123 | ctu_row_pos == 7'd124));
  assign reach_ge_d[2] = ~(boundary_inside & ctu_row_pos >= 7'd122 & ctu_row_pos <= 7'd125);
  assign reach_ge_d[3] = ~(boundary_inside & ctu_row_pos >= 7'd121 & ctu_row_pos <= 7'd126);

  // Classifier block rows b = v - 4 and b = v
  assign vb_above_d = boundary_inside & ctu_row_pos == 7'd120;
  assign vb_below_d = boundary_inside & ctu_row_pos == 7'd124;

  alf_pipe_reg #(.WIDTH(13)) u_flags (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({vb_below_d, vb_above_d, reach_ge_d, below_ge_d, above_ge_d}),
    .q({vb_below, vb_above, reach_ge, below_ge, above_ge})
  );

  // P3: row select codes
  logic [3:1] up_ge_d;
  logic [3:1] down_ge_d;
  logic [1:0] keep_d;
  logic [3:1] up_ge;
  logic [3:1] down_ge;
  logic [1:0] cls_up_ge;
  logic [1:0] cls_down_ge;

  assign up_ge_d = reach_ge & above_ge;
  assign down_ge_d = reach_ge & below_ge[3:1];
  // Position pairs (b-1, b) and (b+3, b+4) of the classifier, left out at the virtual boundary
  assign keep_d = {~vb_above, ~vb_below};

  alf_pipe_reg #(.WIDTH(12)) u_codes (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({keep_d, below_ge[5:4], above_ge[2:1], down_ge_d, up_ge_d}),
    .q({cls_keep, cls_down_ge, cls_up_ge, down_ge, up_ge})
  );

  // Classifier rows b-2 to b+5, picture edges only; a block row always ends inside the picture
  assign cls_rows[7] = cls_up_ge[1] ? rows_dbk[7] : cls_up_ge[0] ? rows_dbk[6] : rows_dbk[5];
  assign cls_rows[6] = cls_up_ge[0] ? rows_dbk[6] : rows_dbk[5];
  assign cls_rows[5:2] = rows_dbk[5:2];
  assign cls_rows[1] = cls_down_ge[0] ? rows_dbk[1] : rows_dbk[2];
  assign cls_rows[0] = cls_down_ge[1] ? rows_dbk[0] : cls_down_ge[0] ? rows_dbk[1] : rows_dbk[2];

  // Lane rows dy = -3 to 3 at index dy + 3, centre row r-5
  logic [6:0][1:0][9:0] lane_rows;

  assign lane_rows[0] = up_ge[3] ? rows_dbk[8] : up_ge[2] ? rows_dbk[7] : up_ge[1] ? rows_dbk[6] : rows_dbk[5];
  assign lane_rows[1] = up_ge[2] ? rows_dbk[7] : up_ge[1] ? rows_dbk[6] : rows_dbk[5];
  assign lane_rows[2] = up_ge[1] ? rows_dbk[6] : rows_dbk[5];
  assign lane_rows[3] = rows_dbk[5];
  assign lane_rows[4] = down_ge[1] ? rows_dbk[4] : rows_dbk[5];
  assign lane_rows[5] = down_ge[2] ? rows_dbk[3] : down_ge[1] ? rows_dbk[4] : rows_dbk[5];
  assign lane_rows[6] = down_ge[3] ? rows_dbk[2] : down_ge[2] ? rows_dbk[3] : down_ge[1] ? rows_dbk[4] : rows_dbk[5];

  // Column delay
  logic [6:0][1:0][9:0] lane_q [SELECT_POS:S0_POS];
  logic [1:0][9:0]      pre_q [SELECT_POS:S0_POS];

  alf_pipe_reg #(.WIDTH(160)) u_select (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({row_pre, lane_rows}),
    .q({pre_q[SELECT_POS], lane_q[SELECT_POS]})
  );

  for (genvar p = SELECT_POS + 1; p <= S0_POS; p++) begin : g_delay
    alf_pipe_reg #(.WIDTH(160)) u_reg (
      .clk(clk),
      .en(pipe_en),
      .test_en(scan_en),
      .d({pre_q[p-1], lane_q[p-1]}),
      .q({pre_q[p], lane_q[p]})
    );
  end

  // The two beats behind S0 are kept only for the taps that reach them: beat k-1 gives its odd
  // column for dy = -2 to 2 and its even column for dy = -1 to 1, beat k-2 its odd column at dy = 0.
  logic [4:0][9:0] behind_odd;
  logic [2:0][9:0] behind_even;
  logic [9:0]      behind_far;

  alf_pipe_reg #(.WIDTH(80)) u_behind (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({lane_q[S0_POS][5][1], lane_q[S0_POS][4][1], lane_q[S0_POS][3][1], lane_q[S0_POS][2][1], lane_q[S0_POS][1][1],
        lane_q[S0_POS][4][0], lane_q[S0_POS][3][0], lane_q[S0_POS][2][0]}),
    .q({behind_odd, behind_even})
  );

  alf_pipe_reg #(.WIDTH(10)) u_behind_far (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d(behind_odd[2]),
    .q(behind_far)
  );

  // Tap offsets (dy, dx) of the pairs; tap 2i is (dy, dx), tap 2i+1 its reflection, the last tap cur
  localparam int LANE_DY [12] = '{-3, -2, -2, -2, -1, -1, -1, -1, -1, 0, 0, 0};
  localparam int LANE_DX [12] = '{0, -1, 0, 1, -2, -1, 0, 1, 2, -3, -2, -1};
  localparam int FIX_DY [6] = '{-2, -1, -1, -1, 0, 0};
  localparam int FIX_DX [6] = '{0, -1, 0, 1, -2, -1};

  function automatic int lane_offset(input int table_dy [12], input int tap);
    if (tap == 24) begin
      return 0;
    end
    return (tap % 2 == 0) ? table_dy[tap/2] : -table_dy[tap/2];
  endfunction

  function automatic int fix_offset(input int table_dy [6], input int tap);
    if (tap == 12) begin
      return 0;
    end
    return (tap % 2 == 0) ? table_dy[tap/2] : -table_dy[tap/2];
  endfunction

  // Fixed filter taps at PF, from beats k-1 to k+1
  for (genvar col = 0; col < 2; col++) begin : g_fix_col
    for (genvar tap = 0; tap < 13; tap++) begin : g_tap
      localparam int DY = fix_offset(FIX_DY, tap);
      localparam int COLUMN = col + fix_offset(FIX_DX, tap) + 4;
      localparam int POSITION = PF_POS + 2 - COLUMN / 2;
      assign fix_taps[col][tap] = lane_q[POSITION][DY+3][COLUMN%2];
    end
  end

  // Lane taps at S0, from beats k-2 to k+2
  for (genvar col = 0; col < 2; col++) begin : g_lane_col
    for (genvar tap = 0; tap < 25; tap++) begin : g_tap
      localparam int DY = lane_offset(LANE_DY, tap);
      localparam int COLUMN = col + lane_offset(LANE_DX, tap) + 4;
      localparam int POSITION = S0_POS + 2 - COLUMN / 2;
      if (POSITION <= S0_POS) begin : g_ahead
        assign lane_taps[col][tap] = lane_q[POSITION][DY+3][COLUMN%2];
      end else if (POSITION == S0_POS + 1 && COLUMN % 2 == 1) begin : g_behind_odd
        assign lane_taps[col][tap] = behind_odd[DY+2];
      end else if (POSITION == S0_POS + 1) begin : g_behind_even
        assign lane_taps[col][tap] = behind_even[DY+1];
      end else begin : g_behind_far
        assign lane_taps[col][tap] = behind_far;
      end
    end
  end

  assign lane_pre = pre_q[S0_POS];

endmodule
