// Output skid buffer of two beats, which takes the beat still leaving the pipeline after pix_out_ready falls
module alf_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        pipe_en,
  input  logic        beat_valid,
  input  logic [19:0] beat_data,
  input  logic        pix_out_ready,
  output logic        pix_out_valid,
  output logic [19:0] pix_out_data,
  output logic        room_next
);

  logic [19:0] entry0;
  logic [19:0] entry1;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  write_index;
  logic        push;
  logic        pop;

  // Never valid in reset, whatever the buffer held before it
  assign pix_out_valid = (count != 2'd0) & ~rst;
  assign pix_out_data = entry0;

  assign push = pipe_en & beat_valid;
  assign pop = pix_out_valid & pix_out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};
  assign write_index = count - {1'b0, pop};
  assign room_next = count_next <= 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (write_index == 2'd0)) begin
      entry0 <= beat_data;
    end else if (pop) begin
      entry0 <= entry1;
    end
    if (push && (write_index == 2'd1)) begin
      entry1 <= beat_data;
    end
  end

endmodule
