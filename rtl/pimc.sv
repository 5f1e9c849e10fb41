// ============================================================================
// pimc.sv    Makati-PIMC passive-intermodulation canceller, top level
// ============================================================================

module pimc #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   ref_valid,
  input  logic [127:0] ref_data,
  input  logic         ref_tag,
  input  logic [3:0]   rx_valid,
  input  logic [127:0] rx_data,
  output logic [3:0]   res_valid,
  output logic [127:0] res_data,
  output logic         stat_ready,
  output logic [3:0]   stat_alarm,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic rst;

  pimc_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic [1:0]   slot;
  logic         config_valid;
  logic [31:0]  config_word;
  logic [3:0]   ref_drop;
  logic [3:0]   rx_drop;
  logic [3:0]   ref_in_slot;
  logic [127:0] ref_hold;
  logic         rx_ahead;
  logic         s0_valid;
  logic         s0_after_ref;
  logic [31:0]  s0_rx;

  pimc_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stat_ready   (stat_ready),
    .ref_valid    (ref_valid),
    .ref_data     (ref_data),
    .ref_tag      (ref_tag),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .slot         (slot),
    .config_valid (config_valid),
    .config_word  (config_word),
    .ref_drop     (ref_drop),
    .rx_drop      (rx_drop),
    .ref_in_slot  (ref_in_slot),
    .ref_hold     (ref_hold),
    .rx_ahead     (rx_ahead),
    .s0_valid     (s0_valid),
    .s0_after_ref (s0_after_ref),
    .s0_rx        (s0_rx)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [3:0]              enable;
  logic [3:0]              enable_next;
  logic [3:0]              restart;
  logic [3:0]              history_clear;
  logic [39:0]             delay;
  logic                    adapt_ahead;
  logic [3:0]              s0_step;
  logic [(TAPS-1)*32-1:0]  s0_taps;
  logic [3:0]              load_write;
  logic [5:0]              load_address;
  logic [63:0]             load_data;
  logic                    s0_miss;
  logic [3:0]              res_saturated;

  pimc_config #(
    .TAPS (TAPS)
  ) u_config (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .slot          (slot),
    .config_valid  (config_valid),
    .config_word   (config_word),
    .ref_drop      (ref_drop),
    .rx_drop       (rx_drop),
    .miss          (s0_miss),
    .saturated     (res_saturated),
    .enable        (enable),
    .enable_next   (enable_next),
    .restart       (restart),
    .history_clear (history_clear),
    .delay         (delay),
    .adapt_ahead   (adapt_ahead),
    .s0_step       (s0_step),
    .s0_taps       (s0_taps),
    .load_write    (load_write),
    .load_address  (load_address),
    .load_data     (load_data),
    .stat_alarm    (stat_alarm)
  );

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  logic [3:0]   word_scheduled;
  logic [3:0]   dline_read;
  logic [31:0]  dline_address;
  logic [255:0] dline_data;

  pimc_delay_line u_dline0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .restart        (restart[0]),
    .sample_valid   (ref_in_slot[0] & enable[0]),
    .sample         (ref_hold[31:0]),
    .word_scheduled (word_scheduled[0]),
    .read_enable    (dline_read[0]),
    .read_address   (dline_address[7:0]),
    .read_data      (dline_data[63:0])
  );

  pimc_delay_line u_dline1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .restart        (restart[1]),
    .sample_valid   (ref_in_slot[1] & enable[1]),
    .sample         (ref_hold[63:32]),
    .word_scheduled (word_scheduled[1]),
    .read_enable    (dline_read[1]),
    .read_address   (dline_address[15:8]),
    .read_data      (dline_data[127:64])
  );

  pimc_delay_line u_dline2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .restart        (restart[2]),
    .sample_valid   (ref_in_slot[2] & enable[2]),
    .sample         (ref_hold[95:64]),
    .word_scheduled (word_scheduled[2]),
    .read_enable    (dline_read[2]),
    .read_address   (dline_address[23:16]),
    .read_data      (dline_data[191:128])
  );

  pimc_delay_line u_dline3 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .restart        (restart[3]),
    .sample_valid   (ref_in_slot[3] & enable[3]),
    .sample         (ref_hold[127:96]),
    .word_scheduled (word_scheduled[3]),
    .read_enable    (dline_read[3]),
    .read_address   (dline_address[31:24]),
    .read_data      (dline_data[255:192])
  );

  // --------------------------------------------------------------------------
  // Prepare engine
  // --------------------------------------------------------------------------

  logic        s0_use;
  logic        s0_adapt;
  logic [31:0] s0_x;
  logic [4:0]  s0_segment;
  logic [31:0] s0_weight;
  logic [7:0]  s0_power;

  pimc_prepare u_prepare (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot           (slot),
    .enable         (enable),
    .enable_next    (enable_next),
    .restart        (restart),
    .ref_in_slot    (ref_in_slot),
    .delay          (delay),
    .word_scheduled (word_scheduled),
    .dline_read     (dline_read),
    .dline_address  (dline_address),
    .dline_data     (dline_data),
    .rx_ahead       (rx_ahead),
    .adapt_ahead    (adapt_ahead),
    .s0_valid       (s0_valid),
    .s0_after_ref   (s0_after_ref),
    .s0_use         (s0_use),
    .s0_miss        (s0_miss),
    .s0_adapt       (s0_adapt),
    .s0_x           (s0_x),
    .s0_segment     (s0_segment),
    .s0_weight      (s0_weight),
    .s0_power       (s0_power)
  );

  // --------------------------------------------------------------------------
  // Clear engine and external bank writes
  // --------------------------------------------------------------------------

  logic [3:0]  ext_write;
  logic [5:0]  ext_address;
  logic [63:0] ext_data;

  pimc_clear u_clear (
    .clk          (clk),
    .rst          (rst),
    .load_write   (load_write),
    .load_address (load_address),
    .load_data    (load_data),
    .stat_ready   (stat_ready),
    .ext_write    (ext_write),
    .ext_address  (ext_address),
    .ext_data     (ext_data)
  );

  // --------------------------------------------------------------------------
  // Control-point loop
  // --------------------------------------------------------------------------

  pimc_loop #(
    .TAPS (TAPS)
  ) u_loop (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .s0_valid      (s0_valid),
    .s0_path       (slot),
    .s0_rx         (s0_rx),
    .s0_use        (s0_use),
    .s0_x          (s0_x),
    .s0_segment    (s0_segment),
    .s0_weight     (s0_weight),
    .s0_power      (s0_power),
    .s0_adapt      (s0_adapt),
    .s0_step       (s0_step),
    .s0_taps       (s0_taps),
    .history_clear (history_clear),
    .ext_write     (ext_write),
    .ext_address   (ext_address),
    .ext_data      (ext_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_saturated (res_saturated)
  );

endmodule
