// ============================================================================
// pimc_reset_x_tb.sv    Four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module pimc_reset_x_tb;

  localparam int RESET_CYCLES = 3;
  localparam int RUN_CYCLES   = 400;

  logic         clk;
  logic         rst_n;
  logic [3:0]   ref_valid;
  logic [127:0] ref_data;
  logic         ref_tag;
  logic [3:0]   rx_valid;
  logic [127:0] rx_data;
  logic [3:0]   res_valid;
  logic [127:0] res_data;
  logic         stat_ready;
  logic [3:0]   stat_alarm;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int unknown_count;
  int cycle;

  pimc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
    .ref_tag    (ref_tag),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .stat_ready (stat_ready),
    .stat_alarm (stat_alarm),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Stimulus: data and scan inputs stay unknown, so that nothing in the
  // control path may lean on them
  initial begin
    rst_n     = 1'b0;
    ref_valid = '0;
    ref_tag   = 1'b0;
    rx_valid  = '0;
    ref_data  = 'x;
    rx_data   = 'x;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 'x;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  // Control outputs, checked from the third edge on. The synchronizer
  // passes rst_n to the internal reset at the second edge, and the block
  // clears at the third.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > 2) begin
      if ($isunknown({res_valid, stat_ready, stat_alarm, scan_out})) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10)
          $display("cycle %0d: unknown control output res_valid=%b stat_ready=%b stat_alarm=%b scan_out=%h",
                   cycle, res_valid, stat_ready, stat_alarm, scan_out);
      end
    end
    if (cycle == RUN_CYCLES) begin
      if (stat_ready !== 1'b1) begin
        $display("stat_ready never rose");
        unknown_count = unknown_count + 1;
      end
      if (unknown_count == 0) begin
        $display("XCHECK PASS after %0d cycles", cycle);
        $finish;
      end
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_count);
      $fatal(1);
    end
  end

  initial begin
    unknown_count = 0;
    cycle = 0;
  end

endmodule
