// Likasi-ALF top: the luma adaptive loop filter and the two reference-bus stages that cross it.
// Beats move from the input register P0 through the line buffers and the window to the lanes at S0
// on every pipe step, and the filtered beat enters the output skid buffer from the last lane stage.
// With LANES = 1 a single lane and fixed filter take the even column in the cycle after a step and
// the odd column in the step cycle itself, so a beat needs two cycles and steps never meet.
module alf_top
  import alf_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [39:0]  pix_in_data,
  input  logic [2:0]   pix_in_side,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [19:0]  pix_out_data,

  input  logic         ref_in_valid,
  input  logic [511:0] ref_in_data,
  output logic         ref_out_valid,
  output logic [511:0] ref_out_data,

  input  logic         scan_en,
  // Scan chains are stitched after placement, from scan_in to scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Beats from S0 to the output skid buffer: four lane steps, or two beats of two cycles
  localparam int TAIL = (LANES == 2) ? LANE_LAT : LANE_LAT / 2;

  logic clk;
  logic rst_n_sync;
  logic rst;
  logic pipe_en;

  assign clk = core_clk;
  assign scan_out = '0;

  // Reset synchronizer
  alf_sync u_sync (
    .clk(clk),
    .async_in(core_rst_n),
    .sync_out(rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Input, parser and P0
  logic [39:0]  beat_data;
  logic [13:0]  beat_line;
  logic [6:0]   beat_index;
  logic         beat_ctu_en;
  logic [2:0]   beat_ctu_set;
  logic         beat_out_valid;
  logic         beat_last;
  logic [13:0]  stripe_height;
  logic         beat_next;
  logic         last_at_end;
  logic         coef_wr_en;
  logic [7:0]   coef_wr_addr;
  logic [139:0] coef_wr_data;

  alf_input u_input (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .pipe_en(pipe_en),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_side(pix_in_side),
    .pix_out_ready(pix_out_ready),
    .last_at_end(last_at_end),
    .beat_next(beat_next),
    .beat_data(beat_data),
    .beat_line(beat_line),
    .beat_index(beat_index),
    .beat_ctu_en(beat_ctu_en),
    .beat_ctu_set(beat_ctu_set),
    .beat_out_valid(beat_out_valid),
    .beat_last(beat_last),
    .stripe_height(stripe_height),
    .coef_wr_en(coef_wr_en),
    .coef_wr_addr(coef_wr_addr),
    .coef_wr_data(coef_wr_data)
  );

  // Global enable
  logic out_room_next;

  alf_flow_ctrl #(
    .LANES(LANES)
  ) u_flow (
    .clk(clk),
    .rst(rst),
    .pix_out_ready(pix_out_ready),
    .out_room_next(out_room_next),
    .beat_next(beat_next),
    .pipe_en(pipe_en)
  );

  // Line buffers, P0 to P3
  logic [8:0][1:0][9:0] rows_dbk;
  logic [1:0][9:0]      row_pre;

  alf_linebuf u_linebuf (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .rows_dbk(rows_dbk),
    .row_pre(row_pre)
  );

  // Window and column delay, P3 to S0
  logic [7:0][1:0][9:0]  cls_rows;
  logic [1:0]            cls_keep;
  logic [6:0]            pr_in_index;
  logic                  pr_in_first_row;
  logic                  pr_in_out_valid;
  logic [2:0]            pr_in_ctu_set;
  logic [1:0][12:0][9:0] fix_taps;
  logic [1:0][24:0][9:0] lane_taps;
  logic [1:0][9:0]       lane_pre;
  logic                  s0_ctu_en;
  logic                  s0_out_valid;
  logic                  s0_last;

  alf_window u_window (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .beat_line(beat_line),
    .beat_index(beat_index),
    .beat_ctu_en(beat_ctu_en),
    .beat_ctu_set(beat_ctu_set),
    .beat_out_valid(beat_out_valid),
    .beat_last(beat_last),
    .stripe_height(stripe_height),
    .rows_dbk(rows_dbk),
    .row_pre(row_pre),
    .cls_rows(cls_rows),
    .cls_keep(cls_keep),
    .pr_in_index(pr_in_index),
    .pr_in_first_row(pr_in_first_row),
    .pr_in_out_valid(pr_in_out_valid),
    .pr_in_ctu_set(pr_in_ctu_set),
    .fix_taps(fix_taps),
    .lane_taps(lane_taps),
    .lane_pre(lane_pre),
    .s0_ctu_en(s0_ctu_en),
    .s0_out_valid(s0_out_valid),
    .s0_last(s0_last)
  );

  // Classifier, coefficient read request at PR and fixed-filter class at PF
  logic       coef_rd_en;
  logic [7:0] coef_rd_addr;
  logic [4:0] fix_class;

  alf_classifier u_classifier (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .scan_en(scan_en),
    .cls_rows(cls_rows),
    .cls_keep(cls_keep),
    .pr_in_index(pr_in_index),
    .pr_in_first_row(pr_in_first_row),
    .pr_in_out_valid(pr_in_out_valid),
    .pr_in_ctu_set(pr_in_ctu_set),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .fix_class(fix_class)
  );

  // Step enables of the lanes and of the coefficient register
  logic lane_en;
  logic word_en;

  // Coefficient store, read at PR, register at S0+1
  logic [COEF_W-1:0] coef_word;

  alf_coef_store u_coef_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .step_en(pipe_en),
    .word_en(word_en),
    .wr_en(coef_wr_en),
    .wr_addr(coef_wr_addr),
    .wr_data(coef_wr_data),
    .rd_en(coef_rd_en),
    .rd_addr(coef_rd_addr),
    .coef_word(coef_word)
  );

  // Fixed filters and lanes
  logic [LANES-1:0][12:0][9:0] fix_in;
  logic [LANES-1:0][9:0]       fixed;
  logic [LANES-1:0][24:0][9:0] lane_in;
  logic [LANES-1:0][9:0]       pre_in;
  logic [LANES-1:0][9:0]       fixed_in;
  logic [LANES-1:0][9:0]       lane_out;
  logic [19:0]                 out_data;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    alf_fixed_filter u_fixed (
      .clk(clk),
      .en(lane_en),
      .scan_en(scan_en),
      .taps(fix_in[i]),
      .class_id(fix_class),
      .fixed(fixed[i])
    );

    alf_lane u_lane (
      .clk(clk),
      .en(lane_en),
      .scan_en(scan_en),
      .taps(lane_in[i]),
      .pre(pre_in[i]),
      .fixed(fixed_in[i]),
      .ctu_en(s0_ctu_en),
      .coef_word(coef_word),
      .out(lane_out[i])
    );
  end

  if (LANES == 2) begin : g_columns
    assign lane_en = pipe_en;
    assign word_en = pipe_en;
    assign fix_in = fix_taps;
    assign lane_in = lane_taps;
    assign pre_in = lane_pre;
    assign fixed_in = fixed;
    assign out_data = lane_out;
  end else begin : g_column_phase
    logic            after_step;
    logic [9:0]      fixed_even;
    logic [1:0][9:0] fixed_s0;
    logic [9:0]      out_even;

    // High in the cycle after each step, when the even column is filtered
    always_ff @(posedge clk) begin
      after_step <= pipe_en;
    end

    assign lane_en = pipe_en | after_step;
    assign word_en = after_step;

    assign fix_in[0] = after_step ? fix_taps[0] : fix_taps[1];

    // The fixed filter takes one beat for both columns, so its results wait a beat to meet S0
    alf_pipe_reg #(
      .WIDTH(10)
    ) u_fixed_even (
      .clk(clk),
      .en(after_step),
      .test_en(scan_en),
      .d(fixed[0]),
      .q(fixed_even)
    );

    alf_pipe_reg #(
      .WIDTH(20)
    ) u_fixed_s0 (
      .clk(clk),
      .en(pipe_en),
      .test_en(scan_en),
      .d({fixed[0], fixed_even}),
      .q(fixed_s0)
    );

    assign lane_in[0] = after_step ? lane_taps[0] : lane_taps[1];
    assign pre_in[0] = after_step ? lane_pre[0] : lane_pre[1];
    assign fixed_in[0] = after_step ? fixed_s0[0] : fixed_s0[1];

    // The even result is shown in the cycle after a step and kept until the odd one follows
    alf_pipe_reg #(
      .WIDTH(10)
    ) u_out_even (
      .clk(clk),
      .en(after_step),
      .test_en(scan_en),
      .d(lane_out[0]),
      .q(out_even)
    );

    assign out_data = {lane_out[0], out_even};
  end

  // Output and last-output tags, S0 to the lane output
  logic [TAIL:1] tail_valid;
  logic [TAIL:1] tail_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
      tail_last <= '0;
    end else if (pipe_en) begin
      tail_valid <= {tail_valid[TAIL-1:1], s0_out_valid};
      tail_last <= {tail_last[TAIL-1:1], s0_last};
    end
  end

  assign last_at_end = tail_last[TAIL];

  // Output skid buffer
  alf_output u_output (
    .clk(clk),
    .rst(rst),
    .pipe_en(pipe_en),
    .beat_valid(tail_valid[TAIL]),
    .beat_data(out_data),
    .pix_out_ready(pix_out_ready),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .room_next(out_room_next)
  );

  // Reference-fetch bus, two stages
  logic         ref_mid_valid;
  logic [511:0] ref_mid_data;

  alf_ref_stage #(
    .WIDTH(512)
  ) u_ref_stage1 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(ref_in_valid),
    .in_data(ref_in_data),
    .out_valid(ref_mid_valid),
    .out_data(ref_mid_data)
  );

  alf_ref_stage #(
    .WIDTH(512)
  ) u_ref_stage2 (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(ref_mid_valid),
    .in_data(ref_mid_data),
    .out_valid(ref_out_valid),
    .out_data(ref_out_data)
  );

endmodule
