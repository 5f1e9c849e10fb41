// ============================================================================
// pimc_residual.sv    Residual subtraction, rounding and output registers
// ============================================================================

module pimc_residual (
  input  logic         clk,
  input  logic         rst,
  input  logic [31:0]  rx,
  input  logic [71:0]  branch,
  input  logic [49:0]  fir_sum,
  input  logic         valid,
  input  logic         use_entry,
  input  logic [1:0]   path,
  input  logic [31:0]  rx_bypass,
  output logic [3:0][31:0] residual,
  output logic [3:0]   res_valid,
  output logic [127:0] res_data,
  output logic [3:0]   saturated
);

  // ==========================================================================
  // Cycle 6: prediction subtracted, in units of 2^-17
  // ==========================================================================

  function automatic logic [25:0] subtract(input logic [15:0] sample, input logic [17:0] direct, input logic [17:0] conj, input logic [24:0] taps);
    logic signed [25:0] value;
    value = (26'($signed(sample)) <<< 2) - (26'($signed(direct)) <<< 2) - (26'($signed(conj)) <<< 2) - 26'($signed(taps));
    return value;
  endfunction

  logic [25:0] difference_i_q;
  logic [25:0] difference_q_q;

  always_ff @(posedge clk) begin
    difference_i_q <= subtract(rx[31:16], branch[71:54], branch[35:18], fir_sum[49:25]);
    difference_q_q <= subtract(rx[15:0], branch[53:36], branch[17:0], fir_sum[24:0]);
  end

  // Output lane selects, decoded a cycle early so the output registers see
  // one flop on their enables
  logic [3:0] lane_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        lane_q[p] <= valid && path == 2'(p);
      end
    end
  end

  // ==========================================================================
  // Cycle 7: round half away from zero, saturate
  // ==========================================================================

  // (v + 2 - [v < 0]) >> 2 equals the rounding of v / 4 half away from zero
  function automatic logic [15:0] round(input logic [25:0] value);
    logic signed [23:0] rounded;
    logic signed [25:0] biased;
    biased = $signed(value) + 26'sd2 - 26'(value[25]);
    rounded = 24'(biased >>> 2);
    if (rounded > 24'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -24'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic [31:0] residual_next;

  assign residual_next = use_entry ? {round(difference_i_q), round(difference_q_q)} : rx_bypass;

  // A residual beyond 16 bits, for the alarm. The compare is written apart
  // from the rounding and reads the difference registers directly.
  function automatic logic saturates(input logic [25:0] value);
    return $signed(value) > 26'sd131069 || $signed(value) < -26'sd131073;
  endfunction

  logic [3:0] saturated_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        saturated_q[p] <= lane_q[p] && use_entry && (saturates(difference_i_q) || saturates(difference_q_q));
      end
    end
  end

  logic [3:0] res_valid_q;
  logic [127:0] res_data_q;

  // One copy of the residual for each error product, so that a residual bit
  // drives one array. The keep attribute stops synthesis from merging them.
  logic [3:0][31:0] residual_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      residual_q[n] <= residual_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (lane_q[p]) begin
        res_data_q[32 * p +: 32] <= residual_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid_q <= '0;
    end else begin
      res_valid_q <= lane_q;
    end
  end

  assign residual = residual_q;
  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign saturated = saturated_q;

endmodule
