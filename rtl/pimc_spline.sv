// ============================================================================
// pimc_spline.sv    Spline evaluation of both branches from the banks
// ============================================================================

module pimc_spline (
  input  logic            clk,
  input  logic [3:0][55:0] read_data,
  input  logic [31:0]     weight,
  input  logic [1:0]      segment_phase,
  output logic [3:0][55:0] read_word,
  output logic [3:0][7:0] bank_weight,
  output logic [1:0][27:0] spline_direct,
  output logic [1:0][27:0] spline_conj
);

  // ==========================================================================
  // Cycle 1: bank data and weight rotation
  // ==========================================================================

  logic [55:0] read_bank0_q;
  logic [55:0] read_bank1_q;
  logic [55:0] read_bank2_q;
  logic [55:0] read_bank3_q;
  logic [3:0][7:0] rotated_weight;
  logic [15:0][7:0] bank_weight_q;

  // Bank b holds point j + ((b - j) mod 4), which takes weight (b - j) mod 4
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] index;
      index = 2'(b) - segment_phase;
      rotated_weight[b] = weight[8 * index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    read_bank0_q <= read_data[0];
    read_bank1_q <= read_data[1];
    read_bank2_q <= read_data[2];
    read_bank3_q <= read_data[3];
  end

  // Kept copies, one a component at index 4c + b, so that synthesis does not
  // merge them
  (* keep *)
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 4; b++) begin
        bank_weight_q[4 * c + b] <= rotated_weight[b];
      end
    end
  end

  assign read_word = {read_bank3_q, read_bank2_q, read_bank1_q, read_bank0_q};
  assign bank_weight = bank_weight_q[3:0];

  // ==========================================================================
  // Cycle 2: weighted points
  // ==========================================================================

  // Each product word holds the direct Q, direct I, conjugate Q and conjugate I
  // terms. Every component has its own copy of the bank weights, to keep the
  // fanout of a weight bit to one 12 x 8 array.
  function automatic logic [79:0] weigh(input logic [55:0] word, input logic [15:0][7:0] copies, input int bank);
    logic [79:0] result;
    for (int c = 0; c < 4; c++) begin
      logic signed [19:0] product;
      product = $signed(word[12 * c +: 12]) * $signed({1'b0, copies[4 * c + bank]});
      result[20 * c +: 20] = product;
    end
    return result;
  endfunction

  logic [3:0][79:0] product;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      product[b] = weigh(read_word[b], bank_weight_q, b);
    end
  end

  logic [79:0] product_bank0_q;
  logic [79:0] product_bank1_q;
  logic [79:0] product_bank2_q;
  logic [79:0] product_bank3_q;

  always_ff @(posedge clk) begin
    product_bank0_q <= product[0];
    product_bank1_q <= product[1];
    product_bank2_q <= product[2];
    product_bank3_q <= product[3];
  end

  // ==========================================================================
  // Cycle 3: sum over banks
  // ==========================================================================

  logic [3:0][79:0] product_q;
  logic [3:0][13:0] spline;

  assign product_q = {product_bank3_q, product_bank2_q, product_bank1_q, product_bank0_q};

  // The weights sum to at most 256, so the sum shifted right by 6 fits 14 bits
  function automatic logic [13:0] bank_sum(input logic [3:0][79:0] terms, input int c);
    logic signed [21:0] sum;
    sum = 22'($signed(terms[0][20 * c +: 20]))
        + 22'($signed(terms[1][20 * c +: 20]))
        + 22'($signed(terms[2][20 * c +: 20]))
        + 22'($signed(terms[3][20 * c +: 20]));
    return 14'(sum >>> 6);
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      spline[c] = bank_sum(product_q, c);
    end
  end

  // Two copies of each branch, one for each pair of x times s products
  logic [1:0][27:0] spline_direct_q;
  logic [1:0][27:0] spline_conj_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      spline_direct_q[n] <= {spline[1], spline[0]};
      spline_conj_q[n] <= {spline[3], spline[2]};
    end
  end

  assign spline_direct = spline_direct_q;
  assign spline_conj = spline_conj_q;

endmodule
