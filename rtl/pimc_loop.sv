// ============================================================================
// pimc_loop.sv    Control-point loop from bank read to write-back
// ============================================================================

module pimc_loop #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   s0_valid,
  input  logic [1:0]             s0_path,
  input  logic [31:0]            s0_rx,
  input  logic                   s0_use,
  input  logic [31:0]            s0_x,
  input  logic [4:0]             s0_segment,
  input  logic [31:0]            s0_weight,
  input  logic [7:0]             s0_power,
  input  logic                   s0_adapt,
  input  logic [3:0]             s0_step,
  input  logic [(TAPS-1)*32-1:0] s0_taps,
  input  logic [3:0]             history_clear,
  input  logic [3:0]             ext_write,
  input  logic [5:0]             ext_address,
  // Bits [63:56] of a bank word are always written zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            ext_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             res_valid,
  output logic [127:0]           res_data,
  output logic [3:0]             res_saturated
);

  // ==========================================================================
  // Sample pipeline
  // ==========================================================================

  // Entry n of each carry holds the sample in its cycle n

  logic [6:1] valid_q;
  logic [7:1] use_q;
  logic [5:1] stale_q;
  logic [1:0] path_q [1:10];
  logic [4:0] segment_q [1:10];
  logic [3:0] step_q [1:11];
  logic [7:0] power_q [1:13];
  logic [31:0] x_q [1:7];
  logic [31:0] rx_q [1:7];
  logic [31:0] weight_q;
  logic [(TAPS-1)*32-1:0] taps_q [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:1], s0_valid};
    end
  end

  // A sample whose slot is at or before the decode cycle of a history clear
  // came before the enabling cycle, so its branch output enters the history as zero
  always_ff @(posedge clk) begin
    use_q <= {use_q[6:1], s0_use};
    stale_q[1] <= history_clear[s0_path];
    stale_q[2] <= stale_q[1] | history_clear[path_q[1]];
    stale_q[3] <= stale_q[2] | history_clear[path_q[2]];
    stale_q[4] <= stale_q[3];
    stale_q[5] <= stale_q[4];
    path_q[1] <= s0_path;
    segment_q[1] <= s0_segment;
    step_q[1] <= s0_step;
    power_q[1] <= s0_power;
    x_q[1] <= s0_x;
    rx_q[1] <= s0_rx;
    weight_q <= s0_weight;
    taps_q[1] <= s0_taps;
    taps_q[2] <= taps_q[1];
    for (int n = 2; n <= 10; n++) begin
      path_q[n] <= path_q[n - 1];
      segment_q[n] <= segment_q[n - 1];
    end
    for (int n = 2; n <= 11; n++) begin
      step_q[n] <= step_q[n - 1];
    end
    for (int n = 2; n <= 13; n++) begin
      power_q[n] <= power_q[n - 1];
    end
    for (int n = 2; n <= 7; n++) begin
      x_q[n] <= x_q[n - 1];
    end
    for (int n = 2; n <= 7; n++) begin
      rx_q[n] <= rx_q[n - 1];
    end
  end

  // ==========================================================================
  // Control-point banks
  // ==========================================================================

  logic read_enable;
  logic [3:0][5:0] read_address;
  logic [3:0][55:0] read_data;
  logic [3:0] write_enable;
  logic [3:0][5:0] write_address;
  logic [3:0][55:0] write_data;

  pimc_bank_ram u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0])
  );

  pimc_bank_ram u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1])
  );

  pimc_bank_ram u_bank2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[2]),
    .read_data     (read_data[2]),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2])
  );

  pimc_bank_ram u_bank3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address[3]),
    .read_data     (read_data[3]),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3])
  );

  // ==========================================================================
  // Spline, cycles 1 to 3
  // ==========================================================================

  logic [3:0][55:0] read_word;
  logic [3:0][7:0] bank_weight;
  logic [1:0][27:0] spline_direct;
  logic [1:0][27:0] spline_conj;

  pimc_spline u_spline (
    .clk           (clk),
    .read_data     (read_data),
    .weight        (weight_q),
    .segment_phase (segment_q[1][1:0]),
    .read_word     (read_word),
    .bank_weight   (bank_weight),
    .spline_direct (spline_direct),
    .spline_conj   (spline_conj)
  );

  // ==========================================================================
  // Branches and FIR, cycles 2 to 5
  // ==========================================================================

  logic [71:0] branch;
  logic [49:0] fir_sum;

  pimc_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .history_clear (history_clear),
    .tap_path      (path_q[2]),
    .taps          (taps_q[2]),
    .x             (x_q[3]),
    .spline_direct (spline_direct),
    .spline_conj   (spline_conj),
    .push          (valid_q[5]),
    .push_path     (path_q[5]),
    .push_keep     (use_q[5] & ~stale_q[5]),
    .branch        (branch),
    .fir_sum       (fir_sum)
  );

  // ==========================================================================
  // Residual, cycles 6 and 7
  // ==========================================================================

  logic [3:0][31:0] residual;

  pimc_residual u_residual (
    .clk       (clk),
    .rst       (rst),
    .rx        (rx_q[6]),
    .branch    (branch),
    .fir_sum   (fir_sum),
    .valid     (valid_q[6]),
    .use_entry (use_q[7]),
    .path      (path_q[6]),
    .rx_bypass (rx_q[7]),
    .residual  (residual),
    .res_valid (res_valid),
    .res_data  (res_data),
    .saturated (res_saturated)
  );

  // ==========================================================================
  // Gradient, cycles 2 to 11
  // ==========================================================================

  // Copies of x in cycle 8, one for each error product
  logic [3:0][31:0] x_error_q;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      x_error_q[n] <= x_q[7];
    end
  end

  logic [3:0][3:0][17:0] delta;
  logic [3:0][3:0]       delta_carry;
  logic [15:0][23:0]     product_value;
  logic [15:0][7:0]      product_weight;

  pimc_gradient u_gradient (
    .clk            (clk),
    .segment_phase  (segment_q[2][1:0]),
    .read_word      (read_word),
    .bank_weight    (bank_weight),
    .residual       (residual),
    .x              (x_error_q),
    .step_exponent  (step_q[11]),
    .delta          (delta),
    .product_value  (product_value),
    .product_weight (product_weight)
  );

  pimc_truncate u_truncate (
    .clk           (clk),
    .value         (product_value),
    .weight        (product_weight),
    .step_exponent (step_q[11]),
    .carry         (delta_carry)
  );

  // ==========================================================================
  // Scatter, cycles 0 and 10 to 15
  // ==========================================================================

  pimc_scatter u_scatter (
    .clk            (clk),
    .rst            (rst),
    .sample_valid   (s0_valid),
    .sample_use     (s0_use),
    .sample_adapt   (s0_adapt),
    .sample_path    (s0_path),
    .sample_segment (s0_segment),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_word      (read_word),
    .update_path    (path_q[10]),
    .update_segment (segment_q[10]),
    .delta          (delta),
    .delta_carry    (delta_carry),
    .update_power   (power_q[13]),
    .ext_write      (ext_write),
    .ext_address    (ext_address),
    .ext_data       (ext_data[55:0]),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

endmodule
