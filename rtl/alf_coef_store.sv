// Coefficient store and coefficient register
// The class filters live in CA (coefficients and clip indices 0 to 7) and CB (clip indices 8 to 13)
// at address {set, class}. A block's first beat reads both macros as it leaves PR, its word is
// taken from the wrappers' read registers as it leaves PR+2, and it is pre-decoded into the
// coefficient register as it leaves PR+3, so the lanes see it at PR+4 for both beats of the block.
module alf_coef_store
  import alf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                step_en,
  input  logic                word_en,
  input  logic                wr_en,
  input  logic [7:0]          wr_addr,
  input  logic [139:0]        wr_data,
  input  logic                rd_en,
  input  logic [7:0]          rd_addr,
  output logic [COEF_W-1:0]   coef_word
);

  localparam int PRODUCTS = 14;
  localparam int DIGITS = 4;
  localparam int CORR_W = 11;

  // Macro port
  logic        read;
  logic        access;
  logic [7:0]  address;

  assign read = rd_en & step_en;
  assign access = wr_en | read;
  assign address = wr_en ? wr_addr : rd_addr;

  logic [127:0]  read_a;
  logic [11:0]   read_b;

  alf_sram_256x128 #(
    .USED(128)
  ) u_coef_a (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .ce(access),
    .we(wr_en),
    .addr(address),
    .wd(wr_data[127:0]),
    .rd_data(read_a)
  );

  alf_sram_256x32 #(
    .USED(12)
  ) u_coef_b (
    .clk(clk),
    .scan_en(scan_en),
    .rst(rst),
    .ce(access),
    .we(wr_en),
    .addr(address),
    .wd(wr_data[139:128]),
    .rd_data(read_b)
  );

  // Read tags at PR+1 and PR+2
  logic  read_at_1;
  logic  read_at_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_1 <= 1'b0;
      read_at_2 <= 1'b0;
    end else if (step_en) begin
      read_at_1 <= rd_en;
      read_at_2 <= read_at_1;
    end
  end

  // Word register at PR+3
  // It loads only for the beat that issued the read, because the next block's read can land in
  // the read registers before the second beat of this block leaves PR+2.
  logic          word_load;
  logic [139:0]  word;

  assign word_load = step_en & read_at_2;

  alf_pipe_reg #(
    .WIDTH(140)
  ) u_word (
    .clk(clk),
    .en(word_load),
    .test_en(scan_en),
    .d({read_b, read_a}),
    .q(word)
  );

  // Pre-decode
  logic [CORR_W-1:0]                    correction;
  logic [PRODUCTS-1:0][2:0]             bound_select;
  logic [PRODUCTS-1:0][DIGITS-1:0][2:0] booth;

  always_comb begin
    correction = CORR_W'(64);
    for (int i = 0; i < PRODUCTS; i++) begin
      logic [7:0] coef;
      logic [1:0] clip_index;
      coef = word[8*i +: 8];
      clip_index = word[112 + 2*i +: 2];
      bound_select[i] = {clip_index == 2'd3, clip_index == 2'd2, clip_index == 2'd1};
      for (int d = 0; d < DIGITS; d++) begin
        logic high;
        logic middle;
        logic low;
        logic one;
        logic two;
        logic negate;
        high = coef[2*d+1];
        middle = coef[2*d];
        low = (d == 0) ? 1'b0 : coef[2*d-1];
        one = middle ^ low;
        two = (high & ~middle & ~low) | (~high & middle & low);
        negate = high & ~(middle & low);
        booth[i][d] = {negate, two, one};
        correction = correction + (CORR_W'(negate) << (2 * d));
      end
    end
  end

  // Coefficient register
  alf_pipe_reg #(
    .WIDTH(COEF_W)
  ) u_coef_word (
    .clk(clk),
    .en(word_en),
    .test_en(scan_en),
    .d({correction, bound_select, booth}),
    .q(coef_word)
  );

endmodule
