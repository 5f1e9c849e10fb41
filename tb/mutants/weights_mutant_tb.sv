// ============================================================================
// weights_mutant_tb.sv    Exhaustive comparison of pimc_weights with a mutant
// ============================================================================
// Drives every 16-bit envelope into pimc_weights and into a copy with one
// bit of the W0 numerator's first difference inverted (pimc_weights_mutant,
// written by scripts/mutant_weights.sh), and compares the segment, power
// byte and four weights of both, cycle by cycle. Prints MUTANT EQUAL when
// no output differed, and MUTANT DIFFERS with the count otherwise.

module weights_mutant_tb;

  logic        clk = 1'b0;
  logic [15:0] envelope = '0;
  logic [4:0]  segment_ref, segment_mut;
  logic [7:0]  power_ref, power_mut;
  logic [31:0] weight_ref, weight_mut;

  pimc_weights        u_ref (.clk, .envelope, .segment(segment_ref), .power(power_ref), .weight(weight_ref));
  pimc_weights_mutant u_mut (.clk, .envelope, .segment(segment_mut), .power(power_mut), .weight(weight_mut));

  always #1 clk = ~clk;

  int unsigned compared = 0;
  int unsigned differed = 0;

  initial begin
    // Three register stages: after the edge of step v the outputs hold the
    // envelope of step v - 2. Steps 0 to 3 are not compared, and steps 4
    // to 65539 cover every envelope once (65536 and 65537 wrap to 0 and 1)
    for (int value = 0; value < 65536 + 4; value++) begin
      envelope = value[15:0];
      @(posedge clk);
      #0.5;
      if (value >= 4) begin
        compared++;
        if ({segment_ref, power_ref, weight_ref} !== {segment_mut, power_mut, weight_mut}) begin
          if (differed < 5)
            $display("differs: envelope 0x%04h weight %08h against %08h",
                     16'(value - 2), weight_ref, weight_mut);
          differed++;
        end
      end
    end
    if (compared != 65536) begin
      $display("MUTANT ERROR: %0d of 65536 envelopes compared", compared);
    end else if (differed == 0) begin
      $display("MUTANT EQUAL: 65536 of 65536 envelopes give the same outputs");
    end else begin
      $display("MUTANT DIFFERS: %0d of 65536 envelopes", differed);
    end
    $finish;
  end

endmodule
