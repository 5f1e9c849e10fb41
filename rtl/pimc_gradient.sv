// ============================================================================
// pimc_gradient.sv    NLMS gradient and per-bank update steps
// ============================================================================

module pimc_gradient (
  input  logic                  clk,
  input  logic [1:0]            segment_phase,
  input  logic [3:0][55:0]      read_word,
  input  logic [3:0][7:0]       bank_weight,
  input  logic [3:0][31:0]      residual,
  input  logic [3:0][31:0]      x,
  input  logic [3:0]            step_exponent,
  output logic [3:0][3:0][17:0] delta,
  output logic [15:0][23:0]     product_value,
  output logic [15:0][7:0]      product_weight
);

  // Components are in bank word order: direct Q, direct I, conjugate Q, conjugate I

  // ==========================================================================
  // Cycle 2: reciprocal of the segment energy
  // ==========================================================================

  logic [3:0][7:0] energies;
  logic [8:0] reciprocal;

  assign energies = {read_word[3][55:48], read_word[2][55:48], read_word[1][55:48], read_word[0][55:48]};

  pimc_reciprocal u_reciprocal (
    .energy     (energies[segment_phase]),
    .reciprocal (reciprocal)
  );

  logic [8:0] reciprocal_q [3:10];
  logic [3:0][7:0] weight_q [3:10];

  always_ff @(posedge clk) begin
    reciprocal_q[3] <= reciprocal;
    weight_q[3] <= bank_weight;
    for (int n = 4; n <= 10; n++) begin
      reciprocal_q[n] <= reciprocal_q[n - 1];
      weight_q[n] <= weight_q[n - 1];
    end
  end

  // One copy of each bank weight a component for cycle 11, to keep the
  // fanout of every bit to one 24 x 8 array. Copies and products of bank b
  // and component c are at index 4b + c.
  logic [15:0][7:0] component_weight_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        component_weight_q[4 * b + c] <= weight_q[10][b];
      end
    end
  end

  // ==========================================================================
  // Cycle 8: residual times x, in byte halves of x
  // ==========================================================================

  // Each word holds e * x_high [47:24] and e * x_low [23:0], where x_low is unsigned
  function automatic logic [47:0] split_product(input logic [15:0] error, input logic [15:0] sample);
    logic signed [23:0] high;
    logic signed [23:0] low;
    high = $signed(error) * $signed(sample[15:8]);
    low = $signed(error) * $signed({1'b0, sample[7:0]});
    return {high, low};
  endfunction

  // eI*xI, eQ*xQ, eQ*xI, eI*xQ, each from its own copy of e and x
  logic [3:0][47:0] error_product_q;

  always_ff @(posedge clk) begin
    error_product_q[0] <= split_product(residual[0][31:16], x[0][31:16]);
    error_product_q[1] <= split_product(residual[1][15:0], x[1][15:0]);
    error_product_q[2] <= split_product(residual[2][15:0], x[2][31:16]);
    error_product_q[3] <= split_product(residual[3][31:16], x[3][15:0]);
  end

  // ==========================================================================
  // Cycle 9: gradients
  // ==========================================================================

  // Two carry-save steps and one carry-propagate add. A subtraction adds the
  // inverted operands and 2, injected as the carries' free low bits. The
  // quotient by 2^17 truncates toward zero, so a negative total takes a
  // second sum with 2^17 - 1 added, formed beside the first to keep the
  // sign select as the only added step.
  function automatic logic [15:0] gradient(input logic [47:0] first, input logic [47:0] second, input logic subtract);
    logic [33:0] first_high;
    logic [33:0] first_low;
    logic [33:0] second_high;
    logic [33:0] second_low;
    logic [33:0] partial_sum;
    logic [33:0] partial_carry;
    logic [33:0] final_sum;
    logic [33:0] final_carry;
    logic [33:0] total;
    logic [33:0] ceiling;
    first_high = 34'($signed(first[47:24])) <<< 8;
    first_low = 34'($signed(first[23:0]));
    second_high = (34'($signed(second[47:24])) <<< 8) ^ {34{subtract}};
    second_low = 34'($signed(second[23:0])) ^ {34{subtract}};
    partial_sum = first_high ^ first_low ^ second_high;
    partial_carry = {33'((first_high & first_low) | (first_high & second_high) | (first_low & second_high)), subtract};
    final_sum = partial_sum ^ partial_carry ^ second_low;
    final_carry = {33'((partial_sum & partial_carry) | (partial_sum & second_low) | (partial_carry & second_low)), subtract};
    total = final_sum + final_carry;
    ceiling = final_sum + final_carry + 34'h1ffff;
    return total[32] ? ceiling[32:17] : total[32:17];
  endfunction

  logic [3:0][15:0] gradient_next;

  assign gradient_next[0] = gradient(error_product_q[2], error_product_q[3], 1'b1);
  assign gradient_next[1] = gradient(error_product_q[0], error_product_q[1], 1'b0);
  assign gradient_next[2] = gradient(error_product_q[3], error_product_q[2], 1'b0);
  assign gradient_next[3] = gradient(error_product_q[0], error_product_q[1], 1'b1);

  logic [3:0][15:0] gradient_q;

  always_ff @(posedge clk) begin
    gradient_q <= gradient_next;
  end

  // ==========================================================================
  // Cycle 10: gradients times R
  // ==========================================================================

  // The step g * W_i * R is formed as (g * R) * W_i, which is exact because
  // S_b = W_i * R is never truncated. R is at most 256, so g * R fits 24 bits.
  logic [3:0][23:0] scaled_gradient;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      scaled_gradient[c] = $signed(gradient_q[c]) * $signed({1'b0, reciprocal_q[10]});
    end
  end

  // One copy of the scaled gradients a bank, each feeding only that bank's
  // products. The keep attribute stops synthesis from merging the copies,
  // as it does with any registers that share their inputs.
  logic [15:0][23:0] scaled_gradient_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        scaled_gradient_q[4 * b + c] <= scaled_gradient[c];
      end
    end
  end

  // ==========================================================================
  // Cycle 11: times the bank weight, shift by 14
  // ==========================================================================

  // The product is below 2^31 in magnitude for any 8-bit weight
  function automatic logic [18:0] scale(input logic [23:0] value, input logic [7:0] weight);
    logic signed [31:0] product;
    product = $signed(value) * $signed({1'b0, weight});
    return 19'(product >>> 14);
  endfunction

  logic [15:0][18:0] delta_q;
  logic [3:0] exponent_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      delta_q[n] <= scale(scaled_gradient_q[n], component_weight_q[n]);
    end
    exponent_q <= step_exponent;
  end

  // ==========================================================================
  // Cycle 12: shift by k
  // ==========================================================================

  // The shift by k is left to cycle 12, which holds only the saturating add
  // now that the merge is made in cycle 11
  logic [15:0][17:0] shifted;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      shifted[n] = 18'($signed(delta_q[n]) >>> exponent_q);
    end
  end

  assign delta = shifted;

  // Operands of cycle 11 for the carry of Delta (pimc_truncate)
  assign product_value = scaled_gradient_q;
  assign product_weight = component_weight_q;

endmodule
