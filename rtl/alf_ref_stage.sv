// One stage of the reference-fetch bus, with no reset: the data register loads only with a valid beat
module alf_ref_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  alf_pipe_reg #(
    .WIDTH(WIDTH)
  ) u_data (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .d(in_data),
    .q(out_data)
  );

endmodule
