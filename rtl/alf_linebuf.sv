// Line buffers: eight deblocked lines in LB0 and LB1 and five pre-deblocking lines in PB.
// Word a holds columns 4a to 4a+3 of every stored line, so it is read once per line, when beat 2a
// leaves P0, and written back with the new line shifted in when beat 2a+3 leaves P0. The word is
// kept in two halves at P3: the half of the beat at P3 and the half of the next beat, which is held
// because the read register may already hold the next word when that beat steps.
//
// Word layout, in every macro: line slot s at bits [40s+39:40s], column 4a+q of that line at
// bits [40s+10q+9:40s+10q]. Slot 0 is the newest line (r-1 in LB0 and PB, r-5 in LB1).
module alf_linebuf
  import alf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pipe_en,
  input  logic                  scan_en,

  input  logic [39:0]           beat_data,
  input  logic [6:0]            beat_index,

  output logic [8:0][1:0][9:0]  rows_dbk,
  output logic [1:0][9:0]       row_pre
);

  localparam int DBK_LINES = 4;
  localparam int PRE_LINES = 5;

  // New beat, P1 to P3
  logic [39:0] data_q [1:LB_LAT];
  logic [6:0]  index_q [1:LB_LAT];

  alf_pipe_reg #(.WIDTH(47)) u_p1 (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({beat_index, beat_data}),
    .q({index_q[1], data_q[1]})
  );

  for (genvar p = 2; p <= LB_LAT; p++) begin : g_beat
    alf_pipe_reg #(.WIDTH(47)) u_reg (
      .clk(clk),
      .en(pipe_en),
      .test_en(scan_en),
      .d({index_q[p-1], data_q[p-1]}),
      .q({index_q[p], data_q[p]})
    );
  end

  // Macro access
  logic       read;
  logic       write;
  logic       access;
  logic [5:0] address;

  // The write of word a waits for beat 2a+3 at P0, when beat 2a is at P3 and beat 2a+1 at P2. It
  // can only meet a read after the beat index jumps, and is then dropped.
  assign read = pipe_en & ~beat_index[0];
  assign write = pipe_en & ~index_q[LB_LAT][0] & ~read;
  assign access = read | write;
  assign address = read ? beat_index[6:1] : index_q[LB_LAT][6:1];

  logic [DBK_LINES-1:0][3:0][9:0] lb0_read;
  logic [DBK_LINES-1:0][3:0][9:0] lb1_read;
  logic [PRE_LINES-1:0][3:0][9:0] pb_read;
  logic [DBK_LINES-1:0][3:0][9:0] lb0_write;
  logic [DBK_LINES-1:0][3:0][9:0] lb1_write;
  logic [PRE_LINES-1:0][3:0][9:0] pb_write;

  alf_sram_64x256 #(.USED(160)) u_lb0 (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .ce(access),
    .we(write),
    .addr(address),
    .wd(lb0_write),
    .rd_data(lb0_read)
  );

  alf_sram_64x256 #(.USED(160)) u_lb1 (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .ce(access),
    .we(write),
    .addr(address),
    .wd(lb1_write),
    .rd_data(lb1_read)
  );

  alf_sram_64x256 #(.USED(200)) u_pb (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .ce(access),
    .we(write),
    .addr(address),
    .wd(pb_write),
    .rd_data(pb_read)
  );

  // Word halves at P3
  logic even_step;
  logic half_en;

  assign even_step = ~index_q[LB_LAT-1][0];
  assign half_en = pipe_en & even_step;

  logic [DBK_LINES-1:0][1:0][9:0] lb0_low_d;
  logic [DBK_LINES-1:0][1:0][9:0] lb1_low_d;
  logic [PRE_LINES-1:0][1:0][9:0] pb_low_d;
  logic [DBK_LINES-1:0][1:0][9:0] lb0_high_d;
  logic [DBK_LINES-1:0][1:0][9:0] lb1_high_d;
  logic [PRE_LINES-1:0][1:0][9:0] pb_high_d;
  logic [DBK_LINES-1:0][1:0][9:0] lb0_low;
  logic [DBK_LINES-1:0][1:0][9:0] lb1_low;
  logic [PRE_LINES-1:0][1:0][9:0] pb_low;
  logic [DBK_LINES-1:0][1:0][9:0] lb0_high;
  logic [DBK_LINES-1:0][1:0][9:0] lb1_high;
  logic [PRE_LINES-1:0][1:0][9:0] pb_high;

  for (genvar s = 0; s < DBK_LINES; s++) begin : g_dbk_half
    assign lb0_high_d[s] = lb0_read[s][3:2];
    assign lb1_high_d[s] = lb1_read[s][3:2];
    assign lb0_low_d[s] = even_step ? lb0_read[s][1:0] : lb0_high[s];
    assign lb1_low_d[s] = even_step ? lb1_read[s][1:0] : lb1_high[s];
  end

  for (genvar s = 0; s < PRE_LINES; s++) begin : g_pre_half
    assign pb_high_d[s] = pb_read[s][3:2];
    assign pb_low_d[s] = even_step ? pb_read[s][1:0] : pb_high[s];
  end

  alf_pipe_reg #(.WIDTH(260)) u_low (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({pb_low_d, lb1_low_d, lb0_low_d}),
    .q({pb_low, lb1_low, lb0_low})
  );

  alf_pipe_reg #(.WIDTH(260)) u_high (
    .clk(clk),
    .en(half_en),
    .test_en(scan_en),
    .d({pb_high_d, lb1_high_d, lb0_high_d}),
    .q({pb_high, lb1_high, lb0_high})
  );

  // Write-back words
  logic [3:0][9:0] new_dbk;
  logic [3:0][9:0] new_pre;

  assign new_dbk = {data_q[LB_LAT-1][19:0], data_q[LB_LAT][19:0]};
  assign new_pre = {data_q[LB_LAT-1][39:20], data_q[LB_LAT][39:20]};

  assign lb0_write[0] = new_dbk;
  assign lb1_write[0] = {lb0_high[DBK_LINES-1], lb0_low[DBK_LINES-1]};
  assign pb_write[0] = new_pre;

  for (genvar s = 1; s < DBK_LINES; s++) begin : g_dbk_shift
    assign lb0_write[s] = {lb0_high[s-1], lb0_low[s-1]};
    assign lb1_write[s] = {lb1_high[s-1], lb1_low[s-1]};
  end

  for (genvar s = 1; s < PRE_LINES; s++) begin : g_pre_shift
    assign pb_write[s] = {pb_high[s-1], pb_low[s-1]};
  end

  // Rows at P3
  assign rows_dbk[0] = data_q[LB_LAT][19:0];

  for (genvar s = 0; s < DBK_LINES; s++) begin : g_rows
    assign rows_dbk[1+s] = lb0_low[s];
    assign rows_dbk[1+DBK_LINES+s] = lb1_low[s];
  end

  assign row_pre = pb_low[PRE_LINES-1];

endmodule
