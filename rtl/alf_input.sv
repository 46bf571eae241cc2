// Input side of the filter: a four-beat skid buffer, the packet parser and the stripe counters.
// Sample beats of a stripe leave the skid buffer into the P0 register on pipe steps, while
// configuration beats and beats outside a stripe are taken by the parser in held cycles.
// After the stripe's last beat we feed zero beats into P0, still counting line and beat, until
// the beat tagged as the stripe's last output has left the pipeline.
module alf_input
  import alf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pipe_en,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [39:0]  pix_in_data,
  input  logic [2:0]   pix_in_side,
  input  logic         pix_out_ready,

  input  logic         last_at_end,
  output logic         beat_next,

  output logic [39:0]  beat_data,
  output logic [13:0]  beat_line,
  output logic [6:0]   beat_index,
  output logic         beat_ctu_en,
  output logic [2:0]   beat_ctu_set,
  output logic         beat_out_valid,
  output logic         beat_last,
  output logic [13:0]  stripe_height,

  output logic         coef_wr_en,
  output logic [7:0]   coef_wr_addr,
  output logic [139:0] coef_wr_data
);

  localparam int SKID_DEPTH = 4;
  localparam int ENTRY_W = 43;

  localparam logic [3:0] PACKET_HEADER = 4'd1;
  localparam logic [3:0] PACKET_CTU = 4'd2;
  localparam logic [3:0] PACKET_COEF = 4'd3;

  localparam logic [13:0] RESET_HEIGHT = 14'd8192;

  // Skid buffer, entry 0 is the head
  logic [ENTRY_W-1:0] skid_entry [SKID_DEPTH];
  logic [2:0]         skid_count;
  logic [2:0]         skid_count_next;
  logic [2:0]         skid_write_index;
  logic               skid_push;
  logic               skid_pop;
  logic               ready_q;

  logic [39:0] head_data;
  logic        head_valid;
  logic        head_config;
  logic        head_first;
  logic        head_end;

  assign pix_in_ready = ready_q & ~rst;
  assign skid_push = pix_in_valid & pix_in_ready;

  assign head_data = skid_entry[0][39:0];
  assign head_config = skid_entry[0][40];
  assign head_first = skid_entry[0][41];
  assign head_end = skid_entry[0][42];
  assign head_valid = skid_count != 3'd0;

  // Stripe and drain state
  logic in_stripe;
  logic in_stripe_next;
  logic drain;
  logic drain_next;
  logic drain_end;
  logic closed;
  logic closed_next;

  // Beat routing
  logic head_sample;
  logic take_sample;
  logic parse;
  logic parse_config;
  logic stripe_start;
  logic beat_real;
  logic beat_step;

  // A sample beat enters the pipeline inside a stripe or when it opens one. The parser takes every other head beat.
  assign head_sample = head_valid & ~head_config & (in_stripe | head_first);
  assign take_sample = pipe_en & head_sample;
  assign parse = head_valid & ~head_sample & ~rst;
  assign parse_config = parse & head_config;
  assign skid_pop = take_sample | parse;

  assign stripe_start = head_sample & head_first;
  assign beat_real = drain | head_sample;
  assign beat_step = pipe_en & beat_real;

  // The beat tagged last leaves the pipeline on this step
  logic last_left;

  assign last_left = pipe_en & last_at_end;
  assign drain_end = drain & last_left;
  assign in_stripe_next = take_sample ? ~head_end : in_stripe;
  assign drain_next = (drain & ~last_left) | (take_sample & head_end);

  // Next head, counting only beats already held, so that the path from the input pins stays local
  logic remaining;
  logic next_config;
  logic next_first;
  logic next_sample;

  assign remaining = (skid_count > 3'd1) | ((skid_count == 3'd1) & ~skid_pop);
  assign next_config = skid_pop ? skid_entry[1][40] : skid_entry[0][40];
  assign next_first = skid_pop ? skid_entry[1][41] : skid_entry[0][41];
  assign next_sample = remaining & ~next_config & (in_stripe_next | next_first);
  assign beat_next = drain_next | next_sample;

  // Skid buffer update
  assign skid_count_next = skid_count + {2'd0, skid_push} - {2'd0, skid_pop};
  assign skid_write_index = skid_count - {2'd0, skid_pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_push && (skid_write_index == 3'(i))) begin
        skid_entry[i] <= {pix_in_side, pix_in_data};
      end else if (skid_pop && (i < SKID_DEPTH - 1)) begin
        skid_entry[i] <= skid_entry[(i + 1) % SKID_DEPTH];
      end
    end
  end

  // Ready stays low from the stripe's last beat until the drain is over
  logic push_end;
  logic drop_end;

  assign push_end = skid_push & ~pix_in_side[0] & pix_in_side[2];
  assign drop_end = parse & ~head_config & head_end;
  assign closed_next = (closed | push_end) & ~drain_end & ~drop_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 3'd0;
      closed <= 1'b0;
      ready_q <= pix_out_ready;
      in_stripe <= 1'b0;
      drain <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      closed <= closed_next;
      ready_q <= ~closed_next & pix_out_ready & (skid_count_next < 3'(SKID_DEPTH));
      in_stripe <= in_stripe_next;
      drain <= drain_next;
    end
  end

  // Stripe header, pending until the next stripe starts
  logic [13:0] pending_height;
  logic [6:0]  pending_offset;
  logic [13:0] height;
  logic [13:0] height_plus4;
  logic [8:0]  column_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_height <= RESET_HEIGHT;
      pending_offset <= 7'd0;
      height <= RESET_HEIGHT;
      height_plus4 <= RESET_HEIGHT + 14'd4;
      column_base <= -9'd4;
    end else begin
      if (parse_config && head_first && (head_data[3:0] == PACKET_HEADER)) begin
        pending_height <= head_data[17:4];
        pending_offset <= head_data[24:18];
      end
      if (pipe_en && stripe_start) begin
        height <= pending_height;
        height_plus4 <= pending_height + 14'd4;
        column_base <= {2'b00, pending_offset} - 9'd4;
      end
    end
  end

  assign stripe_height = height;

  // Line and beat counters of the next beat into P0
  logic [13:0] line_count;
  logic [6:0]  index_count;
  logic [13:0] line_in;
  logic [6:0]  index_in;

  assign line_in = stripe_start ? 14'd0 : line_count;
  assign index_in = stripe_start ? 7'd0 : index_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_count <= 14'd0;
      index_count <= 7'd0;
    end else if (beat_step) begin
      line_count <= line_in + {13'd0, index_in == 7'(BEATS_PER_LINE - 1)};
      index_count <= index_in + 7'd1;
    end
  end

  // CTU control slots, one for even and one for odd CTU rows
  logic [2:0] slot_enable [2];
  logic [2:0] slot_set [2][3];
  logic       taken_row_odd;
  logic       write_slot;

  // Parity of floor(r/128) for the line r of the last sample beat taken, odd for r = -1
  assign write_slot = ~taken_row_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_row_odd <= 1'b1;
    end else if (take_sample) begin
      taken_row_odd <= line_in[7];
    end else if (drain_end) begin
      taken_row_odd <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 2; s++) begin
        slot_enable[s] <= 3'd0;
        for (int j = 0; j < 3; j++) begin
          slot_set[s][j] <= 3'd0;
        end
      end
    end else if (parse_config && head_first && (head_data[3:0] == PACKET_CTU)) begin
      for (int j = 0; j < 3; j++) begin
        slot_enable[write_slot][j] <= head_data[4 + 4 * j];
        slot_set[write_slot][j] <= head_data[4 + 4 * j + 1 +: 3];
      end
    end
  end

  // CTU selection for centre row c = r - 5 and the beat's CTU column
  logic       read_slot;
  logic [1:0] ctu_column;
  logic       ctu_en_in;
  logic [2:0] ctu_set_in;

  // Bit 7 of r - 5, and (2k - 4 + off) >> 7, which is 3 only for the left apron
  assign read_slot = line_in[7] ^ (line_in[6:0] < 7'd5);
  assign ctu_column = 2'(({1'b0, index_in, 1'b0} + column_base) >> 7);

  always_comb begin
    ctu_en_in = 1'b0;
    ctu_set_in = 3'd0;
    if (ctu_column != 2'd3) begin
      ctu_en_in = slot_enable[read_slot][ctu_column];
      ctu_set_in = slot_set[read_slot][ctu_column];
    end
  end

  // Output and last-output tags
  logic out_valid_in;
  logic last_in;

  assign out_valid_in = beat_real
                      & (line_in >= 14'd5)
                      & (line_in <= height_plus4)
                      & (index_in >= 7'(OUT_FIRST_BEAT))
                      & (index_in <= 7'(OUT_LAST_BEAT));
  assign last_in = beat_real & (line_in == height_plus4) & (index_in == 7'(OUT_LAST_BEAT));

  // P0 register
  logic [39:0] data_in;

  assign data_in = head_sample ? head_data : 40'd0;

  alf_pipe_reg #(
    .WIDTH(64)
  ) u_p0 (
    .clk(clk),
    .en(pipe_en),
    .test_en(scan_en),
    .d({ctu_set_in, index_in, line_in, data_in}),
    .q({beat_ctu_set, beat_index, beat_line, beat_data})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_out_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_ctu_en <= 1'b0;
    end else if (pipe_en) begin
      beat_out_valid <= out_valid_in;
      beat_last <= last_in;
      beat_ctu_en <= ctu_en_in;
    end
  end

  // Packet parser
  logic         packet_open;
  logic         packet_coef;
  logic [2:0]   packet_beat;
  logic [7:0]   coef_addr;
  logic [119:0] coef_low;
  logic         packet_body;

  assign packet_body = parse_config & ~head_first & packet_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      packet_coef <= 1'b0;
      packet_beat <= 3'd0;
    end else if (parse_config) begin
      if (head_first) begin
        packet_open <= ~head_end;
        packet_coef <= head_data[3:0] == PACKET_COEF;
        packet_beat <= 3'd1;
      end else if (packet_open) begin
        packet_open <= ~head_end;
        if (packet_beat != 3'd5) begin
          packet_beat <= packet_beat + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (parse_config && head_first) begin
      coef_addr <= {head_data[6:4], head_data[11:7]};
    end
    if (packet_body && packet_coef) begin
      case (packet_beat)
        3'd1: coef_low[39:0] <= head_data;
        3'd2: coef_low[79:40] <= head_data;
        3'd3: coef_low[119:80] <= head_data;
        default: ;
      endcase
    end
  end

  // Coefficient write in the held cycle that parses the packet's fifth beat
  assign coef_wr_en = packet_body & packet_coef & (packet_beat == 3'd4);
  assign coef_wr_addr = coef_addr;
  assign coef_wr_data = {head_data[19:0], coef_low};

endmodule
