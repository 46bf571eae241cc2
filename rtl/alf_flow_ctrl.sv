// Global pipeline enable, one register
module alf_flow_ctrl #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic pix_out_ready,
  input  logic out_room_next,
  input  logic beat_next,
  output logic pipe_en
);

  logic step_allowed;

  // With one lane every beat takes two cycles, so steps never fall on adjacent cycles
  if (LANES == 1) begin : g_half_rate
    assign step_allowed = ~pipe_en;
  end else begin : g_full_rate
    assign step_allowed = 1'b1;
  end

  // Forced high in reset so that every clock-gated register sees the reset
  always_ff @(posedge clk) begin
    pipe_en <= rst | (pix_out_ready & out_room_next & beat_next & step_allowed);
  end

endmodule
