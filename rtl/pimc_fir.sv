// ============================================================================
// pimc_fir.sv    Branch outputs and complex FIR on the path history
// ============================================================================

module pimc_fir #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [3:0]             history_clear,
  input  logic [1:0]             tap_path,
  input  logic [(TAPS-1)*32-1:0] taps,
  input  logic [31:0]            x,
  input  logic [1:0][27:0]       spline_direct,
  input  logic [1:0][27:0]       spline_conj,
  input  logic                   push,
  input  logic [1:0]             push_path,
  input  logic                   push_keep,
  output logic [71:0]            branch,
  output logic [49:0]            fir_sum
);

  // Branch words hold y_dI [71:54], y_dQ [53:36], y_cI [35:18] and y_cQ [17:0]

  localparam int DEPTH = TAPS - 1;

  // ==========================================================================
  // Cycle 3: copies of x
  // ==========================================================================

  // Each of the eight products gets its own copy of x, and each spline
  // register copy feeds two products, so no operand bit drives more than one array
  logic [7:0][15:0] sample_q;
  logic [7:0][13:0] factor;

  (* keep *)
  always_ff @(posedge clk) begin
    sample_q <= {x[15:0], x[31:16], x[15:0], x[31:16], x[15:0], x[31:16], x[15:0], x[31:16]};
  end

  assign factor = {spline_conj[1][27:14], spline_conj[1][13:0], spline_conj[0][13:0], spline_conj[0][27:14],
                   spline_direct[1][27:14], spline_direct[1][13:0], spline_direct[0][13:0], spline_direct[0][27:14]};

  // ==========================================================================
  // Cycle 4: x times s for both branches, in halves of s
  // ==========================================================================

  // Bits [45:23] hold x times the signed upper seven bits of s, bits [22:0]
  // x times the unsigned lower seven
  function automatic logic [45:0] scale(input logic [15:0] sample, input logic [13:0] spline);
    logic signed [22:0] high;
    logic signed [22:0] low;
    high = $signed(sample) * $signed(spline[13:7]);
    low = $signed(sample) * $signed({1'b0, spline[6:0]});
    return {high, low};
  endfunction

  logic [7:0][45:0] scaled_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      scaled_q[n] <= scale(sample_q[n], factor[n]);
    end
  end

  // ==========================================================================
  // Cycle 5: branch outputs
  // ==========================================================================

  function automatic logic signed [30:0] full_product(input logic [45:0] parts);
    return 31'($signed(parts[22:0])) + (31'($signed(parts[45:23])) <<< 7);
  endfunction

  function automatic logic [17:0] combine(input logic [45:0] first, input logic [45:0] second, input logic subtract);
    logic signed [30:0] sum;
    if (subtract) begin
      sum = full_product(first) - full_product(second);
    end else begin
      sum = full_product(first) + full_product(second);
    end
    return 18'(sum >>> 13);
  endfunction

  logic [71:0] branch_next;

  assign branch_next = {combine(scaled_q[0], scaled_q[1], 1'b1),
                        combine(scaled_q[2], scaled_q[3], 1'b0),
                        combine(scaled_q[4], scaled_q[5], 1'b0),
                        combine(scaled_q[6], scaled_q[7], 1'b1)};

  logic [71:0] branch_q;

  always_ff @(posedge clk) begin
    branch_q <= branch_next;
  end

  assign branch = branch_q;

  // ==========================================================================
  // Path history
  // ==========================================================================

  // The clear acts two cycles after its decode cycle, between the history
  // reads of the last sample before the enabling cycle and the first after it
  logic [3:0] clear_delay_q;
  logic [3:0] clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_delay_q <= '0;
      clear_q <= '0;
    end else begin
      clear_delay_q <= history_clear;
      clear_q <= clear_delay_q;
    end
  end

  logic [71:0] push_word;

  assign push_word = push_keep ? branch_next : '0;

  logic [DEPTH-1:0][71:0] history [4];

  for (genvar p = 0; p < 4; p++) begin : path
    logic history_enable;
    logic history_clock;
    logic [DEPTH-1:0][71:0] entry_q;

    assign history_enable = clear_q[p] | (push & (push_path == 2'(p)));

    pimc_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_en),
      .gated_clk   (history_clock)
    );

    always_ff @(posedge history_clock) begin
      if (clear_q[p]) begin
        entry_q <= '0;
      end else begin
        entry_q[0] <= push_word;
        for (int k = 1; k < DEPTH; k++) begin
          entry_q[k] <= entry_q[k - 1];
        end
      end
    end

    assign history[p] = entry_q;
  end

  // ==========================================================================
  // Cycle 2: history entries of the sample's path
  // ==========================================================================

  logic [DEPTH-1:0][71:0] selected_q;
  logic [(TAPS-1)*32-1:0] taps_q;

  always_ff @(posedge clk) begin
    selected_q <= history[tap_path];
    taps_q <= taps;
  end

  // ==========================================================================
  // Cycle 3: tap products
  // ==========================================================================

  // Each product word holds hI*yI, hQ*yQ, hI*yQ and hQ*yI
  function automatic logic [103:0] tap_products(input logic [15:0] tap, input logic [35:0] sample);
    logic signed [25:0] product [4];
    product[0] = $signed(tap[15:8]) * $signed(sample[35:18]);
    product[1] = $signed(tap[7:0]) * $signed(sample[17:0]);
    product[2] = $signed(tap[15:8]) * $signed(sample[17:0]);
    product[3] = $signed(tap[7:0]) * $signed(sample[35:18]);
    return {product[3], product[2], product[1], product[0]};
  endfunction

  logic [DEPTH-1:0][103:0] direct_product;
  logic [DEPTH-1:0][103:0] conj_product;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic [71:0] entry;
      entry = selected_q[k];
      direct_product[k] = tap_products(taps_q[16 * k +: 16], entry[71:36]);
      conj_product[k] = tap_products(taps_q[16 * (DEPTH + k) +: 16], entry[35:0]);
    end
  end

  logic [DEPTH-1:0][103:0] fir_direct_product_q;
  logic [DEPTH-1:0][103:0] fir_conj_product_q;

  always_ff @(posedge clk) begin
    fir_direct_product_q <= direct_product;
    fir_conj_product_q <= conj_product;
  end

  // ==========================================================================
  // Cycle 4: FIR sum
  // ==========================================================================

  // Returns fI and fQ of one tap, each 25 bits wide for the sum over taps
  function automatic logic [49:0] tap_terms(input logic [103:0] products);
    logic signed [26:0] term_i;
    logic signed [26:0] term_q;
    term_i = 27'($signed(products[25:0])) - 27'($signed(products[51:26]));
    term_q = 27'($signed(products[77:52])) + 27'($signed(products[103:78]));
    return {25'(term_i >>> 5), 25'(term_q >>> 5)};
  endfunction

  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int k = 0; k < DEPTH; k++) begin
      logic [49:0] direct_term;
      logic [49:0] conj_term;
      direct_term = tap_terms(fir_direct_product_q[k]);
      conj_term = tap_terms(fir_conj_product_q[k]);
      sum_i = sum_i + $signed(direct_term[49:25]) + $signed(conj_term[49:25]);
      sum_q = sum_q + $signed(direct_term[24:0]) + $signed(conj_term[24:0]);
    end
  end

  // Carried to cycle 6, where the residual needs it
  logic [49:0] fir_sum_q [5:6];

  always_ff @(posedge clk) begin
    fir_sum_q[5] <= {sum_i, sum_q};
    fir_sum_q[6] <= fir_sum_q[5];
  end

  assign fir_sum = fir_sum_q[6];

endmodule
