// ============================================================================
// pimc_truncate.sv    Carry of Delta's truncation toward zero
// ============================================================================

module pimc_truncate (
  input  logic              clk,
  input  logic [15:0][23:0] value,
  input  logic [15:0][7:0]  weight,
  input  logic [3:0]        step_exponent,
  output logic [3:0][3:0]   carry
);

  // Cycle 11 of bank b and component c, at index 4b + c, has the product
  // value * weight, of which cycle 12 takes the floor by 2^(14 + k). Delta
  // is that floor plus one for a negative product with a set bit below
  // 14 + k, that is with fewer trailing zeros than 14 + k. The trailing
  // zeros of a product are those of its two operands together, so the
  // carry is found from the operands, beside the multiplier.
  function automatic logic [4:0] trailing_zeros(input logic [23:0] operand);
    logic [4:0] count;
    count = 5'd24;
    for (int i = 23; i >= 0; i--) begin
      if (operand[i]) begin
        count = 5'(i);
      end
    end
    return count;
  endfunction

  function automatic logic carry_of(input logic [23:0] operand, input logic [7:0] factor, input logic [3:0] step);
    logic [5:0] zeros;
    zeros = {1'b0, trailing_zeros(operand)} + {1'b0, trailing_zeros({16'd0, factor})};
    return operand[23] & (|factor) & (zeros < 6'd14 + {2'b00, step});
  endfunction

  logic [15:0] carry_next;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      carry_next[n] = carry_of(value[n], weight[n], step_exponent);
    end
  end

  always_ff @(posedge clk) begin
    carry <= carry_next;
  end

endmodule
