// Idle power stimulus: clock running, no sample beat, the reference bus loaded as in the workload run
`timescale 1ps / 1ps

module power_idle_tb;

  localparam int RESET_CYCLES = 10;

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

  // Run settings
  string   saif_path;
  int      cycles;
  int      seed;
  real     period_ns;
  realtime half_period;

  // Reference traffic from the testbench's own generator, with the same statistics
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic drive_reference();
    ref_in_valid = next_random() > 32'h7fffffff;
    for (int i = 0; i < 16; i++) begin
      ref_in_data[32*i +: 32] = next_random();
    end
  endtask

  // Window figures
  bit           measuring;
  int           window_cycles;
  longint       valid_cycles;
  longint       valid_toggles;
  longint       data_toggles;
  logic         last_valid;
  logic [511:0] last_data;
  int           out_beats;
  int           ready_low;

  always @(posedge core_clk) begin
    if (measuring) begin
      window_cycles++;
      valid_cycles += ref_in_valid;
      valid_toggles += (ref_in_valid != last_valid);
      data_toggles += $countones(ref_in_data ^ last_data);
      out_beats += (pix_out_valid === 1'b1);
      ready_low += (pix_in_ready !== 1'b1);
    end
    last_valid = ref_in_valid;
    last_data = ref_in_data;
  end

  initial begin
    if (!$value$plusargs("saif=%s", saif_path)) begin
      $fatal(1, "idle power: no +saif=FILE");
    end
    cycles = 20000;
    seed = 1;
    period_ns = 0.8;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns * 1000.0 / 2.0;
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) random_state = 32'h1;

    core_clk = 1'b0;
    core_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_side = '0;
    pix_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    ref_in_valid = 1'b0;
    ref_in_data = '0;
    measuring = 0;
    window_cycles = 0;
    valid_cycles = 0;
    valid_toggles = 0;
    data_toggles = 0;
    out_beats = 0;
    ready_low = 0;
    $display("idle power: %0d cycles at %0.4f ns, seed %0d", cycles, period_ns, seed);

    fork
      forever begin
        #(half_period) core_clk = 1'b1;
        #(half_period) core_clk = 1'b0;
      end
      forever begin
        @(negedge core_clk);
        drive_reference();
      end
    join_none

    repeat (RESET_CYCLES) @(posedge core_clk);
    #(half_period / 4.0);
    core_rst_n = 1'b1;

    // The window opens on the first falling edge after the internal reset ends
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    $display("POWER WINDOW start %0d ps", $time);
    $dumpfile(saif_path);
    $dumpvars(0, dut);
    measuring = 1;

    repeat (cycles) @(negedge core_clk);
    measuring = 0;
    $display("POWER WINDOW end %0d ps", $time);
    $display("FIGURE idle_cycles %0d", window_cycles);
    $display("FIGURE ref_valid_duty %0.4f", real'(valid_cycles) / window_cycles);
    $display("FIGURE ref_valid_toggles_per_cycle %0.4f", real'(valid_toggles) / window_cycles);
    $display("FIGURE ref_data_toggles_per_bit_cycle %0.4f", real'(data_toggles) / (512.0 * window_cycles));
    $display("FIGURE out_beats %0d", out_beats);
    $display("FIGURE in_ready_low_cycles %0d", ready_low);
    if (out_beats != 0) begin
      $display("IDLE FAIL: %0d output beats in an idle window", out_beats);
    end else begin
      $display("IDLE DONE");
    end
    $finish;
  end

endmodule
