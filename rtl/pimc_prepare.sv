// ============================================================================
// pimc_prepare.sv    Prepare engine, queues and the sample's slot entry
// ============================================================================

module pimc_prepare (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   slot,
  input  logic [3:0]   enable,
  input  logic [3:0]   enable_next,
  input  logic [3:0]   restart,
  input  logic [3:0]   ref_in_slot,
  input  logic [39:0]  delay,
  input  logic [3:0]   word_scheduled,
  output logic [3:0]   dline_read,
  output logic [31:0]  dline_address,
  input  logic [255:0] dline_data,
  input  logic         rx_ahead,
  input  logic         adapt_ahead,
  input  logic         s0_valid,
  input  logic         s0_after_ref,
  output logic         s0_use,
  output logic         s0_miss,
  output logic         s0_adapt,
  output logic [31:0]  s0_x,
  output logic [4:0]   s0_segment,
  output logic [31:0]  s0_weight,
  output logic [7:0]   s0_power
);

  // Stage k holds an entry k cycles after its issue. The queue takes it at
  // the end of stage 15, so it is usable 16 cycles after issue.
  localparam int LAST = 15;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  logic [3:0]  can_issue;
  logic [8:0]  read_index [4];
  logic [2:0]  issue_slot [4];
  logic [3:0]  primed;
  logic [3:0]  has_entry;
  logic [76:0] head_entry [4];
  logic [3:0]  x_write;
  logic [3:0]  arrive;
  logic [3:0]  pop;
  logic [3:0]  miss;
  logic [3:0]  ref_indexed;
  logic [3:0]  received;
  logic [2:0]  slot1;
  logic [31:0] x;
  logic [44:0] result;
  logic [3:0]  path_valid [LAST+1];

  for (genvar path = 0; path < 4; path++) begin : g_queue
    logic in_slot;

    assign in_slot           = slot == 2'(path);
    assign x_write[path]     = path_valid[1][path];
    assign arrive[path]      = path_valid[LAST][path];
    assign pop[path]         = s0_use & in_slot;
    assign miss[path]        = s0_miss & in_slot;
    assign ref_indexed[path] = ref_in_slot[path] & enable[path];
    assign received[path]    = s0_valid & enable[path] & in_slot;

    pimc_queue u_queue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .restart        (restart[path]),
      .delay          (delay[10*path +: 10]),
      .word_scheduled (word_scheduled[path]),
      .issue          (dline_read[path]),
      .can_issue      (can_issue[path]),
      .read_index     (read_index[path]),
      .issue_slot     (issue_slot[path]),
      .x_write        (x_write[path]),
      .x_slot         (slot1),
      .x              (x),
      .arrive         (arrive[path]),
      .result         (result),
      .ref_indexed    (ref_indexed[path]),
      .after_ref      (s0_after_ref),
      .received       (received[path]),
      .pop            (pop[path]),
      .miss           (miss[path]),
      .primed         (primed[path]),
      .has_entry      (has_entry[path]),
      .head_entry     (head_entry[path])
    );

    assign dline_address[8*path +: 8] = read_index[path][8:1];
  end

  // --------------------------------------------------------------------------
  // Issue, one path in slot p+2 cycles
  // --------------------------------------------------------------------------

  logic [1:0] issue_path;
  logic       issue;

  assign issue_path = slot + 2'd2;
  assign issue      = enable[issue_path] & can_issue[issue_path];

  for (genvar path = 0; path < 4; path++) begin : g_read
    assign dline_read[path] = issue && issue_path == 2'(path);
  end

  // --------------------------------------------------------------------------
  // Entry valid down the engine, one bit a path
  // --------------------------------------------------------------------------

  // A restart of a path drops its entries in flight
  always_comb
    path_valid[0] = dline_read;

  for (genvar stage = 0; stage < LAST; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst)
        path_valid[stage+1] <= 4'd0;
      else
        path_valid[stage+1] <= path_valid[stage] & ~restart;
    end
  end

  // --------------------------------------------------------------------------
  // Delay-line read, stage 1
  // --------------------------------------------------------------------------

  logic [1:0]  path1;
  logic        half1;
  logic [63:0] word1;

  always_ff @(posedge clk) begin
    path1 <= issue_path;
    half1 <= read_index[issue_path][0];
    slot1 <= issue_slot[issue_path];
  end

  assign word1 = dline_data[64*path1 +: 64];
  assign x     = half1 ? word1[63:32] : word1[31:0];

  // --------------------------------------------------------------------------
  // Squares and their sum, stages 2 and 3
  // --------------------------------------------------------------------------

  logic [31:0] x2;
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic [31:0] power_sum;

  always_ff @(posedge clk) begin
    x2 <= x;
  end

  always_ff @(posedge clk) begin
    square_i <= 32'($signed(x2[31:16]) * $signed(x2[31:16]));
    square_q <= 32'($signed(x2[15:0]) * $signed(x2[15:0]));
  end

  always_ff @(posedge clk) begin
    power_sum <= square_i + square_q;
  end

  // --------------------------------------------------------------------------
  // Envelope, stages 4 to 11, and weights, stages 12 to 15
  // --------------------------------------------------------------------------

  logic [15:0] envelope;
  logic [4:0]  segment;
  logic [7:0]  power;
  logic [31:0] weight;

  pimc_sqrt u_sqrt (
    .clk      (clk),
    .radicand (power_sum),
    .root     (envelope)
  );

  pimc_weights u_weights (
    .clk      (clk),
    .envelope (envelope),
    .segment  (segment),
    .power    (power),
    .weight   (weight)
  );

  assign result = {segment, weight, power};

  // --------------------------------------------------------------------------
  // Entry of the sample in the next slot
  // --------------------------------------------------------------------------

  logic [1:0] ahead_path;
  logic       eligible;

  // A restart in this cycle starts the path's indices again, so its sample
  // in the next slot is index 0 and passes through.
  assign ahead_path = slot + 2'd1;
  assign eligible   = rx_ahead & enable_next[ahead_path] & ~restart[ahead_path] & primed[ahead_path];

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_use   <= 1'b0;
      s0_miss  <= 1'b0;
      s0_adapt <= 1'b0;
    end
    else begin
      s0_use   <= eligible & has_entry[ahead_path];
      s0_miss  <= eligible & ~has_entry[ahead_path];
      s0_adapt <= eligible & has_entry[ahead_path] & adapt_ahead;
    end
  end

  always_ff @(posedge clk) begin
    {s0_x, s0_segment, s0_weight, s0_power} <= head_entry[ahead_path];
  end

endmodule
