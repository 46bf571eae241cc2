// Read data is taken into a register at the macro's pin edge in the cycle after each read, whatever the pipeline does
module alf_sram_64x256 #(
  parameter int USED = 256
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst,
  input  logic                ce,
  input  logic                we,
  input  logic [5:0]          addr,
  input  logic [USED-1:0]     wd,
  output logic [USED-1:0]     rd_data
);

  logic             ce_pin;
  logic [255:0]     wd_pin;
  logic [255:0]     rd_pin;
  logic             rd_pending;

  // No access in scan shift or in reset
  assign ce_pin = ce & ~scan_en & ~rst;

  always_comb begin
    wd_pin = '0;
    wd_pin[USED-1:0] = wd;
  end

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(ce_pin),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd_pin),
    .rd_out(rd_pin)
  );

  always_ff @(posedge clk) begin
    rd_pending <= ce_pin & ~we;
  end

  alf_pipe_reg #(
    .WIDTH(USED)
  ) u_rd_reg (
    .clk(clk),
    .en(rd_pending),
    .test_en(scan_en),
    .d(rd_pin[USED-1:0]),
    .q(rd_data)
  );

endmodule
