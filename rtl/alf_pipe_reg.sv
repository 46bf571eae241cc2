// Pipeline register behind pipe_en clock gates, one gate for each group of at most 64 flops
module alf_pipe_reg #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             en,
  input  logic             test_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP = 64;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LO = g * GROUP;
    localparam int HI = (LO + GROUP < WIDTH) ? LO + GROUP - 1 : WIDTH - 1;

    logic           gclk;
    logic [HI:LO]   group_q;

    alf_clock_gate u_cg (
      .clk(clk),
      .enable(en),
      .test_enable(test_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      group_q <= d[HI:LO];
    end

    assign q[HI:LO] = group_q;
  end

endmodule
