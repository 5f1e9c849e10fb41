// ============================================================================
// scan_shift_tb.sv    Shift test through the sixteen scan chains
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam real PERIOD_NS    = 10.0;
  localparam int  RESET_CYCLES = 4;

  logic                clk     = 1'b0;
  logic                rst_n   = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // Functional inputs are held at zero, so only the chains move
  pimc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ref_valid  (4'b0),
    .ref_data   (128'b0),
    .ref_tag    (1'b0),
    .rx_valid   (4'b0),
    .rx_data    (128'b0),
    .res_valid  (),
    .res_data   (),
    .stat_ready (),
    .stat_alarm (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Expected chains
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  int inversions [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    bit    seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || chain_length < 1) begin
        $display("SCAN FAIL bad line in %s: chain %0d length %0d", path, chain, chain_length);
        $fatal(1);
      end
      seen[chain]       = 1'b1;
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
    end
    $fclose(file);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i]) begin
        $display("SCAN FAIL chain %0d missing from %s", i, path);
        $fatal(1);
      end
      if (length[i] > longest)
        longest = length[i];
    end
  endtask

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // A walking one, then a walking zero, each placed at a different cycle in
  // every chain, then a PRBS31 from a different seed in every chain. The PRBS
  // runs long enough to fill and flush the longest chain twice.
  logic [CHAINS-1:0] applied  [];
  logic [CHAINS-1:0] observed [];
  int                walk_cycles;
  int                total_cycles;
  logic [30:0]       prbs [CHAINS];

  function automatic logic pattern_bit(int chain, int cycle);
    logic feedback;
    if (cycle < walk_cycles)
      return cycle == chain;
    if (cycle < 2 * walk_cycles)
      return cycle - walk_cycles != chain;
    feedback     = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain]  = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];

  initial begin
    read_chains();
    walk_cycles  = longest + CHAINS;
    total_cycles = 2 * walk_cycles + 3 * longest + 64;
    applied      = new[total_cycles];
    observed     = new[total_cycles];
    for (int i = 0; i < CHAINS; i++)
      prbs[i] = 31'h1234567 + 31'(i) * 31'h0135_7b1d;

    // Reset in shift mode, then release
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Inputs change and outputs are sampled at the falling edge, so a bit
    // applied in cycle c reaches scan_out in cycle c + length
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      observed[cycle] = scan_out;
      for (int i = 0; i < CHAINS; i++)
        applied[cycle][i] = pattern_bit(i, cycle);
      scan_in = applied[cycle];
      @(negedge clk);
    end

    check();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  function automatic int matches_delay(int chain, int delay, logic invert);
    int count = 0;
    for (int cycle = delay; cycle < total_cycles; cycle++)
      if (observed[cycle][chain] == (applied[cycle - delay][chain] ^ invert))
        count++;
    return count;
  endfunction

  task automatic check();
    logic expected;
    int   failed = 0;
    int   first_chain = -1;
    string polarity;
    string lengths = "";

    for (int i = 0; i < CHAINS; i++) begin
      checked[i]    = 0;
      mismatches[i] = 0;
      first_miss[i] = -1;
      for (int cycle = length[i]; cycle < total_cycles; cycle++) begin
        expected = applied[cycle - length[i]][i] ^ inversions[i][0];
        checked[i]++;
        if (observed[cycle][i] !== expected) begin
          if (mismatches[i] == 0)
            first_miss[i] = cycle;
          mismatches[i]++;
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      polarity = inversions[i][0] ? "inverted" : "true";
      // Every bit of the pattern must have filled and left the chain twice
      if (checked[i] < 2 * length[i]) begin
        $display("chain %2d: only %0d cycles checked for %0d flops", i, checked[i], length[i]);
        failed++;
        continue;
      end
      if (mismatches[i] == 0)
        continue;
      failed++;
      $display("chain %2d: %0d of %0d cycles wrong, first in shift cycle %0d: scan_out %b, expected %b (bit applied in cycle %0d, length %0d, %s)",
               i, mismatches[i], checked[i], first_miss[i], observed[first_miss[i]][i],
               applied[first_miss[i] - length[i]][i] ^ inversions[i][0],
               first_miss[i] - length[i], length[i], polarity);
      for (int delay = 1; delay < total_cycles / 2; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (matches_delay(i, delay, 1'(invert)) == total_cycles - delay) begin
            polarity = invert ? "inverted" : "true";
            $display("chain %2d: scan_out behaves as a chain of %0d flops, %s", i, delay, polarity);
          end
      if (first_chain < 0 || first_miss[i] < first_miss[first_chain])
        first_chain = i;
    end

    if (failed) begin
      if (first_chain >= 0)
        $display("SCAN FAIL %0d of %0d chains, first mismatch on chain %0d in shift cycle %0d",
                 failed, CHAINS, first_chain, first_miss[first_chain]);
      else
        $display("SCAN FAIL %0d of %0d chains not fully checked", failed, CHAINS);
      $fatal(1);
    end

    for (int i = 0; i < CHAINS; i++)
      lengths = {lengths, $sformatf(" %0d", length[i])};
    $display("SCAN PASS %0d chains, %0d shift cycles, lengths%s", CHAINS, total_cycles, lengths);
  endtask

endmodule
