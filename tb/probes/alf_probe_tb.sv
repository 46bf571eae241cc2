// Probe bench for the input handshake: plays a scripted stream and logs handshake and parser events
`timescale 1ns / 1ps

module alf_probe_tb;

  localparam int MAX_BEATS = 1 << 19;
  localparam int MAX_EVENTS = 1 << 14;
  localparam real PERIOD_NS = 0.8889;

  localparam int KIND_BEAT = 0;
  localparam int KIND_EVENT = 1;
  localparam int KIND_END = 2;

  localparam int EVENT_RESET = 1;
  localparam int EVENT_OUT_READY = 2;
  localparam int EVENT_PEEK = 3;
  localparam int EVENT_LABEL = 4;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         pix_in_valid;
  logic         pix_in_ready;
  logic [39:0]  pix_in_data;
  logic [2:0]   pix_in_side;
  logic         pix_out_valid;
  logic         pix_out_ready;
  logic [19:0]  pix_out_data;
  logic         ref_in_valid;
  logic [511:0] ref_in_data;
  logic         ref_out_valid;
  logic [511:0] ref_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  alf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_side(pix_in_side),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .ref_in_valid(ref_in_valid),
    .ref_in_data(ref_in_data),
    .ref_out_valid(ref_out_valid),
    .ref_out_data(ref_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Script
  int          beat_edge [MAX_BEATS];
  logic [2:0]  beat_side [MAX_BEATS];
  logic [39:0] beat_data [MAX_BEATS];
  int          beat_mark [MAX_BEATS];
  int          beat_count;

  int          event_edge [MAX_EVENTS];
  int          event_code [MAX_EVENTS];
  logic [39:0] event_value [MAX_EVENTS];
  int          event_late [MAX_EVENTS];
  int          event_count;

  int          end_edge;

  task automatic load_script(string path);
    int handle;
    int fields;
    int kind;
    int edge_number;
    int code;
    logic [39:0] value;
    int mark;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("PROBE FAIL cannot open %s", path);
      $finish;
    end
    beat_count = 0;
    event_count = 0;
    end_edge = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %h %d\n", kind, edge_number, code, value, mark);
      if (fields == 5) begin
        if (kind == KIND_BEAT) begin
          beat_edge[beat_count] = edge_number;
          beat_side[beat_count] = 3'(code);
          beat_data[beat_count] = value;
          beat_mark[beat_count] = mark;
          beat_count++;
        end else if (kind == KIND_EVENT) begin
          event_edge[event_count] = edge_number;
          event_code[event_count] = code;
          event_value[event_count] = value;
          event_late[event_count] = mark;
          event_count++;
        end else if (kind == KIND_END) begin
          end_edge = edge_number;
        end
      end else if (fields != -1) begin
        $display("PROBE FAIL bad script line after %0d beats and %0d events", beat_count, event_count);
        $finish;
      end
    end
    $fclose(handle);
  endtask

  // Log
  int log_handle;

  task automatic peek(int edge_number, int address);
    $fdisplay(log_handle, "M %0d %0d %h %h", edge_number, address,
              dut.u_coef_store.u_coef_a.u_macro.mem[address],
              dut.u_coef_store.u_coef_b.u_macro.mem[address][11:0]);
  endtask

  // Timing inside a cycle
  realtime high_time;
  realtime low_time;
  realtime drive_delay;
  realtime sample_delay;
  realtime late_delay;

  // Edge count, beat index and event index
  int edge_count;
  int beat_index;
  int event_index;
  bit accepted;
  int out_count;
  int most_held;

  // Previous sample, to log changes only
  logic previous_rst_n;
  logic previous_rst;
  logic previous_ready;
  logic previous_out_ready;
  bit   first_sample;

  task automatic apply_events(int late);
    while (event_index < event_count && event_edge[event_index] == edge_count
           && event_late[event_index] == late) begin
      case (event_code[event_index])
        EVENT_RESET: core_rst_n = event_value[event_index][0];
        EVENT_OUT_READY: pix_out_ready = event_value[event_index][0];
        EVENT_PEEK: peek(edge_count, int'(event_value[event_index][7:0]));
        EVENT_LABEL: $fdisplay(log_handle, "L %0d %0d", edge_count, event_value[event_index]);
        default: $display("PROBE FAIL unknown event %0d", event_code[event_index]);
      endcase
      event_index++;
    end
  endtask

  // Offer the next beat from its edge on, and hold it until it is taken
  task automatic drive_beat();
    if (accepted) begin
      beat_index++;
      accepted = 0;
    end
    if (beat_index < beat_count && beat_edge[beat_index] <= edge_count) begin
      pix_in_valid = 1'b1;
      pix_in_side = beat_side[beat_index];
      pix_in_data = beat_data[beat_index];
    end else begin
      pix_in_valid = 1'b0;
      pix_in_side = 3'd0;
      pix_in_data = 40'd0;
    end
  endtask

  // Values just before the next edge, logged under that edge's number
  task automatic sample();
    int next_edge;
    logic rst;

    next_edge = edge_count + 1;
    rst = dut.rst;
    if (first_sample || core_rst_n !== previous_rst_n || rst !== previous_rst
        || pix_in_ready !== previous_ready || pix_out_ready !== previous_out_ready) begin
      $fdisplay(log_handle, "R %0d %b %b %b %b %0d", next_edge, core_rst_n, rst, pix_in_ready,
                pix_out_ready, out_count);
    end
    first_sample = 0;
    previous_rst_n = core_rst_n;
    previous_rst = rst;
    previous_ready = pix_in_ready;
    previous_out_ready = pix_out_ready;

    if (pix_in_valid === 1'b1 && pix_in_ready === 1'b1) begin
      accepted = 1;
      if (beat_mark[beat_index] != 0) begin
        $fdisplay(log_handle, "A %0d %0d %0d %b %b", next_edge, beat_mark[beat_index],
                  dut.u_input.skid_count, dut.u_input.skid_pop, dut.pipe_en);
      end
    end
    if (pix_out_valid === 1'b1 && pix_out_ready === 1'b1) begin
      out_count++;
    end
    if (!$isunknown(dut.u_input.skid_count) && int'(dut.u_input.skid_count) > most_held) begin
      most_held = int'(dut.u_input.skid_count);
    end

    // Last sample beat into P0, end of the drain, coefficient macro writes
    if (dut.u_input.take_sample === 1'b1 && dut.u_input.head_end === 1'b1) begin
      $fdisplay(log_handle, "P %0d %0d", next_edge, out_count);
    end
    if (dut.u_input.drain_end === 1'b1) begin
      $fdisplay(log_handle, "D %0d %0d", next_edge, out_count);
    end
    if (dut.u_coef_store.u_coef_a.ce_pin === 1'b1 && dut.u_coef_store.u_coef_a.we === 1'b1) begin
      $fdisplay(log_handle, "W %0d %0d", next_edge, dut.u_coef_store.u_coef_a.addr);
    end
  endtask

  initial begin
    string script_path;
    string log_path;

    script_path = "probe.script";
    log_path = "probe.log";
    void'($value$plusargs("script=%s", script_path));
    void'($value$plusargs("log=%s", log_path));
    load_script(script_path);
    log_handle = $fopen(log_path, "w");
    $fdisplay(log_handle, "H lanes %0d beats %0d events %0d", dut.LANES, beat_count, event_count);

    high_time = (PERIOD_NS / 2.0) * 1ns;
    low_time = PERIOD_NS * 1ns - high_time;
    drive_delay = PERIOD_NS * 1ns / 8.0;
    late_delay = PERIOD_NS * 1ns * 0.75 - drive_delay;
    sample_delay = PERIOD_NS * 1ns * 0.875 - drive_delay - late_delay;

    core_clk = 1'b0;
    core_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_side = 3'd0;
    pix_in_data = 40'd0;
    pix_out_ready = 1'b1;
    ref_in_valid = 1'b0;
    ref_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    edge_count = 0;
    beat_index = 0;
    event_index = 0;
    accepted = 0;
    out_count = 0;
    most_held = 0;
    first_sample = 1;

    fork
      forever begin
        #(low_time) core_clk = 1'b1;
        #(high_time) core_clk = 1'b0;
      end
    join_none

    // Drive just after each edge, apply late events at three quarters of the cycle, sample just before the next edge
    while (edge_count < end_edge) begin
      @(posedge core_clk);
      edge_count++;
      #(drive_delay);
      apply_events(0);
      drive_beat();
      #(late_delay);
      apply_events(1);
      #(sample_delay);
      sample();
    end

    $fdisplay(log_handle, "E %0d %0d %0d %0d", edge_count, beat_index, out_count, most_held);
    $fclose(log_handle);
    $display("PROBE DONE edges %0d beats taken %0d of %0d", edge_count, beat_index, beat_count);
    $finish;
  end

endmodule
