// SAIF window for a run of the locked testbench, from the end of the block's reset to the end of the run
`timescale 1ps / 1ps

module power_window;

  string saif_path;

  initial begin
    if (!$value$plusargs("saif=%s", saif_path)) begin
      $fatal(1, "power window: no +saif=FILE");
    end

    // Internal reset ends at the second rising edge after core_rst_n rises
    @(posedge alf_tb.core_rst_n);
    repeat (2) @(posedge alf_tb.core_clk);

    // Opening on a falling edge keeps the clock's toggle count exact
    @(negedge alf_tb.core_clk);
    $display("POWER WINDOW start %0d ps", $time);
    $dumpfile(saif_path);
    $dumpvars(0, alf_tb.dut);
  end

  final begin
    $display("POWER WINDOW end %0d ps", $time);
  end

endmodule
