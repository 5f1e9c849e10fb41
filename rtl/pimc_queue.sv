// ============================================================================
// pimc_queue.sv    Prepared-entry queue and indices of one path
// ============================================================================

module pimc_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        restart,
  input  logic [9:0]  delay,
  input  logic        word_scheduled,
  input  logic        issue,
  output logic        can_issue,
  output logic [8:0]  read_index,
  output logic [2:0]  issue_slot,
  input  logic        x_write,
  input  logic [2:0]  x_slot,
  input  logic [31:0] x,
  input  logic        arrive,
  input  logic [44:0] result,
  input  logic        ref_indexed,
  input  logic        after_ref,
  input  logic        received,
  input  logic        pop,
  input  logic        miss,
  output logic        primed,
  output logic        has_entry,
  output logic [76:0] head_entry
);

  localparam int DEPTH = 6;

  function automatic logic [2:0] ring_add (input logic [2:0] base, input logic [2:0] offset);
    logic [3:0] sum;
    sum = {1'b0, base} + {1'b0, offset};
    ring_add = sum >= 4'(DEPTH) ? 3'(sum - 4'(DEPTH)) : sum[2:0];
  endfunction

  // --------------------------------------------------------------------------
  // Indices and counters
  // --------------------------------------------------------------------------

  logic        clear;
  logic        discard;
  logic        keep;
  logic [11:0] backlog;
  logic [8:0]  issue_index;
  logic [2:0]  outstanding;
  logic [2:0]  usable;
  logic [2:0]  head;
  logic [11:0] misses;
  logic [9:0]  received_count;
  logic [2:0]  write_slot;

  logic        backlog_ready;
  logic        room;
  logic        owed;

  assign clear   = rst | restart;
  assign discard = arrive & owed;
  assign keep    = arrive & ~owed;

  // Samples written and not yet issued, held at full scale rather than wrap
  always_ff @(posedge clk) begin
    if (clear)
      backlog <= 12'd0;
    else if (word_scheduled && backlog < 12'd4094)
      backlog <= backlog + 12'd2;
    else if (issue)
      backlog <= backlog - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      issue_index <= 9'd0;
    else if (issue)
      issue_index <= issue_index + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      outstanding <= 3'd0;
    else if (issue)
      outstanding <= outstanding + 3'd1;
    else if (pop || discard)
      outstanding <= outstanding - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      usable <= 3'd0;
    else if (keep)
      usable <= usable + 3'd1;
    else if (pop)
      usable <= usable - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (clear)
      head <= 3'd0;
    else if (pop || discard)
      head <= ring_add(head, 3'd1);
  end

  // Receive samples that found no entry, whose late entries are still owed
  always_ff @(posedge clk) begin
    if (clear)
      misses <= 12'd0;
    else if (miss && misses != 12'hFFF)
      misses <= misses + 12'd1;
    else if (discard)
      misses <= misses - 12'd1;
  end

  // Receive indices start at the first receive sample accepted at or after
  // reference index 0. An earlier receive sample leaves the count at zero,
  // below every legal delay, so it passes through.
  logic ref_started;
  logic rx_indexed;

  always_ff @(posedge clk) begin
    if (clear)
      ref_started <= 1'b0;
    else if (ref_indexed)
      ref_started <= 1'b1;
  end

  assign rx_indexed = received & (ref_started | (ref_indexed & after_ref));

  always_ff @(posedge clk) begin
    if (clear)
      received_count <= 10'd0;
    else if (rx_indexed && received_count != 10'h3FF)
      received_count <= received_count + 10'd1;
  end

  // --------------------------------------------------------------------------
  // Registered flags
  // --------------------------------------------------------------------------

  // The issue and discard conditions are kept as flags computed from the next
  // state of their counters, so the counter updates start from flops rather
  // than from wide compares. Each flag equals its compare in every cycle.
  always_ff @(posedge clk) begin
    if (clear) begin
      backlog_ready <= 1'b0;
      room          <= 1'b1;
      owed          <= 1'b0;
    end
    else begin
      if (word_scheduled && backlog < 12'd4094)
        backlog_ready <= 1'b1;
      else if (issue)
        backlog_ready <= backlog != 12'd1;

      if (issue)
        room <= outstanding < 3'(DEPTH - 1);
      else if (pop || discard)
        room <= 1'b1;

      if (miss && misses != 12'hFFF)
        owed <= 1'b1;
      else if (discard)
        owed <= misses != 12'd1;
    end
  end

  assign can_issue  = backlog_ready & room;
  assign read_index = issue_index;
  assign issue_slot = ring_add(head, outstanding);
  assign write_slot = ring_add(head, usable);
  assign primed     = received_count >= delay;
  assign has_entry  = usable != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pop && !has_entry));
      assert (usable <= outstanding);
      assert (backlog_ready == (backlog != 12'd0));
      assert (room == (outstanding < 3'(DEPTH)));
      assert (owed == (misses != 12'd0));
    end
  end

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------

  // The sample is stored when it leaves the delay line, the rest when the
  // engine finishes, each behind its own clock gate.
  logic [31:0] x_store      [DEPTH];
  logic [44:0] result_store [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        x_clk;
    logic        result_clk;
    logic [31:0] x_entry;
    logic [44:0] result_entry;

    pimc_clock_gate u_x_gate (
      .clk         (clk),
      .enable      (x_write && x_slot == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (x_clk)
    );

    pimc_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (keep && write_slot == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge x_clk) begin
      x_entry <= x;
    end

    always_ff @(posedge result_clk) begin
      result_entry <= result;
    end

    assign x_store[entry]      = x_entry;
    assign result_store[entry] = result_entry;
  end

  assign head_entry = {x_store[head], result_store[head]};

endmodule
