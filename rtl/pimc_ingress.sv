// ============================================================================
// pimc_ingress.sv    Stream acceptance, holding registers and slot counter
// ============================================================================

module pimc_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         stat_ready,
  input  logic [3:0]   ref_valid,
  input  logic [127:0] ref_data,
  input  logic         ref_tag,
  input  logic [3:0]   rx_valid,
  input  logic [127:0] rx_data,
  output logic [1:0]   slot,
  output logic         config_valid,
  output logic [31:0]  config_word,
  output logic [3:0]   ref_drop,
  output logic [3:0]   rx_drop,
  output logic [3:0]   ref_in_slot,
  output logic [127:0] ref_hold,
  output logic         rx_ahead,
  output logic         s0_valid,
  output logic         s0_after_ref,
  output logic [31:0]  s0_rx
);

  // --------------------------------------------------------------------------
  // Slot counter
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;
  end

  logic [1:0] slot_ahead;

  assign slot_ahead = slot + 2'd1;

  // --------------------------------------------------------------------------
  // Acceptance, four-cycle window per stream and path
  // --------------------------------------------------------------------------

  logic [3:0] ref_offer;
  logic [3:0] rx_offer;
  logic [3:0] ref_busy;
  logic [3:0] rx_busy;
  logic [3:0] ref_accept;
  logic [3:0] rx_accept;
  logic [1:0] ref_window [4];
  logic [1:0] rx_window [4];
  logic       config_accept;

  // A tagged word on path 0 is a configuration word and not a sample
  assign ref_offer     = ref_valid & {3'b111, ~ref_tag} & {4{stat_ready}};
  assign rx_offer      = rx_valid & {4{stat_ready}};
  assign config_accept = ref_valid[0] & ref_tag & stat_ready;

  for (genvar path = 0; path < 4; path++) begin : g_window
    assign ref_busy[path] = ref_window[path] != 2'd0;
    assign rx_busy[path]  = rx_window[path] != 2'd0;
  end

  assign ref_accept = ref_offer & ~ref_busy;
  assign rx_accept  = rx_offer & ~rx_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int path = 0; path < 4; path++) begin
        ref_window[path] <= 2'd0;
        rx_window[path]  <= 2'd0;
      end
      ref_drop <= 4'd0;
      rx_drop  <= 4'd0;
    end
    else begin
      for (int path = 0; path < 4; path++) begin
        if (ref_accept[path])
          ref_window[path] <= 2'd3;
        else if (ref_busy[path])
          ref_window[path] <= ref_window[path] - 2'd1;
        if (rx_accept[path])
          rx_window[path] <= 2'd3;
        else if (rx_busy[path])
          rx_window[path] <= rx_window[path] - 2'd1;
      end
      ref_drop <= ref_offer & ref_busy;
      rx_drop  <= rx_offer & rx_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration word register
  // --------------------------------------------------------------------------

  logic config_clk;

  pimc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_accept),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_word <= ref_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      config_valid <= 1'b0;
    else
      config_valid <= config_accept;
  end

  // --------------------------------------------------------------------------
  // Holding registers, one per stream and path
  // --------------------------------------------------------------------------

  logic [3:0]  ref_pending;
  logic [3:0]  rx_pending;
  logic [31:0] rx_hold [4];
  logic [3:0]  slot_match;

  for (genvar path = 0; path < 4; path++) begin : g_hold
    logic        ref_clk;
    logic        rx_clk;
    logic [31:0] ref_sample;
    logic [31:0] rx_sample;

    assign slot_match[path] = slot == 2'(path);

    pimc_clock_gate u_ref_gate (
      .clk         (clk),
      .enable      (ref_accept[path]),
      .test_enable (scan_en),
      .gated_clk   (ref_clk)
    );

    pimc_clock_gate u_rx_gate (
      .clk         (clk),
      .enable      (rx_accept[path]),
      .test_enable (scan_en),
      .gated_clk   (rx_clk)
    );

    always_ff @(posedge ref_clk) begin
      ref_sample <= ref_data[32*path +: 32];
    end

    always_ff @(posedge rx_clk) begin
      rx_sample <= rx_data[32*path +: 32];
    end

    assign ref_hold[32*path +: 32] = ref_sample;
    assign rx_hold[path]           = rx_sample;
  end

  // A sample waits until the first cycle of its path's slot after acceptance
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_pending <= 4'd0;
      rx_pending  <= 4'd0;
    end
    else begin
      ref_pending <= ref_accept | (ref_pending & ~slot_match);
      rx_pending  <= rx_accept | (rx_pending & ~slot_match);
    end
  end

  assign ref_in_slot = ref_pending & slot_match;

  // A receive sample notes whether its path's reference sample of the same
  // slot was accepted before it or with it. Receive index 0 is the first
  // sample accepted at or after reference index 0, so a receive sample that
  // shares a slot with reference index 0 is indexed only if it was not
  // accepted first.
  logic [3:0] ref_before;
  logic [3:0] rx_after_ref;

  assign ref_before = ref_accept | (ref_pending & ~slot_match);

  always_ff @(posedge clk) begin
    if (rst)
      rx_after_ref <= 4'd0;
    else
      rx_after_ref <= (rx_accept & ref_before) | (rx_after_ref & ~rx_accept);
  end

  // --------------------------------------------------------------------------
  // Receive sample of the next slot
  // --------------------------------------------------------------------------

  // A sample on the bus in the cycle before its slot bypasses the holding
  // register, so that s0_rx is a register in the slot.
  logic        ahead_pending;
  logic [31:0] ahead_data;

  assign ahead_pending = rx_pending[slot_ahead];
  assign rx_ahead      = ahead_pending | rx_accept[slot_ahead];
  assign ahead_data    = ahead_pending ? rx_hold[slot_ahead] : rx_data[32*slot_ahead +: 32];

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid     <= 1'b0;
      s0_after_ref <= 1'b0;
    end
    else begin
      s0_valid     <= rx_ahead;
      s0_after_ref <= ahead_pending ? rx_after_ref[slot_ahead] : ref_before[slot_ahead];
    end
  end

  always_ff @(posedge clk) begin
    s0_rx <= ahead_data;
  end

endmodule
